// mutant 105 against the design on the same grants and returns, all outputs compared
module p105 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_mode,
  input  logic         rd_req,
  input  logic         rd_credit,
  input  logic         drained_held,
  input  logic [3:0]   main_valid,
  input  logic [39:0]  main_addr,
  input  logic [7:0]   main_nibble,
  input  logic [3:0]   zoom_valid,
  input  logic [39:0]  zoom_addr,
  input  logic [7:0]   zoom_nibble,
  input  logic [31:0]  sram_dout,
  input  logic [3:1]   other_return_valid,
  input  logic [127:32] other_return_data,
  input  logic [4:0]   junk
);
  logic [3:0]   readout_valid;
  logic [39:0]  readout_addr;
  logic [3:0]   readout_grant;
  logic [3:0]   op_valid, op_clear, op_return;
  logic [39:0]  op_addr;
  logic [31:0]  op_mask;
  logic         clear_done, overflow;
  logic         return_valid0;
  logic [31:0]  return_data0;
  logic [63:0]  rd_data;
  logic         rd_valid;

  write_arbiter u_arbiter (
    .clk, .rst_n, .bist_mode, .main_valid, .main_addr, .main_nibble, .zoom_valid, .zoom_addr, .zoom_nibble,
    .readout_valid, .readout_addr, .readout_grant, .op_valid, .op_clear, .op_return, .op_addr, .op_mask,
    .clear_done, .overflow
  );

  bank_pipeline u_pipeline (
    .clk, .rst_n, .op_valid (op_valid[0]), .op_clear (op_clear[0]), .op_return (op_return[0]),
    .op_addr (op_addr[9:0]), .op_mask (op_mask[7:0]),
    .sram_a_men (), .sram_a_wen (), .sram_a_ren (), .sram_a_addr (), .sram_a_din (), .sram_a_bm (),
    .sram_a_dout (sram_dout),
    .sram_b_men (), .sram_b_wen (), .sram_b_ren (), .sram_b_addr (), .sram_b_din (), .sram_b_bm (),
    .read_data (), .return_valid (return_valid0), .return_data (return_data0)
  );

  readout_buffer u_readout (
    .clk, .rst_n, .scan_en (1'b0), .rd_req, .rd_credit, .drained_held, .readout_valid, .readout_addr, .readout_grant,
    .return_valid ({other_return_valid, return_valid0}), .return_data ({other_return_data, return_data0}),
    .rd_data, .rd_valid
  );

  // mutant copy on the same grants and returns, outputs compared
  logic [3:0]   mutant_readout_valid;
  logic [39:0]  mutant_readout_addr;
  logic [63:0]  mutant_rd_data;
  logic         mutant_rd_valid;

  readout_buffer_m105 u_mutant (
    .clk, .rst_n, .scan_en (1'b0), .rd_req, .rd_credit, .drained_held, .readout_valid (mutant_readout_valid),
    .readout_addr (mutant_readout_addr), .readout_grant,
    .return_valid ({other_return_valid, return_valid0}), .return_data ({other_return_data, return_data0}),
    .rd_data (mutant_rd_data), .rd_valid (mutant_rd_valid), .junk
  );

  always_comb if (!first) assert (mutant_readout_valid == readout_valid && mutant_readout_addr == readout_addr
                                   && mutant_rd_data == rd_data && mutant_rd_valid == rd_valid);

  // reset in the first cycle, then free
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // a bank 0 return never reaches the buffer before its first start after reset
  logic started = 1'b0;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                    started <= 1'b0;
    else if (u_readout.start)      started <= 1'b1;
  end

  always_comb if (!first) assert (!return_valid0 || started);
endmodule
