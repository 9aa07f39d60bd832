// The held BIST mode register (test_control) in the functional and BIST modes, where test_mode is 0
// and the mbist_mode pin is held at one value (0 or 1). The mode constraints of aflao_rast hold the
// register's output at that value by case analysis; this proof is their reason.
//   1. The register changes only at an edge at which the synchronized reset is active.
//   2. Once one edge has passed in reset, the register equals the pin's value.
// With -D BAD the pin is left free, and property 2 must fail.
module held_mode (
  input logic clk,
  input logic rst_n,
  input logic mbist_mode,
  input logic scan_en
);
  logic rst_n_sync, mbist_mode_held, test_mode_out, scan_en_out;

  test_control u_test_control (
    .clk, .rst_n, .test_mode(1'b0), .scan_en, .mbist_mode,
    .rst_n_sync, .mbist_mode_held, .test_mode_out, .scan_en_out
  );

  // a register with no initial value that keeps it: one arbitrary value for the whole trace
  logic mode;
  always_ff @(posedge clk) mode <= mode;
`ifndef BAD
  always_comb assume (mbist_mode == mode);
`endif

  logic first = 1'b1;
  logic loaded = 1'b0;
  logic past_held, past_sync;
  always_ff @(posedge clk) begin
    first <= 1'b0;
    past_held <= mbist_mode_held;
    past_sync <= rst_n_sync;
    if (!rst_n_sync) loaded <= 1'b1;
  end

  always_comb begin
    if (!first && mbist_mode_held != past_held) assert (!past_sync);
    if (loaded) assert (mbist_mode_held == mode);
  end
endmodule
