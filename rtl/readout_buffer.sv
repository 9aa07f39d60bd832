module readout_buffer #(
  parameter int SLOTS = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rd_req,
  input  logic         rd_credit,
  input  logic         drained_held,

  output logic [3:0]   readout_valid,
  output logic [39:0]  readout_addr,
  input  logic [3:0]   readout_grant,

  input  logic [3:0]   return_valid,
  input  logic [127:0] return_data,

  output logic [63:0]  rd_data,
  output logic         rd_valid
);

  localparam logic [10:0] WORDS = 11'd1024;
  localparam logic [SLOTS-1:0] FIRST_SLOT = SLOTS'(1);

  logic        requested;
  logic        active;
  logic        start;
  logic [10:0]      send_word;
  logic [SLOTS-1:0] send_slot;
  logic [SLOTS-1:0] following_slot;
  logic             send_plane;
  logic [3:0]  credits;
  logic        credit_held;
  logic        beat_ready;
  logic        first_beat;
  logic        first_next;
  logic        send;
  logic        advance;
  logic        last_beat;

  assign start = requested && drained_held && !active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= 1'b0;
      active    <= 1'b0;
    end else begin
      if (rd_req) begin
        requested <= 1'b1;
      end else if (start) begin
        requested <= 1'b0;
      end
      if (start) begin
        active <= 1'b1;
      end else if (send && last_beat) begin
        active <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  // the state before the first reset is arbitrary, so the checks wait for one
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(rd_credit && !send && credits == 4'hf))
        else $error("readout_buffer: credit counter overflow");
      assert (credit_held == (credits != 4'd0))
        else $error("readout_buffer: credit flag out of step with the counter");
      assert ($onehot(send_slot))
        else $error("readout_buffer: send slot is not one-hot");
    end
  end
`endif

  // per-bank issue into the reassembly slots
  // A bank may run up to four words ahead of the word being sent. A word takes five cycles from
  // grant to slot and words leave every two cycles, so five slots leave three cycles of slack for
  // bank cycles taken by views that keep drawing during the readout.
  logic [SLOTS-1:0] slot_full [4];
  logic [31:0]      slot_data [4][SLOTS];
  logic [31:0]      send_data [4];
  logic [3:0]       slot_ready;
  logic [3:0]       ready_same;
  logic [3:0]       ready_following;

  // beat_ready is loaded for the slot sent next cycle: the one after send_slot when this cycle
  // frees it, send_slot otherwise, and the first slot when a readout starts
  logic [SLOTS-1:0] same_slot;

  assign following_slot = {send_slot[SLOTS-2:0], send_slot[SLOTS-1]};
  assign same_slot      = start ? FIRST_SLOT : send_slot;

  for (genvar b = 0; b < 4; b++) begin : g_bank

    logic [10:0]      issue_word;
    logic [10:0]      ahead;
    logic [SLOTS-1:0] return_slot;

    assign ahead                  = issue_word - send_word;
    assign readout_valid[b]       = active && !issue_word[10] && (ahead < 11'(SLOTS));
    assign readout_addr[10*b +: 10] = issue_word[9:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        issue_word  <= '0;
        return_slot <= FIRST_SLOT;
      end else if (start) begin
        issue_word  <= '0;
        return_slot <= FIRST_SLOT;
      end else begin
        if (readout_grant[b]) begin
          issue_word <= issue_word + 11'd1;
        end
        if (return_valid[b]) begin
          return_slot <= {return_slot[SLOTS-2:0], return_slot[SLOTS-1]};
        end
      end
    end

    // data returns in issue order, so a running slot index is enough
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_full[b] <= '0;
      end else begin
        for (int s = 0; s < SLOTS; s++) begin
          if (return_valid[b] && return_slot[s]) begin
            slot_full[b][s] <= 1'b1;
          end else if (advance && send_slot[s]) begin
            slot_full[b][s] <= 1'b0;
          end
        end
      end
    end

    // The slots idle outside a readout and would otherwise take a clock edge every cycle, so a
    // bank's slots are clocked only in the cycles in which the bank returns a word.
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (return_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [31:0] words [SLOTS];

    always_ff @(posedge slot_clk) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (return_slot[s]) begin
          words[s] <= return_data[32*b +: 32];
        end
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign slot_data[b][s] = words[s];
    end

    always_comb begin
      send_data[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        send_data[b] |= slot_data[b][s] & {32{send_slot[s]}};
      end
    end

    // select first and add the return last to keep return_valid a few gates from the flop
    assign ready_same[b]      = |(slot_full[b] & same_slot) || (return_valid[b] && |(return_slot & same_slot));
    assign ready_following[b] = |(slot_full[b] & following_slot)
                                || (return_valid[b] && |(return_slot & following_slot));

`ifndef SYNTHESIS
    assign slot_ready[b] = |(slot_full[b] & send_slot);

    always_ff @(posedge clk) begin
      if (rst_n && reset_seen && return_valid[b]) begin
        assert (active && !(|(slot_full[b] & return_slot)))
          else $error("readout_buffer: bank %0d returned a word without a reserved slot", b);
      end
    end
`endif

  end

  // beats in order: main then zoom of each row and group
  assign send      = active && beat_ready && credit_held;
  assign advance   = send && send_plane;
  assign last_beat = send_plane && (send_word == WORDS - 11'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_word  <= '0;
      send_slot  <= FIRST_SLOT;
      send_plane <= 1'b0;
    end else if (start) begin
      send_word  <= '0;
      send_slot  <= FIRST_SLOT;
      send_plane <= 1'b0;
    end else if (send) begin
      send_plane <= !send_plane;
      if (send_plane) begin
        send_word <= send_word + 11'd1;
        send_slot <= following_slot;
      end
    end
  end

  // The first beat of a readout waits until word 1 is in the slots of all four banks as well.
  // Word 1 is granted a cycle after word 0, so without that wait it would have one cycle of slack
  // at the start instead of the three that a running stream has, and a view point drawn into a
  // bank at its grant would leave a bubble between the first and second words' beats.
  assign first_next = start || (first_beat && !send);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_beat <= 1'b0;
    end else if (start) begin
      first_beat <= 1'b1;
    end else if (send) begin
      first_beat <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= advance ? (ready_following == 4'hf)
                            : (ready_same == 4'hf) && (!first_next || ready_following == 4'hf);
    end
  end

`ifndef SYNTHESIS
  logic [3:0] following_full;

  for (genvar b = 0; b < 4; b++) begin : g_following_full
    assign following_full[b] = |(slot_full[b] & following_slot);
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (beat_ready == ((slot_ready == 4'hf) && (!first_beat || following_full == 4'hf)))
        else $error("readout_buffer: beat ready flag out of step with the slots");
    end
  end
`endif

  // credits from the engine may arrive before the request
  // credit_held mirrors credits != 0 one cycle ahead to keep the counter off the send path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits     <= '0;
      credit_held <= 1'b0;
    end else begin
      credits     <= credits + {3'd0, rd_credit} - {3'd0, send};
      credit_held <= rd_credit || (credits[3:1] != 3'd0) || (credits[0] && !send);
    end
  end

  // column 16g+i sits in bank i[1:0], nibble {plane, i[3:2]}
  logic [63:0] beat;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      beat[4*i +: 4] = send_data[i % 4][4*(4*send_plane + i/4) +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= send;
      if (send) begin
        rd_data <= beat;
      end
    end
  end

endmodule
