module window_control (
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
  input  logic        rd_hold,
  output logic [31:0] window_data,
  output logic [3:0]  main_first,
  output logic [3:0]  main_last,
  output logic [7:0]  main_column,
  output logic [3:0]  zoom_first,
  output logic [19:0] zoom_phase,
  output logic [7:0]  zoom_column,
  output logic        idle_all,
  output logic        idle_held
);

  // the column path runs three words behind the trigger path, so that an accepted start is
  // already in its queue when the column path reaches the trigger word
  localparam int LAG_WORDS = 3;

  // four pending starts plus one that has begun but is not yet popped by the column path
  localparam int QUEUE_DEPTH = 5;

  // sample positions are kept modulo 2^20; delays and sweeps are each shorter than 2^16 samples,
  // so every pair of positions compared here lies less than 2^18 apart and the short counter
  // decides exactly as a full 32-bit one would
  logic [17:0] input_word;
  logic [17:0] window_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_word  <= 18'(LAG_WORDS);
      window_word <= '0;
    end else begin
      input_word  <= input_word + 18'd1;
      window_word <= window_word + 18'd1;
    end
  end

  // sample word delay
  logic [31:0] data_delay [LAG_WORDS];
  logic [31:0] data_found;

  always_ff @(posedge clk) begin
    data_delay[0] <= smp_data;
    for (int i = 1; i < LAG_WORDS; i++) begin
      data_delay[i] <= data_delay[i-1];
    end
    data_found <= data_delay[LAG_WORDS-1];
  end

  // trigger stage one
  logic [19:0] trigger_position;
  logic        trigger_valid1;
  logic        trigger_valid2;
  logic [19:0] trigger_at1;

  assign trigger_position = {input_word, smp_trig_pos};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_valid1 <= 1'b0;
      trigger_valid2 <= 1'b0;
    end else begin
      trigger_valid1 <= smp_trig && !commit_pending && !bist_mode;
      trigger_valid2 <= trigger_valid1 && !commit_pending;
    end
  end

  always_ff @(posedge clk) begin
    trigger_at1 <= trigger_position;
  end

  // per-view settings
  logic [1:0]  view_enable;
  logic [23:0] ratio [2];
  logic [15:0] delay [2];

  assign view_enable[0] = enable;
  assign view_enable[1] = enable && !zoom_off;

  assign ratio[0] = main_ratio[23:0];
  assign ratio[1] = zoom_ratio[23:0];
  assign delay[0] = main_delay;
  assign delay[1] = zoom_delay;

  logic [1:0]  slow;
  logic [1:0]  busy;
  logic [3:0]  begin_now  [2];
  logic [3:0]  finish_now [2];
  logic [19:0] phase_now  [2];

  for (genvar v = 0; v < 2; v++) begin : g_view

    logic [25:0] ratio_triple;
    logic        held;

    always_ff @(posedge clk) begin
      ratio_triple <= {2'b00, ratio[v]} + {1'b0, ratio[v], 1'b0};
    end

    assign slow[v] = (ratio[v][23:20] == 4'd0);
    assign held    = rd_hold && slow[v];

    // queue and column path state
    logic [QUEUE_DEPTH-1:0] queue_valid;
    logic [19:0]            queue_start [QUEUE_DEPTH];
    logic [19:0]            last_end;
    logic                   running;
    logic                   start_hit;

    // trigger stage one
    logic [19:0] start1;

    always_ff @(posedge clk) begin
      start1 <= trigger_position + {4'd0, delay[v]};
    end

    // trigger stage two
    logic [19:0] end_distance;
    logic [19:0] head_distance;
    logic [19:0] start2;
    logic [19:0] end2;
    logic        after_end2;
    logic        head_begun2;

    assign end_distance  = start1 - last_end;
    assign head_distance = trigger_at1 - queue_start[0];

    always_ff @(posedge clk) begin
      start2      <= start1;
      end2        <= start1 + {4'd0, ratio[v][23:8]};
      after_end2  <= !end_distance[19];
      head_begun2 <= !head_distance[19];
    end

    // trigger stage three
    logic accept;
    logic accept_last;
    logic pop_last;
    logic after_end;
    logic head_begun;
    logic room;
    logic has_sweep;
    logic candidate;

    // a trigger accepted in the previous cycle moved last_end after this one was compared,
    // and a pop in the previous cycle replaced the head that was compared
    assign after_end  = after_end2 && !accept_last;
    assign head_begun = head_begun2 && !pop_last;

    assign room      = !queue_valid[3] || (!queue_valid[4] && head_begun);
    assign has_sweep = running || queue_valid[0];
    assign candidate = trigger_valid2 && view_enable[v] && !commit_pending && !held && room;
    assign accept    = candidate && (!has_sweep || after_end);

    assign busy[v] = running || queue_valid[0] || candidate;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accept_last <= 1'b0;
        pop_last    <= 1'b0;
      end else begin
        accept_last <= accept;
        pop_last    <= start_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) last_end <= end2;
    end

    // start queue
    logic [QUEUE_DEPTH-1:0] shifted_valid;
    logic [19:0]            shifted_start [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] free_slot;

    always_comb begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (start_hit && i == QUEUE_DEPTH - 1) begin
          shifted_valid[i] = 1'b0;
          shifted_start[i] = queue_start[i];
        end else if (start_hit) begin
          shifted_valid[i] = queue_valid[i+1];
          shifted_start[i] = queue_start[i+1];
        end else begin
          shifted_valid[i] = queue_valid[i];
          shifted_start[i] = queue_start[i];
        end
      end
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        free_slot[i] = !shifted_valid[i] && (i == 0 || shifted_valid[i-1]);
      end
    end

    // the free slot is written on every cycle because it is not valid until accepted
    always_ff @(posedge clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_start[i] <= free_slot[i] ? start2 : shifted_start[i];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_valid <= '0;
      end else begin
        for (int i = 0; i < QUEUE_DEPTH; i++) begin
          queue_valid[i] <= !held && (shifted_valid[i] || (accept && free_slot[i]));
        end
      end
    end

    // sweep start
    logic [1:0]  start_offset;
    logic [2:0]  first_boundary;
    logic        second_in_window;
    logic [32:0] start_even;
    logic [32:0] start_odd_near;
    logic [32:0] start_odd_far;

    assign start_hit      = queue_valid[0] && (queue_start[0][19:2] == window_word);
    assign start_offset   = queue_start[0][1:0];
    assign first_boundary = {1'b0, start_offset} + {1'b0, ratio[v][17:16]};

    // column 1 can begin in the start word only when the ratio is below 4.0
    assign second_in_window = (ratio[v][23:18] == 6'd0) && !first_boundary[2];

    assign start_even     = {8'd0, ratio[v], 1'b0} + {15'd0, start_offset, 16'd0};
    assign start_odd_near = {7'd0, ratio_triple} + {15'd0, start_offset, 16'd0};
    assign start_odd_far  = {9'd0, ratio[v]} + {15'd0, start_offset, 16'd0};

    // boundary chains, even and odd columns, each at most one boundary per word
    logic [14:0] window_index;
    logic [32:0] even_position;
    logic [32:0] odd_position;
    logic [8:0]  even_column;
    logic [8:0]  odd_column;
    logic        even_hit;
    logic        odd_hit;
    logic        sweep_done;

    assign even_hit   = running && (even_position[32:18] == window_index);
    assign odd_hit    = running && !odd_column[8] && (odd_position[32:18] == window_index);
    assign sweep_done = even_hit && even_column[8];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) running <= 1'b0;
      else        running <= start_hit || (running && !sweep_done);
    end

    always_ff @(posedge clk) begin
      if (start_hit) begin
        window_index  <= 15'd1;
        even_position <= start_even;
        even_column   <= 9'd2;
        odd_position  <= second_in_window ? start_odd_near : start_odd_far;
        odd_column    <= second_in_window ? 9'd3 : 9'd1;
      end else begin
        window_index <= window_index + 15'd1;
        if (even_hit) begin
          even_position <= even_position + {8'd0, ratio[v], 1'b0};
          even_column   <= even_column + 9'd2;
        end
        if (odd_hit) begin
          odd_position <= odd_position + {8'd0, ratio[v], 1'b0};
          odd_column   <= odd_column + 9'd2;
        end
      end
    end

    // boundaries of this word
    // Slots are written with constant indices. A variable part-select on the left becomes a
    // negative-offset shift once Yosys has read the RTL, and Verilator gets that shift wrong.
    always_comb begin
      begin_now[v]  = '0;
      finish_now[v] = '0;
      phase_now[v]  = '0;

      for (int j = 0; j < 4; j++) begin
        if (even_hit && even_position[17:16] == 2'(j)) begin
          finish_now[v][j] = 1'b1;
          if (!even_column[8]) begin
            begin_now[v][j]        = 1'b1;
            phase_now[v][5*j +: 5] = even_position[15:11];
          end
        end

        if (odd_hit && odd_position[17:16] == 2'(j)) begin
          finish_now[v][j]       = 1'b1;
          begin_now[v][j]        = 1'b1;
          phase_now[v][5*j +: 5] = odd_position[15:11];
        end

        if (start_hit && start_offset == 2'(j)) begin
          begin_now[v][j] = 1'b1;
        end

        if (start_hit && second_in_window && first_boundary[1:0] == 2'(j)) begin
          finish_now[v][j]       = 1'b1;
          begin_now[v][j]        = 1'b1;
          phase_now[v][5*j +: 5] = ratio[v][15:11];
        end
      end
    end

  end

  // boundary register, one word before the outputs
  logic [3:0]  main_first_found;
  logic [3:0]  main_finish_found;
  logic [3:0]  zoom_first_found;
  logic [19:0] zoom_phase_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_first_found  <= '0;
      main_finish_found <= '0;
      zoom_first_found  <= '0;
    end else begin
      main_first_found  <= begin_now[0];
      main_finish_found <= finish_now[0];
      zoom_first_found  <= begin_now[1];
    end
  end

  always_ff @(posedge clk) begin
    zoom_phase_found <= phase_now[1];
  end

  // outputs
  // a boundary at the first sample of the next word closes the last sample of this one
  logic [2:0] main_last_count;
  logic [2:0] zoom_first_count;

  assign main_last_count  = 3'(main_last[0]) + 3'(main_last[1]) + 3'(main_last[2]) + 3'(main_last[3]);
  assign zoom_first_count = 3'(zoom_first[0]) + 3'(zoom_first[1]) + 3'(zoom_first[2]) + 3'(zoom_first[3]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_first  <= '0;
      main_last   <= '0;
      main_column <= '0;
      zoom_first  <= '0;
      zoom_column <= '0;
      idle_all    <= 1'b1;
      idle_held   <= 1'b1;
    end else begin
      main_first  <= main_first_found;
      main_last   <= {finish_now[0][0], main_finish_found[3:1]};
      main_column <= main_column + {5'd0, main_last_count};
      zoom_first  <= zoom_first_found;
      zoom_column <= zoom_column + {5'd0, zoom_first_count};
      idle_all    <= !(busy[0] || busy[1]);
      idle_held   <= !((busy[0] && slow[0]) || (busy[1] && slow[1]));
    end
  end

  always_ff @(posedge clk) begin
    window_data <= data_found;
    zoom_phase  <= zoom_phase_found;
  end

endmodule
