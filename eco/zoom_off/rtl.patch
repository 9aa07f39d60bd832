diff -ru a/rtl/channel_config.sv b/rtl/channel_config.sv
--- a/rtl/channel_config.sv
+++ b/rtl/channel_config.sv
@@ -9,6 +9,7 @@
   input  logic        idle_all,
   input  logic        idle_held,
   output logic        enable,
+  output logic        zoom_off,
   output logic [31:0] main_ratio,
   output logic [31:0] zoom_ratio,
   output logic [15:0] main_delay,
@@ -55,6 +56,12 @@
   settings_t   committed;
   settings_t   active;
 
+  // The zoom_off registers stay outside settings_t. Adding a field would shift the bit indices of
+  // shadow, committed and active, which must keep the names they have in the 1.3 layout.
+  logic        shadow_zoom_off;
+  logic        committed_zoom_off;
+  logic        active_zoom_off;
+
   // write decode
   logic [7:0] write_select;
   logic       commit_write;
@@ -105,6 +112,11 @@
     else        shadow_enable <= cfg_wdata[0];
   end
 
+  always_ff @(posedge shadow_clk[0] or negedge rst_n) begin
+    if (!rst_n) shadow_zoom_off <= 1'b0;
+    else        shadow_zoom_off <= cfg_wdata[1];
+  end
+
   // ratios above 0x00FF_FFFF never get past the command decoder, so only 24 bits are kept
   always_ff @(posedge shadow_clk[1] or negedge rst_n) begin
     if (!rst_n) shadow_main_ratio <= RATIO_RESET;
@@ -152,11 +164,21 @@
     else        committed <= shadow;
   end
 
+  always_ff @(posedge committed_clk or negedge rst_n) begin
+    if (!rst_n) committed_zoom_off <= 1'b0;
+    else        committed_zoom_off <= shadow_zoom_off;
+  end
+
   always_ff @(posedge active_clk or negedge rst_n) begin
     if (!rst_n) active <= SETTINGS_RESET;
     else        active <= committed;
   end
 
+  always_ff @(posedge active_clk or negedge rst_n) begin
+    if (!rst_n) active_zoom_off <= 1'b0;
+    else        active_zoom_off <= committed_zoom_off;
+  end
+
   // a commit in the cycle of a load keeps the flag set for the newer copy
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n)            commit_pending <= 1'b0;
@@ -187,6 +209,7 @@
 
   // active set
   assign enable     = active.enable;
+  assign zoom_off   = active_zoom_off;
   assign main_ratio = {8'd0, active.main_ratio};
   assign zoom_ratio = {8'd0, active.zoom_ratio};
   assign main_delay = active.main_delay;
diff -ru a/rtl/rast_channel.sv b/rtl/rast_channel.sv
--- a/rtl/rast_channel.sv
+++ b/rtl/rast_channel.sv
@@ -85,6 +85,7 @@
 
   // configuration
   logic        enable;
+  logic        zoom_off;
   logic [31:0] main_ratio;
   logic [31:0] zoom_ratio;
   logic [15:0] main_delay;
@@ -108,6 +109,7 @@
     .idle_all       (idle_all),
     .idle_held      (idle_held),
     .enable         (enable),
+    .zoom_off       (zoom_off),
     .main_ratio     (main_ratio),
     .zoom_ratio     (zoom_ratio),
     .main_delay     (main_delay),
@@ -136,6 +138,7 @@
     .smp_trig       (sample_trig),
     .smp_trig_pos   (sample_trig_pos),
     .enable         (enable),
+    .zoom_off       (zoom_off),
     .main_ratio     (main_ratio),
     .zoom_ratio     (zoom_ratio),
     .main_delay     (main_delay),
diff -ru a/rtl/window_control.sv b/rtl/window_control.sv
--- a/rtl/window_control.sv
+++ b/rtl/window_control.sv
@@ -6,6 +6,7 @@
   input  logic        smp_trig,
   input  logic [1:0]  smp_trig_pos,
   input  logic        enable,
+  input  logic        zoom_off,
   input  logic [31:0] main_ratio,
   input  logic [31:0] zoom_ratio,
   input  logic [15:0] main_delay,
@@ -81,9 +82,13 @@
   end
 
   // per-view settings
+  logic [1:0]  view_enable;
   logic [23:0] ratio [2];
   logic [15:0] delay [2];
 
+  assign view_enable[0] = enable;
+  assign view_enable[1] = enable && !zoom_off;
+
   assign ratio[0] = main_ratio[23:0];
   assign ratio[1] = zoom_ratio[23:0];
   assign delay[0] = main_delay;
@@ -156,7 +161,7 @@
 
     assign room      = !queue_valid[3] || (!queue_valid[4] && head_begun);
     assign has_sweep = running || queue_valid[0];
-    assign candidate = trigger_valid2 && enable && !commit_pending && !held && room;
+    assign candidate = trigger_valid2 && view_enable[v] && !commit_pending && !held && room;
     assign accept    = candidate && (!has_sweep || after_end);
 
     assign busy[v] = running || queue_valid[0] || candidate;
