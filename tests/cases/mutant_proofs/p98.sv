// mutant 98 against the design, with readout requests only 32 or more cycles after the reset ends
module p98 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         bist_mode,
  input  logic         cfg_we,
  input  logic [2:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         idle_all,
  input  logic         idle_held,
  input  logic         rd_req,
  input  logic         rd_credit,
  input  logic [3:0]   readout_grant,
  input  logic [3:0]   return_valid,
  input  logic [127:0] return_data
);
  logic drained_held, mutant_drained_held;
  logic [3:0]  readout_valid;
  logic [39:0] readout_addr;
  logic [63:0] rd_data;
  logic        rd_valid;

  channel_config u_config (
    .clk, .rst_n, .scan_en, .bist_mode, .cfg_we, .cfg_addr, .cfg_wdata, .idle_all, .idle_held,
    .enable (), .zoom_off (), .main_ratio (), .zoom_ratio (), .main_delay (), .zoom_delay (), .gain (),
    .offset (), .commit_pending (), .drained_all (), .drained_held (drained_held)
  );

  channel_config_m98 u_mutant_config (
    .clk, .rst_n, .scan_en, .bist_mode, .cfg_we, .cfg_addr, .cfg_wdata, .idle_all, .idle_held,
    .enable (), .zoom_off (), .main_ratio (), .zoom_ratio (), .main_delay (), .zoom_delay (), .gain (),
    .offset (), .commit_pending (), .drained_all (), .drained_held (mutant_drained_held)
  );

  readout_buffer u_readout (
    .clk, .rst_n, .scan_en, .rd_req, .rd_credit, .drained_held (drained_held), .readout_valid, .readout_addr,
    .readout_grant, .return_valid, .return_data, .rd_data, .rd_valid
  );

  // reset in the first cycle, then free
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);

  // cycles since the reset ended, saturating
  logic [5:0] released = '0;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)                   released <= '0;
    else if (released != 6'd63)   released <= released + 6'd1;
  end

`ifndef BAD
  always_comb if (rd_req) assume (released >= 6'd32);
`endif

  // drained_held is read only in the start term, after requested, so the two agree wherever it counts
  always_comb if (!first && u_readout.requested) assert (mutant_drained_held == drained_held);
endmodule
