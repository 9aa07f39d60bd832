// behind the top's reset synchronizer the decoder sees at least one clock edge in reset, at which
// cmd_ready is low, so word_valid is 0 whenever the reset ends
module p109 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_mode,
  input  logic [3:0]  channel_ready,
  input  logic [31:0] cmd_data,
  input  logic        cmd_valid,
  input  logic        cmd_last,
  input  logic        readout_accept
);
  logic        rst_n_sync;
  logic        cmd_ready, mutant_cmd_ready;
  logic [3:0]  cfg_we, mutant_cfg_we;
  logic [2:0]  cfg_addr, mutant_cfg_addr;
  logic [31:0] cfg_wdata, mutant_cfg_wdata;
  logic        readout_request, mutant_readout_request;
  logic        stat_cmd_error, mutant_stat_cmd_error;

  reset_sync u_reset (.clk, .rst_n, .test_mode (1'b0), .rst_n_sync);

  command_decoder u_decoder (
    .clk, .rst_n (rst_n_sync), .mbist_mode, .channel_ready, .cmd_data, .cmd_valid, .cmd_last, .cmd_ready,
    .cfg_we, .cfg_addr, .cfg_wdata, .readout_request, .readout_accept, .stat_cmd_error
  );

`ifdef BAD
  command_decoder_m109_bad u_mutant (
`else
  command_decoder_m109 u_mutant (
`endif
    .clk, .rst_n (rst_n_sync), .channel_ready, .cmd_data, .cmd_valid, .cmd_last,
    .cmd_ready       (mutant_cmd_ready),
    .cfg_we          (mutant_cfg_we),
    .cfg_addr        (mutant_cfg_addr),
    .cfg_wdata       (mutant_cfg_wdata),
    .readout_request (mutant_readout_request),
    .readout_accept,
    .stat_cmd_error  (mutant_stat_cmd_error)
  );

  // reset in the first cycle, then free
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // the partitions read cfg_addr and cfg_wdata only with cfg_we
  always_comb if (!first) assert (mutant_cmd_ready == cmd_ready && mutant_cfg_we == cfg_we &&
                                  mutant_readout_request == readout_request &&
                                  mutant_stat_cmd_error == stat_cmd_error &&
                                  (cfg_we == '0 || (mutant_cfg_addr == cfg_addr && mutant_cfg_wdata == cfg_wdata)));
endmodule
