--- a/rtl/command_decoder.sv
+++ b/rtl/command_decoder.sv
@@ -18,6 +18,7 @@
   localparam logic [3:0] OP_WRITE = 4'd1;
   localparam logic [3:0] OP_COMMIT = 4'd2;
   localparam logic [3:0] OP_READOUT = 4'd3;
+  localparam logic [3:0] OP_CLEAR = 4'd4;
   localparam logic [2:0] ADDR_COMMIT = 3'd7;
   localparam logic [31:0] RATIO_MIN = 32'h0002_0000;
   localparam logic [31:0] RATIO_MAX = 32'h00FF_FFFF;
@@ -49,6 +50,7 @@
   logic        readout_ok;
   logic        packet_good;
   logic        packet_bad;
+  logic        clear_good;
 
   logic        issuing;
   logic        issue_commit;
@@ -101,7 +103,9 @@
     end
   end
 
-  assign packet_bad = word_valid && word_last && !packet_good;
+  // a CLEAR issues no write, commit or readout, so it stays out of packet_good
+  assign clear_good = word_valid && word_last && length_ok && (opcode == OP_CLEAR) && (count == 8'd0);
+  assign packet_bad = word_valid && word_last && !packet_good && !clear_good;
 
   // packet buffer
   always_ff @(posedge clk or negedge rst_n) begin
@@ -206,6 +210,8 @@
       stat_cmd_error <= 1'b0;
     end else if (packet_bad) begin
       stat_cmd_error <= 1'b1;
+    end else if (clear_good) begin
+      stat_cmd_error <= 1'b0;
     end
   end
 
