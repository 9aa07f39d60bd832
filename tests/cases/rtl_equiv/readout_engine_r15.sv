// release 1.5's readout engine, kept as the reference of the equivalence proof
module readout_engine_r15 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         readout_request,
  output logic         readout_accept,
  output logic [3:0]   rd_hold,
  output logic [3:0]   rd_req,
  output logic [3:0]   rd_credit,
  input  logic [255:0] rd_data,
  input  logic [3:0]   rd_valid,
  output logic [63:0]  ro_data,
  output logic         ro_valid,
  input  logic         ro_ready,
  output logic         ro_last
);

  localparam int BEATS_PER_CHANNEL = 2048;
  localparam int FIFO_DEPTH = 8;
  localparam logic [11:0] CHANNEL_BEATS = 12'(BEATS_PER_CHANNEL);
  localparam logic [13:0] TOTAL_BEATS = 14'(4 * BEATS_PER_CHANNEL);

  logic        busy;
  logic        start;
  logic [3:0]  requested;
  logic [3:0]  beat_seen;

  logic [1:0]  pop;
  logic [1:0]  fifo_nonempty;
  logic [63:0] fifo_head [2];

  logic [13:0] out_count;
  logic        out_select;
  logic        fetch;
  logic [63:0] fetch_data;
  logic        fetch_last;
  logic [3:0]  fetch_drop;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic [3:0]  skid_drop;
  logic [3:0]  out_drop;
  logic        out_enable;
  logic        transfer;

  // start and hold
  assign start = readout_request && !busy;
  assign readout_accept = start;
  assign transfer = ro_valid && ro_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (transfer && ro_last) begin
      busy <= 1'b0;
    end
  end

  // the hold ends when the channel's last beat leaves the link, not when it reaches the fifo,
  // so a trigger can never be accepted while one of that channel's beats is still waiting here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= 4'd0;
    end else if (start) begin
      rd_hold <= 4'hf;
    end else begin
      rd_hold <= rd_hold & ~(out_drop & {4{transfer}});
    end
  end

  // channel requests in order, the next one as soon as the current one delivers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= 4'd0;
      beat_seen <= 4'd0;
      rd_req <= 4'd0;
    end else if (start) begin
      requested <= 4'b0001;
      beat_seen <= 4'd0;
      rd_req <= 4'b0001;
    end else begin
      beat_seen <= beat_seen | (rd_valid & {4{busy}});
      for (int ch = 1; ch < 4; ch++) begin
        rd_req[ch] <= beat_seen[ch - 1] && !requested[ch];
        if (beat_seen[ch - 1]) begin
          requested[ch] <= 1'b1;
        end
      end
      rd_req[0] <= 1'b0;
    end
  end

  // fifo 0 takes channels 0 and 2, fifo 1 channels 1 and 3
  for (genvar f = 0; f < 2; f++) begin : gen_fifo

    logic [63:0] storage [FIFO_DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [3:0]  occupancy;
    logic [3:0]  reserved;
    logic        fill_high;
    logic [1:0]  filler;
    logic [11:0] credit_count;
    logic [11:0] beat_count;
    logic        grant;
    logic        write;
    logic [63:0] write_data;

    assign filler = {fill_high, 1'(f)};
    // a slot freed by this cycle's pop is granted at once to shorten the credit loop by a cycle
    assign grant = busy && requested[filler] && credit_count != CHANNEL_BEATS && (reserved != 4'(FIFO_DEPTH) || pop[f]);
    assign write = busy && rd_valid[filler];
    assign write_data = rd_data[64*filler +: 64];

    // credits and beat counts of the channel filling this fifo
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill_high <= 1'b0;
        credit_count <= 12'd0;
        beat_count <= 12'd0;
      end else if (start) begin
        fill_high <= 1'b0;
        credit_count <= 12'd0;
        beat_count <= 12'd0;
      end else if (!fill_high && beat_count == CHANNEL_BEATS) begin
        fill_high <= 1'b1;
        credit_count <= 12'd0;
        beat_count <= 12'd0;
      end else begin
        if (grant) begin
          credit_count <= credit_count + 12'd1;
        end
        if (write) begin
          beat_count <= beat_count + 12'd1;
        end
      end
    end

    // reserved counts stored beats and credits still out
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reserved <= 4'd0;
      end else if (start) begin
        reserved <= 4'd0;
      end else begin
        reserved <= reserved + 4'(grant) - 4'(pop[f]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        occupancy <= 4'd0;
      end else if (start) begin
        write_pointer <= 3'd0;
        read_pointer <= 3'd0;
        occupancy <= 4'd0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer + 3'd1;
        end
        if (pop[f]) begin
          read_pointer <= read_pointer + 3'd1;
        end
        occupancy <= occupancy + 4'(write) - 4'(pop[f]);
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        storage[write_pointer] <= write_data;
      end
    end

    logic        nonempty;
    logic [63:0] head;
    logic        credit_low;
    logic        credit_high;

    assign nonempty = (occupancy != 4'd0);
    assign head = storage[read_pointer];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_low <= 1'b0;
        credit_high <= 1'b0;
      end else begin
        credit_low <= grant && !fill_high;
        credit_high <= grant && fill_high;
      end
    end

  end

  assign rd_credit = {gen_fifo[1].credit_high, gen_fifo[0].credit_high, gen_fifo[1].credit_low, gen_fifo[0].credit_low};
  assign fifo_nonempty = {gen_fifo[1].nonempty, gen_fifo[0].nonempty};
  assign fifo_head[0] = gen_fifo[0].head;
  assign fifo_head[1] = gen_fifo[1].head;

  // fifo side of the output slice
  assign out_select = out_count[11];
  assign fetch = busy && !skid_valid && fifo_nonempty[out_select] && out_count != TOTAL_BEATS;
  assign pop[0] = fetch && !out_select;
  assign pop[1] = fetch && out_select;
  assign fetch_data = fifo_head[out_select];
  assign fetch_last = (out_count == TOTAL_BEATS - 14'd1);
  assign fetch_drop = (out_count[10:0] == 11'(BEATS_PER_CHANNEL - 1)) ? 4'b0001 << out_count[12:11] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 14'd0;
    end else if (start) begin
      out_count <= 14'd0;
    end else if (fetch) begin
      out_count <= out_count + 14'd1;
    end
  end

  // output slice
  // The fifo is popped only while the skid entry is empty, and ro_ready drives nothing but the load
  // enables of the two entries, the busy flag and the holds. This keeps the late ro_ready arrival
  // off the fifo, the counters and the credit grant.
  assign out_enable = !ro_valid || ro_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
      skid_drop <= 4'd0;
      ro_valid <= 1'b0;
      ro_last <= 1'b0;
      out_drop <= 4'd0;
    end else begin
      skid_valid <= !out_enable && (skid_valid || fetch);
      if (fetch) begin
        skid_last <= fetch_last;
        skid_drop <= fetch_drop;
      end
      if (out_enable) begin
        ro_valid <= skid_valid || fetch;
        ro_last <= skid_valid ? skid_last : fetch && fetch_last;
        out_drop <= skid_valid ? skid_drop : fetch_drop & {4{fetch}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      skid_data <= fetch_data;
    end
    if (out_enable && (skid_valid || fetch)) begin
      ro_data <= skid_valid ? skid_data : fetch_data;
    end
  end

endmodule
