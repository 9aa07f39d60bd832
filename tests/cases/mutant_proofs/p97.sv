// mutant 97 against the design on the bank 3 operations of the arbiter, with port A data abstracted:
// a read returns a free value, the same one to both copies when both read
module p97 (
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
  input  logic [39:0] readout_addr,
  input  logic [31:0] read_value
);
  logic [3:0]  readout_grant, op_valid, op_clear, op_return;
  logic [39:0] op_addr;
  logic [31:0] op_mask;

  write_arbiter u_arbiter (
    .clk, .rst_n, .bist_mode, .main_valid, .main_addr, .main_nibble, .zoom_valid, .zoom_addr, .zoom_nibble,
    .readout_valid, .readout_addr, .readout_grant, .op_valid, .op_clear, .op_return, .op_addr, .op_mask,
    .clear_done (), .overflow ()
  );

  logic        a_men [2];
  logic [9:0]  a_addr [2];
  logic [31:0] a_dout [2];
  logic        b_men [2], b_wen [2];
  logic [9:0]  b_addr [2];
  logic [31:0] b_din [2];
  logic        return_valid [2];
  logic [31:0] return_data [2];

  bank_pipeline u_design (
    .clk, .rst_n, .op_valid (op_valid[3]), .op_clear (op_clear[3]), .op_return (op_return[3]),
    .op_addr (op_addr[39:30]), .op_mask (op_mask[31:24]),
    .sram_a_men (a_men[0]), .sram_a_wen (), .sram_a_ren (), .sram_a_addr (a_addr[0]), .sram_a_din (),
    .sram_a_bm (), .sram_a_dout (a_dout[0]),
    .sram_b_men (b_men[0]), .sram_b_wen (b_wen[0]), .sram_b_ren (), .sram_b_addr (b_addr[0]),
    .sram_b_din (b_din[0]), .sram_b_bm (),
    .read_data (), .return_valid (return_valid[0]), .return_data (return_data[0])
  );

  bank_pipeline_m97 u_mutant (
    .clk, .rst_n, .op_valid (op_valid[3]), .op_clear (op_clear[3]), .op_return (op_return[3]),
    .op_addr (op_addr[39:30]), .op_mask (op_mask[31:24]),
    .sram_a_men (a_men[1]), .sram_a_wen (), .sram_a_ren (), .sram_a_addr (a_addr[1]), .sram_a_din (),
    .sram_a_bm (), .sram_a_dout (a_dout[1]),
    .sram_b_men (b_men[1]), .sram_b_wen (b_wen[1]), .sram_b_ren (), .sram_b_addr (b_addr[1]),
    .sram_b_din (b_din[1]), .sram_b_bm (),
    .read_data (), .return_valid (return_valid[1]), .return_data (return_data[1])
  );

  // port A output register of each macro, loaded only by a read
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++)
      if (a_men[i]) a_dout[i] <= read_value;
  end

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // the held mode moves only in reset
  logic bist_last, reset_last;
  always_ff @(posedge clk) begin
    bist_last  <= bist_mode;
    reset_last <= rst_n;
  end
  always_comb if (!first && rst_n && reset_last) assume (bist_mode == bist_last);

  always_comb if (!first) begin
    // both reads of one cycle are at one address, so they see one value
    assert (!(a_men[0] && a_men[1]) || a_addr[0] == a_addr[1]);
    assert (return_valid[1] == return_valid[0] && (!return_valid[0] || return_data[1] == return_data[0]));
    assert (b_men[1] == b_men[0] && b_wen[1] == b_wen[0]);
    assert (!b_men[0] || (b_addr[1] == b_addr[0] && b_din[1] == b_din[0]));
    // no same-edge clash with the write port, and no read in reset or next to it
    assert (!(a_men[1] && b_men[1] && a_addr[1] == b_addr[1]));
    assert (!a_men[1] || (rst_n && reset_last));
  end
endmodule
