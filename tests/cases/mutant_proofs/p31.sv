// the p110 proof on the arbiter with merging off in bank 0 (mutant 31)
module p31 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic [3:0]  main_valid,
  input  logic [39:0] main_addr,
  input  logic [7:0]  main_nibble,
  input  logic [3:0]  zoom_valid,
  input  logic [39:0] zoom_addr,
  input  logic [7:0]  zoom_nibble,
  input  logic [3:0]  readout_valid,
  input  logic [39:0] readout_addr
);
  logic [3:0]  readout_grant, op_valid, op_clear, op_return;
  logic [39:0] op_addr;
  logic [31:0] op_mask;
  logic        clear_done, overflow;

  write_arbiter_m31 u_arbiter (
    .clk, .rst_n, .bist_mode, .main_valid, .main_addr, .main_nibble, .zoom_valid, .zoom_addr, .zoom_nibble,
    .readout_valid, .readout_addr, .readout_grant, .op_valid, .op_clear, .op_return, .op_addr, .op_mask,
    .clear_done, .overflow
  );

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // points of the previous cycle
  logic [3:0] main_last, zoom_last;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_last <= '0;
      zoom_last <= '0;
    end else begin
      main_last <= main_valid;
      zoom_last <= zoom_valid;
    end
  end

  always_comb begin
    if (!rst_n || !clear_done) assume (main_valid == '0 && zoom_valid == '0);
`ifndef BAD
    assume ((main_valid & main_last) == '0 && (zoom_valid & zoom_last) == '0);
`endif
  end

  always_comb if (!first) assert (u_arbiter.bank_overflow == '0 && !overflow);
endmodule
