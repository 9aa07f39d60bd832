// single-clock stand-in for the gate cell, only the drain counters are in the cone of this proof
module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  assign GCLK = CLK;
endmodule
