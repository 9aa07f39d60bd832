module channel_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bist_mode,
  input  logic        cfg_we,
  input  logic [2:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        idle_all,
  input  logic        idle_held,
  output logic        enable,
  output logic        zoom_off,
  output logic [31:0] main_ratio,
  output logic [31:0] zoom_ratio,
  output logic [15:0] main_delay,
  output logic [15:0] zoom_delay,
  output logic [15:0] gain,
  output logic [15:0] offset,
  output logic        commit_pending,
  output logic        drained_all,
  output logic        drained_held
);

  localparam logic [23:0] RATIO_RESET  = 24'h02_0000;
  localparam logic [15:0] GAIN_RESET   = 16'h0100;
  localparam logic [15:0] OFFSET_RESET = 16'd32;

  typedef struct packed {
    logic        enable;
    logic [23:0] main_ratio;
    logic [23:0] zoom_ratio;
    logic [15:0] main_delay;
    logic [15:0] zoom_delay;
    logic [15:0] gain;
    logic [15:0] offset;
  } settings_t;

  localparam settings_t SETTINGS_RESET = {
    1'b0,
    RATIO_RESET,
    RATIO_RESET,
    16'd0,
    16'd0,
    GAIN_RESET,
    OFFSET_RESET
  };

  logic        shadow_enable;
  logic [23:0] shadow_main_ratio;
  logic [23:0] shadow_zoom_ratio;
  logic [15:0] shadow_main_delay;
  logic [15:0] shadow_zoom_delay;
  logic [15:0] shadow_gain;
  logic [15:0] shadow_offset;
  settings_t   shadow;
  settings_t   committed;
  settings_t   active;

  // CONTROL zoom_off (bit 1) has its own shadow, committed and active registers beside settings_t,
  // so that the bit indices of shadow, committed and active, which the scan map, the mutant
  // proofs and the integration guide name, stay as they were before the bit was added.
  logic        shadow_zoom_off;
  logic        committed_zoom_off;
  logic        active_zoom_off;

  // write decode
  logic [7:0] write_select;
  logic       commit_write;
  logic       load;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_select[i] = cfg_we && !bist_mode && (cfg_addr == 3'(i));
    end
  end

  assign commit_write = write_select[7];
  assign load         = commit_pending && drained_all;

  // gated clocks, one per register
  // The gates are also open while reset is asserted. A reset held low from power-up has no falling
  // edge in simulation and reaches these registers only with a clock edge.
  logic [6:0] shadow_clk;
  logic       committed_clk;
  logic       active_clk;

  for (genvar i = 0; i < 7; i++) begin : g_shadow_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_select[i] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk[i])
    );
  end

  clock_gate u_committed_gate (
    .clk         (clk),
    .enable      (commit_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (committed_clk)
  );

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  // shadow set
  always_ff @(posedge shadow_clk[0] or negedge rst_n) begin
    if (!rst_n) shadow_enable <= 1'b0;
    else        shadow_enable <= cfg_wdata[0];
  end

  always_ff @(posedge shadow_clk[0] or negedge rst_n) begin
    if (!rst_n) shadow_zoom_off <= 1'b0;
    else        shadow_zoom_off <= cfg_wdata[1];
  end

  // ratios above 0x00FF_FFFF never get past the command decoder, so only 24 bits are kept
  always_ff @(posedge shadow_clk[1] or negedge rst_n) begin
    if (!rst_n) shadow_main_ratio <= RATIO_RESET;
    else        shadow_main_ratio <= cfg_wdata[23:0];
  end

  always_ff @(posedge shadow_clk[2] or negedge rst_n) begin
    if (!rst_n) shadow_zoom_ratio <= RATIO_RESET;
    else        shadow_zoom_ratio <= cfg_wdata[23:0];
  end

  always_ff @(posedge shadow_clk[3] or negedge rst_n) begin
    if (!rst_n) shadow_main_delay <= 16'd0;
    else        shadow_main_delay <= cfg_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[4] or negedge rst_n) begin
    if (!rst_n) shadow_zoom_delay <= 16'd0;
    else        shadow_zoom_delay <= cfg_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[5] or negedge rst_n) begin
    if (!rst_n) shadow_gain <= GAIN_RESET;
    else        shadow_gain <= cfg_wdata[15:0];
  end

  always_ff @(posedge shadow_clk[6] or negedge rst_n) begin
    if (!rst_n) shadow_offset <= OFFSET_RESET;
    else        shadow_offset <= cfg_wdata[15:0];
  end

  assign shadow = {
    shadow_enable,
    shadow_main_ratio,
    shadow_zoom_ratio,
    shadow_main_delay,
    shadow_zoom_delay,
    shadow_gain,
    shadow_offset
  };

  // committed and active sets
  always_ff @(posedge committed_clk or negedge rst_n) begin
    if (!rst_n) committed <= SETTINGS_RESET;
    else        committed <= shadow;
  end

  always_ff @(posedge committed_clk or negedge rst_n) begin
    if (!rst_n) committed_zoom_off <= 1'b0;
    else        committed_zoom_off <= shadow_zoom_off;
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) active <= SETTINGS_RESET;
    else        active <= committed;
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) active_zoom_off <= 1'b0;
    else        active_zoom_off <= committed_zoom_off;
  end

  // a commit in the cycle of a load keeps the flag set for the newer copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)            commit_pending <= 1'b0;
    else if (commit_write) commit_pending <= 1'b1;
    else if (load)         commit_pending <= 1'b0;
  end

  // drain counters
  logic [4:0] idle_all_count;
  logic [4:0] idle_held_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_all_count  <= '0;
      idle_held_count <= '0;
    end else begin
      if (!idle_all)                     idle_all_count <= '0;
      else if (idle_all_count != 5'd31)  idle_all_count <= idle_all_count + 5'd1;

      if (!idle_held)                    idle_held_count <= '0;
      else if (idle_held_count != 5'd31) idle_held_count <= idle_held_count + 5'd1;
    end
  end

  // the current idle cycle counts, so 31 earlier ones make 32
  assign drained_all  = idle_all && (idle_all_count == 5'd31);
  assign drained_held = idle_held && (idle_held_count == 5'd31);

  // active set
  assign enable     = active.enable;
  assign zoom_off   = active_zoom_off;
  assign main_ratio = {8'd0, active.main_ratio};
  assign zoom_ratio = {8'd0, active.zoom_ratio};
  assign main_delay = active.main_delay;
  assign zoom_delay = active.zoom_delay;
  assign gain       = active.gain;
  assign offset     = active.offset;

endmodule
