module readout_equiv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         readout_request,
  input  logic [255:0] rd_data,
  input  logic [3:0]   rd_valid,
  input  logic         ro_ready
);
  logic        readout_accept, reference_readout_accept;
  logic [3:0]  rd_hold, reference_rd_hold;
  logic [3:0]  rd_req, reference_rd_req;
  logic [3:0]  rd_credit, reference_rd_credit;
  logic [63:0] ro_data, reference_ro_data;
  logic        ro_valid, reference_ro_valid;
  logic        ro_last, reference_ro_last;

  readout_engine u_engine (
    .clk, .rst_n, .readout_request, .readout_accept, .rd_hold, .rd_req, .rd_credit, .rd_data, .rd_valid,
    .ro_data, .ro_valid, .ro_ready, .ro_last
  );

  readout_engine_r15 u_reference (
    .clk, .rst_n, .readout_request,
    .readout_accept (reference_readout_accept),
    .rd_hold        (reference_rd_hold),
    .rd_req         (reference_rd_req),
    .rd_credit      (reference_rd_credit),
    .rd_data, .rd_valid,
    .ro_data        (reference_ro_data),
    .ro_valid       (reference_ro_valid),
    .ro_ready,
    .ro_last        (reference_ro_last)
  );

  // register state of both copies
  logic same_fifo [2];
  logic same_storage [2];
  logic same_unreset;
  logic same_state;

  for (genvar f = 0; f < 2; f++) begin : gen_compare
    assign same_fifo[f] =
      u_engine.gen_fifo[f].write_pointer == u_reference.gen_fifo[f].write_pointer &&
      u_engine.gen_fifo[f].read_pointer == u_reference.gen_fifo[f].read_pointer &&
      u_engine.gen_fifo[f].occupancy == u_reference.gen_fifo[f].occupancy &&
      u_engine.gen_fifo[f].reserved == u_reference.gen_fifo[f].reserved &&
      u_engine.gen_fifo[f].fill_high == u_reference.gen_fifo[f].fill_high &&
      u_engine.gen_fifo[f].credit_count == u_reference.gen_fifo[f].credit_count &&
      u_engine.gen_fifo[f].beat_count == u_reference.gen_fifo[f].beat_count &&
      u_engine.gen_fifo[f].credit_low == u_reference.gen_fifo[f].credit_low &&
      u_engine.gen_fifo[f].credit_high == u_reference.gen_fifo[f].credit_high;

    always_comb begin
      same_storage[f] = 1'b1;
      for (int i = 0; i < 8; i++) begin
        same_storage[f] &= u_engine.gen_fifo[f].storage[i] == u_reference.gen_fifo[f].storage[i];
      end
    end
  end

  assign same_unreset = same_storage[0] && same_storage[1] && u_engine.skid_data == u_reference.skid_data &&
                        ro_data == reference_ro_data;

  assign same_state = same_unreset && same_fifo[0] && same_fifo[1] &&
    u_engine.busy == u_reference.busy &&
    u_engine.requested == u_reference.requested &&
    u_engine.beat_seen == u_reference.beat_seen &&
    u_engine.out_count == u_reference.out_count &&
    u_engine.skid_valid == u_reference.skid_valid &&
    u_engine.skid_last == u_reference.skid_last &&
    u_engine.skid_drop == u_reference.skid_drop &&
    u_engine.out_drop == u_reference.out_drop &&
    rd_hold == reference_rd_hold && rd_req == reference_rd_req &&
    ro_valid == reference_ro_valid && ro_last == reference_ro_last;

  // reset in the first cycle, then free
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // Both copies power up with the same contents in the registers that have no reset. The equal
  // state is asserted as well, since pdr alone does not find it in the memories within hours.
  always_comb if (first) assume (same_unreset);
  always_comb if (!first) assert (same_state);

  always_comb if (!first) assert (readout_accept == reference_readout_accept && rd_hold == reference_rd_hold &&
                                  rd_req == reference_rd_req && rd_credit == reference_rd_credit &&
                                  ro_data == reference_ro_data && ro_valid == reference_ro_valid &&
                                  ro_last == reference_ro_last);
endmodule
