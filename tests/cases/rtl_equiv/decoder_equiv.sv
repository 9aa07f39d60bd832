module decoder_equiv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic [3:0]  channel_ready,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic        readout_accept
);
  logic        cmd_ready, reference_cmd_ready;
  logic [3:0]  cfg_we, reference_cfg_we;
  logic [2:0]  cfg_addr, reference_cfg_addr;
  logic [31:0] cfg_wdata, reference_cfg_wdata;
  logic        readout_request, reference_readout_request;
  logic        stat_cmd_error, reference_stat_cmd_error;

  command_decoder u_decoder (
    .clk, .rst_n, .mbist_mode, .channel_ready, .cmd_data, .cmd_valid, .cmd_last, .cmd_ready,
    .cfg_we, .cfg_addr, .cfg_wdata, .readout_request, .readout_accept, .stat_cmd_error
  );

  command_decoder_r15 u_reference (
    .clk, .rst_n, .mbist_mode, .channel_ready, .cmd_data, .cmd_valid, .cmd_last,
    .cmd_ready       (reference_cmd_ready),
    .cfg_we          (reference_cfg_we),
    .cfg_addr        (reference_cfg_addr),
    .cfg_wdata       (reference_cfg_wdata),
    .readout_request (reference_readout_request),
    .readout_accept,
    .stat_cmd_error  (reference_stat_cmd_error)
  );

  // register state of both copies
  logic same_unreset;
  logic same_state;

  always_comb begin
    same_unreset = u_decoder.word_data == u_reference.word_data &&
                   u_decoder.head_opcode == u_reference.head_opcode &&
                   u_decoder.head_mask == u_reference.head_mask &&
                   u_decoder.head_addr == u_reference.head_addr &&
                   u_decoder.head_count == u_reference.head_count &&
                   u_decoder.data_addr == u_reference.data_addr &&
                   cfg_addr == reference_cfg_addr && cfg_wdata == reference_cfg_wdata;
    for (int i = 0; i < 7; i++) begin
      same_unreset &= u_decoder.buffer[i] == u_reference.buffer[i];
    end
  end

  assign same_state = same_unreset &&
    u_decoder.word_valid == u_reference.word_valid &&
    u_decoder.word_last == u_reference.word_last &&
    u_decoder.word_count == u_reference.word_count &&
    u_decoder.value_error == u_reference.value_error &&
    u_decoder.issuing == u_reference.issuing &&
    u_decoder.issue_commit == u_reference.issue_commit &&
    u_decoder.issue_index == u_reference.issue_index &&
    u_decoder.readout_pending == u_reference.readout_pending &&
    cmd_ready == reference_cmd_ready && cfg_we == reference_cfg_we &&
    stat_cmd_error == reference_stat_cmd_error;

  // reset in the first cycle, then free
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // both copies power up with the same contents in the registers that have no reset
  always_comb if (first) assume (same_unreset);
  always_comb if (!first) assert (same_state);

  always_comb if (!first) assert (cmd_ready == reference_cmd_ready && cfg_we == reference_cfg_we &&
                                  cfg_addr == reference_cfg_addr && cfg_wdata == reference_cfg_wdata &&
                                  readout_request == reference_readout_request &&
                                  stat_cmd_error == reference_stat_cmd_error);
endmodule
