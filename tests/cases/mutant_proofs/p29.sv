// the return bypass of slot 2 in ready_same of bank 2 (mutant 29) is never taken while views that are
// not held reach the bank at most once in 16 cycles, so the mutant changes nothing
module p29 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  input  logic [3:0]   other_return_valid,
  input  logic [127:0] other_return_data
);
  logic [3:0]   readout_valid;
  logic [39:0]  readout_addr;
  logic [3:0]   readout_grant;
  logic [3:0]   op_valid, op_clear, op_return;
  logic [39:0]  op_addr;
  logic [31:0]  op_mask;
  logic         clear_done;
  logic         return_valid2;
  logic [31:0]  return_data2;

  write_arbiter u_arbiter (
    .clk, .rst_n, .bist_mode, .main_valid, .main_addr, .main_nibble, .zoom_valid, .zoom_addr, .zoom_nibble,
    .readout_valid, .readout_addr, .readout_grant, .op_valid, .op_clear, .op_return, .op_addr, .op_mask,
    .clear_done, .overflow ()
  );

  bank_pipeline u_pipeline (
    .clk, .rst_n, .op_valid (op_valid[2]), .op_clear (op_clear[2]), .op_return (op_return[2]),
    .op_addr (op_addr[29:20]), .op_mask (op_mask[23:16]),
    .sram_a_men (), .sram_a_wen (), .sram_a_ren (), .sram_a_addr (), .sram_a_din (), .sram_a_bm (),
    .sram_a_dout (sram_dout),
    .sram_b_men (), .sram_b_wen (), .sram_b_ren (), .sram_b_addr (), .sram_b_din (), .sram_b_bm (),
    .read_data (), .return_valid (return_valid2), .return_data (return_data2)
  );

  // banks 0, 1 and 3 return at will, which can only hold the sends back
  readout_buffer u_readout (
    .clk, .rst_n, .scan_en, .rd_req, .rd_credit, .drained_held, .readout_valid, .readout_addr,
    .readout_grant,
    .return_valid ({other_return_valid[3], return_valid2, other_return_valid[1:0]}),
    .return_data ({other_return_data[127:96], return_data2, other_return_data[63:0]}),
    .rd_data (), .rd_valid ()
  );

  // reset in the first cycle, then free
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

  // drawing rate on bank 2
  logic [3:0] main_gap, zoom_gap;
  logic [4:0] quiet;
  logic       fast;

  assign fast = (main_valid[2] && main_gap != 4'd15) || (zoom_valid[2] && zoom_gap != 4'd15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_gap <= 4'd15;
      zoom_gap <= 4'd15;
      quiet    <= 5'd31;
    end else begin
      main_gap <= main_valid[2] ? 4'd0 : main_gap + {3'd0, main_gap != 4'd15};
      zoom_gap <= zoom_valid[2] ? 4'd0 : zoom_gap + {3'd0, zoom_gap != 4'd15};
      quiet    <= fast ? 5'd0 : quiet + {4'd0, quiet != 5'd31};
    end
  end

  // A point less than 16 cycles after its view's last one on this bank comes from a view that the
  // readout holds. Such views are idle while drained_held is up and for the whole readout.
  always_comb begin
    if (!rst_n || !clear_done) assume (main_valid == '0 && zoom_valid == '0);
    if (drained_held) assume (!fast && quiet >= 5'd16);
`ifndef BAD
    if (u_readout.active) assume (!fast);
`endif
  end

  // lemmas on the bank 2 words
  logic [10:0] issued, sent;
  logic [2:0]  in_flight, held;
  logic [4:0]  send_one_hot, return_one_hot, held_mask;

  always_comb begin
    issued    = u_readout.g_bank[2].issue_word;
    sent      = u_readout.send_word;
    in_flight = 3'(u_pipeline.valid0 && u_pipeline.return0) + 3'(u_pipeline.valid1 && u_pipeline.return1)
              + 3'(u_pipeline.valid2 && u_pipeline.return2) + 3'(return_valid2);
    held      = 3'(u_readout.slot_full[2][0]) + 3'(u_readout.slot_full[2][1]) + 3'(u_readout.slot_full[2][2])
              + 3'(u_readout.slot_full[2][3]) + 3'(u_readout.slot_full[2][4]);
    send_one_hot   = 5'(1) << (sent % 11'd5);
    return_one_hot = 5'(1) << ((sent + 11'(held)) % 11'd5);
    held_mask = '0;
    for (int offset = 0; offset < 5; offset++) begin
      if (3'(offset) < held) held_mask[(32'(sent % 11'd5) + offset) % 5] = 1'b1;
    end
  end

  // left out of the bmc of the bad input, which they slow from minutes to over an hour
`ifndef BAD
  always_comb if (!first) begin
    assert (sent <= issued && issued <= sent + 11'd5 && issued <= 11'd1024);
    assert (issued - sent == 11'(held) + 11'(in_flight));
    assert (u_readout.send_slot == send_one_hot);
    assert (u_readout.g_bank[2].return_slot == return_one_hot);
    assert (u_readout.slot_full[2] == held_mask);
    assert (u_readout.active || (issued == sent && held == 3'd0 && in_flight == 3'd0 && !u_readout.send_plane));
    assert (!(u_readout.beat_ready || u_readout.send_plane) || (u_readout.slot_full[2] & u_readout.send_slot) != '0);
    assert (clear_done || (!u_arbiter.g_bank[2].queue_valid[0] && !u_arbiter.g_bank[2].queue_valid[1]));
    assert (!u_arbiter.clearing || (!clear_done && issued == '0 && sent == '0 && in_flight == '0));
  end
`endif

  // the bypass
  always_comb if (!first) assert (!(return_valid2 && u_readout.g_bank[2].return_slot[2]
                                    && u_readout.same_slot[2]));
endmodule
