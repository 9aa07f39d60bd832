// ready selects between two next values, each computed from registers alone; the module is kept
// whole in synthesis so that the select stays the last input ahead of each register
(* keep_hierarchy *)
module ready_select #(
  parameter int WIDTH = 1
) (
  input  logic             ready,
  input  logic [WIDTH-1:0] taken,
  input  logic [WIDTH-1:0] waiting,
  output logic [WIDTH-1:0] selected
);

  assign selected = ready ? taken : waiting;

endmodule

// The late cmd_valid and cmd_last meet the rest of the ready logic only in this last gate, which
// is kept whole in synthesis so that the shared take term cannot pull them deeper.
(* keep_hierarchy *)
module ready_update (
  input  logic valid,
  input  logic last,
  input  logic ready,
  input  logic base,
  output logic next
);

  assign next = base && !(valid && last && ready);

endmodule
