// mutant 32 against the design, all outputs compared: bit 25 of the main view's ratio_triple needs a ratio of
// 0xAA_AAAB or more a cycle earlier, start_odd_near a ratio below 4.0, and the ratio changes only at a load
module p32 (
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
  logic [31:0] window_data [2];
  logic [3:0]  main_first [2], main_last [2], zoom_first [2];
  logic [7:0]  main_column [2], zoom_column [2];
  logic [19:0] zoom_phase [2];
  logic        idle_all [2], idle_held [2];

  window_control u_design (
    .clk, .rst_n, .bist_mode, .smp_data, .smp_trig, .smp_trig_pos, .enable, .zoom_off, .main_ratio,
    .zoom_ratio, .main_delay, .zoom_delay, .commit_pending, .rd_hold, .window_data (window_data[0]),
    .main_first (main_first[0]), .main_last (main_last[0]), .main_column (main_column[0]),
    .zoom_first (zoom_first[0]), .zoom_phase (zoom_phase[0]), .zoom_column (zoom_column[0]),
    .idle_all (idle_all[0]), .idle_held (idle_held[0])
  );

  window_control_m32 u_mutant (
    .clk, .rst_n, .bist_mode, .smp_data, .smp_trig, .smp_trig_pos, .enable, .zoom_off, .main_ratio,
    .zoom_ratio, .main_delay, .zoom_delay, .commit_pending, .rd_hold, .window_data (window_data[1]),
    .main_first (main_first[1]), .main_last (main_last[1]), .main_column (main_column[1]),
    .zoom_first (zoom_first[1]), .zoom_phase (zoom_phase[1]), .zoom_column (zoom_column[1]),
    .idle_all (idle_all[1]), .idle_held (idle_held[1])
  );

  // reset in the first cycle, then free
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // every register of the two copies, ratio_triple of the main view on bits [24:0] only
  logic same;
  logic same_view [2];

  for (genvar v = 0; v < 2; v++) begin : g_same
    always_comb begin
      same_view[v] = u_mutant.g_view[v].ratio_triple[24:0] == u_design.g_view[v].ratio_triple[24:0]
                  && (v == 0 || u_mutant.g_view[v].ratio_triple[25] == u_design.g_view[v].ratio_triple[25])
                  && u_mutant.g_view[v].start1 == u_design.g_view[v].start1
                  && u_mutant.g_view[v].start2 == u_design.g_view[v].start2
                  && u_mutant.g_view[v].end2 == u_design.g_view[v].end2
                  && u_mutant.g_view[v].after_end2 == u_design.g_view[v].after_end2
                  && u_mutant.g_view[v].head_begun2 == u_design.g_view[v].head_begun2
                  && u_mutant.g_view[v].accept_last == u_design.g_view[v].accept_last
                  && u_mutant.g_view[v].pop_last == u_design.g_view[v].pop_last
                  && u_mutant.g_view[v].last_end == u_design.g_view[v].last_end
                  && u_mutant.g_view[v].queue_valid == u_design.g_view[v].queue_valid
                  && u_mutant.g_view[v].running == u_design.g_view[v].running
                  && u_mutant.g_view[v].window_index == u_design.g_view[v].window_index
                  && u_mutant.g_view[v].even_position == u_design.g_view[v].even_position
                  && u_mutant.g_view[v].even_column == u_design.g_view[v].even_column
                  && u_mutant.g_view[v].odd_position == u_design.g_view[v].odd_position
                  && u_mutant.g_view[v].odd_column == u_design.g_view[v].odd_column;
      for (int i = 0; i < 5; i++)
        same_view[v] = same_view[v] && u_mutant.g_view[v].queue_start[i] == u_design.g_view[v].queue_start[i];
    end
  end

  always_comb begin
    same = same_view[0] && same_view[1]
        && u_mutant.input_word == u_design.input_word && u_mutant.window_word == u_design.window_word
        && u_mutant.data_found == u_design.data_found && u_mutant.trigger_at1 == u_design.trigger_at1
        && u_mutant.trigger_valid1 == u_design.trigger_valid1 && u_mutant.trigger_valid2 == u_design.trigger_valid2
        && u_mutant.main_first_found == u_design.main_first_found
        && u_mutant.main_finish_found == u_design.main_finish_found
        && u_mutant.zoom_first_found == u_design.zoom_first_found
        && u_mutant.zoom_phase_found == u_design.zoom_phase_found
        && window_data[1] == window_data[0] && main_first[1] == main_first[0] && main_last[1] == main_last[0]
        && main_column[1] == main_column[0] && zoom_first[1] == zoom_first[0] && zoom_phase[1] == zoom_phase[0]
        && zoom_column[1] == zoom_column[0] && idle_all[1] == idle_all[0] && idle_held[1] == idle_held[0];
    for (int i = 0; i < 3; i++) same = same && u_mutant.data_delay[i] == u_design.data_delay[i];
  end

  // the two copies power up alike
  always_comb if (first) assume (same);

  // load of the active set as channel_config makes it, a pending commit after 32 cycles of idle_all
  logic [4:0]  idle_count;
  logic        load_last;
  logic [23:0] ratio_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                        idle_count <= '0;
    else if (!idle_all[0])             idle_count <= '0;
    else if (idle_count != 5'd31)      idle_count <= idle_count + 5'd1;
  end

  always_ff @(posedge clk) begin
    load_last  <= rst_n && commit_pending && idle_all[0] && idle_count == 5'd31;
    ratio_last <= main_ratio[23:0];
  end

`ifndef BAD
  // the active ratio changes only at a load (specification, configuration sets) or in reset
  always_comb if (!first && rst_n) assume (main_ratio[23:0] == ratio_last || load_last);
`else
  // legal ratios only (interface, registers), which alone do not suffice
  always_comb assume (main_ratio[23:0] >= 24'h02_0000);
`endif

  // lemmas for induction, left out of the bmc of the bad input
`ifndef BAD
  always_comb if (!first) begin
    assert (same);
    assert (u_design.g_view[0].ratio_triple == {2'b00, ratio_last} + {1'b0, ratio_last, 1'b0});
    assert (!idle_all[0] || !u_design.g_view[0].queue_valid[0]);
    assert (!load_last || !u_design.g_view[0].queue_valid[0]);
  end
`endif

  always_comb if (!first) begin
    assert (window_data[1] == window_data[0]);
    assert (main_first[1] == main_first[0] && main_last[1] == main_last[0] && main_column[1] == main_column[0]);
    assert (zoom_first[1] == zoom_first[0] && zoom_phase[1] == zoom_phase[0] && zoom_column[1] == zoom_column[0]);
    assert (idle_all[1] == idle_all[0] && idle_held[1] == idle_held[0]);
  end
endmodule
