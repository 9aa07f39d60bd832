// the fifth queue slot is filled only in the cycle before the head begins, with lemmas for induction
module p0k (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  input  logic [31:0] smp_data,
  input  logic        smp_trig,
  input  logic [1:0]  smp_trig_pos,
  input  logic        enable,
  input  logic        zoom_off,
  input  logic [31:0] main_ratio,
  input  logic [31:0] zoom_ratio,
  input  logic [15:0] main_delay,
  input  logic [15:0] zoom_delay,
  input  logic        commit_pending,
  input  logic        rd_hold
);
  window_control u_window (
    .clk, .rst_n, .bist_mode, .smp_data, .smp_trig, .smp_trig_pos, .enable, .zoom_off, .main_ratio,
    .zoom_ratio, .main_delay, .zoom_delay, .commit_pending, .rd_hold, .window_data (), .main_first (),
    .main_last (), .main_column (), .zoom_first (), .zoom_phase (), .zoom_column (), .idle_all (), .idle_held ()
  );

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

`ifndef BAD
  always_comb assume (main_ratio[23:0] >= 24'h02_0000 && zoom_ratio[23:0] >= 24'h02_0000);
`endif

  // cycles out of reset, saturating
  logic [1:0] settled;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)              settled <= 2'd0;
    else if (settled != 2'd3) settled <= settled + 2'd1;
  end

  // queue state of the zoom view, positions in words ahead of the column path
  logic [4:0]  valid;
  logic [17:0] ahead [5];
  logic [19:0] newest;
  logic [17:0] window_word;

  assign window_word = u_window.window_word;
  assign valid = u_window.g_view[1].queue_valid;
  always_comb begin
    newest = u_window.g_view[1].queue_start[0];
    for (int i = 0; i < 5; i++) begin
      ahead[i] = u_window.g_view[1].queue_start[i][19:2] - window_word;
      if (valid[i]) newest = u_window.g_view[1].queue_start[i];
    end
  end

  logic [19:0] start1, start2, end2, last_end;
  assign start1   = u_window.g_view[1].start1;
  assign start2   = u_window.g_view[1].start2;
  assign end2     = u_window.g_view[1].end2;
  assign last_end = u_window.g_view[1].last_end;

  logic [19:0] start1_lead, start2_lead, sweep, end_room, start_after_end;
  assign start1_lead     = start1 - {window_word, 2'b00};
  assign start2_lead     = start2 - {window_word, 2'b00};
  assign sweep           = end2 - start2;
  assign end_room        = last_end - newest;
  assign start_after_end = start2 - last_end;

  always_comb begin
    if (!first) begin
      assert (u_window.input_word == window_word + 18'd3);
      assert (sweep >= 20'd512 && sweep <= 20'h0_FFFF);
      if (rst_n && u_window.g_view[1].after_end2 && !u_window.g_view[1].accept_last) assert (!start_after_end[19]);
      for (int i = 0; i < 4; i++) begin
        if (valid[i+1]) assert (valid[i]);
        if (valid[i+1]) assert (ahead[i+1] > ahead[i]);
      end
      for (int i = 0; i < 5; i++) if (valid[i]) assert (ahead[i] <= 18'd16400);
      if (valid[0]) assert (end_room >= 20'd512 && end_room <= 20'h0_FFFF);
      if (settled >= 2'd1) begin
        assert (u_window.trigger_at1[19:2] == window_word + 18'd2);
        assert (start1_lead >= 20'd8 && start1_lead <= 20'd65546);
      end
      if (settled >= 2'd2) begin
        assert (start2_lead >= 20'd4 && start2_lead <= 20'd65542);
        if (valid[3] && u_window.g_view[1].head_begun2 && !u_window.g_view[1].pop_last) assert (ahead[0] <= 18'd1);
      end
      if (rst_n && valid[4]) assert (ahead[0] == 18'd0 && u_window.g_view[1].start_hit);
    end
  end
endmodule
