module rast_channel #(
  parameter int TAPS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] smp_data,
  input  logic        smp_trig,
  input  logic [1:0]  smp_trig_pos,

  input  logic        cfg_we,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,

  input  logic        rd_hold,
  input  logic        rd_req,
  input  logic        rd_credit,
  output logic [63:0] rd_data,
  output logic        rd_valid,

  input  logic        mbist_mode,
  input  logic [1:0]  mbist_a_op,
  input  logic [9:0]  mbist_a_addr,
  input  logic [1:0]  mbist_b_op,
  input  logic [9:0]  mbist_b_addr,
  input  logic        mbist_data,
  input  logic        mbist_a_exp,
  input  logic        mbist_b_exp,
  output logic [3:0]  mbist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out,

  output logic        stat_overflow,
  output logic        stat_ready
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  logic reset_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (reset_n)
  );

  // edge registers
  logic [31:0] sample_data;
  logic        sample_trig;
  logic [1:0]  sample_trig_pos;
  logic        config_we;
  logic [2:0]  config_addr;
  logic [31:0] config_wdata;
  logic        hold;
  logic        readout_request;
  logic        credit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_trig     <= 1'b0;
      config_we       <= 1'b0;
      hold            <= 1'b0;
      readout_request <= 1'b0;
      credit          <= 1'b0;
    end else begin
      sample_trig     <= smp_trig;
      config_we       <= cfg_we;
      hold            <= rd_hold;
      readout_request <= rd_req;
      credit          <= rd_credit;
    end
  end

  always_ff @(posedge clk) begin
    sample_data     <= smp_data;
    sample_trig_pos <= smp_trig_pos;
    config_addr     <= cfg_addr;
    config_wdata    <= cfg_wdata;
  end

  // configuration
  logic        enable;
  logic        zoom_off;
  logic [31:0] main_ratio;
  logic [31:0] zoom_ratio;
  logic [15:0] main_delay;
  logic [15:0] zoom_delay;
  logic [15:0] gain;
  logic [15:0] offset;
  logic        commit_pending;
  logic        drained_all;
  logic        drained_held;
  logic        idle_all;
  logic        idle_held;

  channel_config u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .bist_mode      (mbist_mode),
    .cfg_we         (config_we),
    .cfg_addr       (config_addr),
    .cfg_wdata      (config_wdata),
    .idle_all       (idle_all),
    .idle_held      (idle_held),
    .enable         (enable),
    .zoom_off       (zoom_off),
    .main_ratio     (main_ratio),
    .zoom_ratio     (zoom_ratio),
    .main_delay     (main_delay),
    .zoom_delay     (zoom_delay),
    .gain           (gain),
    .offset         (offset),
    .commit_pending (commit_pending),
    .drained_all    (drained_all),
    .drained_held   (drained_held)
  );

  // window and phase control
  logic [31:0] window_data;
  logic [3:0]  main_first;
  logic [3:0]  main_last;
  logic [7:0]  main_column;
  logic [3:0]  zoom_first;
  logic [19:0] zoom_phase;
  logic [7:0]  zoom_column;

  window_control u_window (
    .clk            (clk),
    .rst_n          (reset_n),
    .bist_mode      (mbist_mode),
    .smp_data       (sample_data),
    .smp_trig       (sample_trig),
    .smp_trig_pos   (sample_trig_pos),
    .enable         (enable),
    .zoom_off       (zoom_off),
    .main_ratio     (main_ratio),
    .zoom_ratio     (zoom_ratio),
    .main_delay     (main_delay),
    .zoom_delay     (zoom_delay),
    .commit_pending (commit_pending),
    .rd_hold        (hold),
    .window_data    (window_data),
    .main_first     (main_first),
    .main_last      (main_last),
    .main_column    (main_column),
    .zoom_first     (zoom_first),
    .zoom_phase     (zoom_phase),
    .zoom_column    (zoom_column),
    .idle_all       (idle_all),
    .idle_held      (idle_held)
  );

  // The point datapath is gated once the channel has drained. Any trigger word opens the gate for
  // 32 cycles, so the units run before window control leaves idle and their sample history is fresh
  // when the first column arrives.
  logic [4:0] wake_count;
  logic       datapath_enable;
  logic       datapath_clk;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      wake_count <= '0;
    end else if (sample_trig) begin
      wake_count <= 5'd31;
    end else if (wake_count != 5'd0) begin
      wake_count <= wake_count - 5'd1;
    end
  end

  assign datapath_enable = !drained_all || sample_trig || (wake_count != 5'd0);

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // main and zoom points
  logic [1:0]  main_point_valid;
  logic [15:0] main_point_column;
  logic [15:0] main_point_value;
  logic [1:0]  zoom_point_valid;
  logic [15:0] zoom_point_column;
  logic [15:0] zoom_point_value;

  peak_decimator u_decimator (
    .clk          (datapath_clk),
    .rst_n        (reset_n),
    .window_data  (window_data),
    .main_first   (main_first),
    .main_last    (main_last),
    .main_column  (main_column),
    .point_valid  (main_point_valid),
    .point_column (main_point_column),
    .point_value  (main_point_value)
  );

  zoom_interpolator #(
    .TAPS (TAPS)
  ) u_interpolator (
    .clk          (datapath_clk),
    .rst_n        (reset_n),
    .window_data  (window_data),
    .zoom_first   (zoom_first),
    .zoom_phase   (zoom_phase),
    .zoom_column  (zoom_column),
    .point_valid  (zoom_point_valid),
    .point_column (zoom_point_column),
    .point_value  (zoom_point_value)
  );

  logic [3:0]  main_valid;
  logic [39:0] main_addr;
  logic [7:0]  main_nibble;
  logic [3:0]  zoom_valid;
  logic [39:0] zoom_addr;
  logic [7:0]  zoom_nibble;

  rasterizer u_rasterizer (
    .clk               (datapath_clk),
    .rst_n             (reset_n),
    .gain              (gain),
    .offset            (offset),
    .main_point_valid  (main_point_valid),
    .main_point_column (main_point_column),
    .main_point_value  (main_point_value),
    .zoom_point_valid  (zoom_point_valid),
    .zoom_point_column (zoom_point_column),
    .zoom_point_value  (zoom_point_value),
    .main_valid        (main_valid),
    .main_addr         (main_addr),
    .main_nibble       (main_nibble),
    .zoom_valid        (zoom_valid),
    .zoom_addr         (zoom_addr),
    .zoom_nibble       (zoom_nibble)
  );

  // write arbiter
  logic [3:0]  readout_valid;
  logic [39:0] readout_addr;
  logic [3:0]  readout_grant;
  logic [3:0]  op_valid;
  logic [3:0]  op_clear;
  logic [3:0]  op_return;
  logic [39:0] op_addr;
  logic [31:0] op_mask;

  write_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (reset_n),
    .bist_mode     (mbist_mode),
    .main_valid    (main_valid),
    .main_addr     (main_addr),
    .main_nibble   (main_nibble),
    .zoom_valid    (zoom_valid),
    .zoom_addr     (zoom_addr),
    .zoom_nibble   (zoom_nibble),
    .readout_valid (readout_valid),
    .readout_addr  (readout_addr),
    .readout_grant (readout_grant),
    .op_valid      (op_valid),
    .op_clear      (op_clear),
    .op_return     (op_return),
    .op_addr       (op_addr),
    .op_mask       (op_mask),
    .clear_done    (stat_ready),
    .overflow      (stat_overflow)
  );

  // BIST bus, registered at the edge on the collar clock
  logic       bist_clk;
  logic [1:0] bist_a_op;
  logic [9:0] bist_a_addr;
  logic [1:0] bist_b_op;
  logic [9:0] bist_b_addr;
  logic       bist_data;
  logic       bist_a_exp;
  logic       bist_b_exp;

  // The collar clock also runs while reset is asserted. The collar enables must be clear before the
  // held mode moves *_BIST_EN, and a reset held low from power-up has no falling edge in simulation,
  // so it reaches them only with a clock edge.
  logic bist_clock_enable;

  assign bist_clock_enable = mbist_mode || !reset_n;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk or negedge reset_n) begin
    if (!reset_n) begin
      bist_a_op <= '0;
      bist_b_op <= '0;
    end else begin
      bist_a_op <= mbist_a_op;
      bist_b_op <= mbist_b_op;
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_a_addr <= mbist_a_addr;
    bist_b_addr <= mbist_b_addr;
    bist_data   <= mbist_data;
    bist_a_exp  <= mbist_a_exp;
    bist_b_exp  <= mbist_b_exp;
  end

  // banks
  logic [3:0]   return_valid;
  logic [127:0] return_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank

    logic        a_men;
    logic        a_wen;
    logic        a_ren;
    logic [9:0]  a_addr;
    logic [31:0] a_din;
    logic [31:0] a_bm;
    logic [31:0] a_dout;
    logic        b_men;
    logic        b_wen;
    logic        b_ren;
    logic [9:0]  b_addr;
    logic [31:0] b_din;
    logic [31:0] b_bm;
    logic [31:0] b_dout;
    logic [31:0] read_data;

    logic        a_bist_en;
    logic        a_bist_men;
    logic        a_bist_wen;
    logic        a_bist_ren;
    logic [9:0]  a_bist_addr;
    logic [31:0] a_bist_din;
    logic [31:0] a_bist_bm;
    logic        b_bist_en;
    logic        b_bist_men;
    logic        b_bist_wen;
    logic        b_bist_ren;
    logic [9:0]  b_bist_addr;
    logic [31:0] b_bist_din;
    logic [31:0] b_bist_bm;

    bank_pipeline u_pipeline (
      .clk          (clk),
      .rst_n        (reset_n),
      .op_valid     (op_valid[b]),
      .op_clear     (op_clear[b]),
      .op_return    (op_return[b]),
      .op_addr      (op_addr[10*b +: 10]),
      .op_mask      (op_mask[8*b +: 8]),
      .sram_a_men   (a_men),
      .sram_a_wen   (a_wen),
      .sram_a_ren   (a_ren),
      .sram_a_addr  (a_addr),
      .sram_a_din   (a_din),
      .sram_a_bm    (a_bm),
      .sram_a_dout  (a_dout),
      .sram_b_men   (b_men),
      .sram_b_wen   (b_wen),
      .sram_b_ren   (b_ren),
      .sram_b_addr  (b_addr),
      .sram_b_din   (b_din),
      .sram_b_bm    (b_bm),
      .read_data    (read_data),
      .return_valid (return_valid[b]),
      .return_data  (return_data[32*b +: 32])
    );

    bank_sram u_sram (
      .clk         (clk),
      .a_men       (a_men),
      .a_wen       (a_wen),
      .a_ren       (a_ren),
      .a_addr      (a_addr),
      .a_din       (a_din),
      .a_bm        (a_bm),
      .a_dout      (a_dout),
      .b_men       (b_men),
      .b_wen       (b_wen),
      .b_ren       (b_ren),
      .b_addr      (b_addr),
      .b_din       (b_din),
      .b_bm        (b_bm),
      .b_dout      (b_dout),
      .a_bist_en   (a_bist_en),
      .a_bist_men  (a_bist_men),
      .a_bist_wen  (a_bist_wen),
      .a_bist_ren  (a_bist_ren),
      .a_bist_addr (a_bist_addr),
      .a_bist_din  (a_bist_din),
      .a_bist_bm   (a_bist_bm),
      .b_bist_en   (b_bist_en),
      .b_bist_men  (b_bist_men),
      .b_bist_wen  (b_bist_wen),
      .b_bist_ren  (b_bist_ren),
      .b_bist_addr (b_bist_addr),
      .b_bist_din  (b_bist_din),
      .b_bist_bm   (b_bist_bm)
    );

    bist_collar u_collar (
      .clk          (bist_clk),
      .rst_n        (reset_n),
      .bist_mode    (mbist_mode),
      .mbist_a_op   (bist_a_op),
      .mbist_a_addr (bist_a_addr),
      .mbist_b_op   (bist_b_op),
      .mbist_b_addr (bist_b_addr),
      .mbist_data   (bist_data),
      .mbist_a_exp  (bist_a_exp),
      .mbist_b_exp  (bist_b_exp),
      .a_bist_en    (a_bist_en),
      .a_bist_men   (a_bist_men),
      .a_bist_wen   (a_bist_wen),
      .a_bist_ren   (a_bist_ren),
      .a_bist_addr  (a_bist_addr),
      .a_bist_din   (a_bist_din),
      .a_bist_bm    (a_bist_bm),
      .b_bist_en    (b_bist_en),
      .b_bist_men   (b_bist_men),
      .b_bist_wen   (b_bist_wen),
      .b_bist_ren   (b_bist_ren),
      .b_bist_addr  (b_bist_addr),
      .b_bist_din   (b_bist_din),
      .b_bist_bm    (b_bist_bm),
      .a_read_data  (read_data),
      .b_dout       (b_dout),
      .fail         (mbist_fail[b])
    );

  end

  // readout
  readout_buffer u_readout (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .rd_req        (readout_request),
    .rd_credit     (credit),
    .drained_held  (drained_held),
    .readout_valid (readout_valid),
    .readout_addr  (readout_addr),
    .readout_grant (readout_grant),
    .return_valid  (return_valid),
    .return_data   (return_data),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid)
  );

endmodule
