--- a/model/rast_model_pkg.sv
+++ b/model/rast_model_pkg.sv
@@ -40,6 +40,7 @@
 
   typedef struct packed {
     logic        enable;
+    logic        zoom_off;
     logic [31:0] main_ratio;
     logic [31:0] zoom_ratio;
     logic [15:0] main_delay;
@@ -51,6 +52,7 @@
   typedef enum int {
     ACCEPT,
     REFUSE_DISABLED,
+    REFUSE_ZOOM_OFF,
     REFUSE_COMMIT,
     REFUSE_HOLD,
     REFUSE_QUEUE,
@@ -91,6 +93,7 @@
   function automatic settings_t reset_settings();
     settings_t settings;
     settings.enable = 1'b0;
+    settings.zoom_off = 1'b0;
     settings.main_ratio = 32'h0002_0000;
     settings.zoom_ratio = 32'h0002_0000;
     settings.main_delay = 16'd0;
@@ -102,7 +105,10 @@
 
   function automatic settings_t write_register(settings_t settings, int address, logic [31:0] data);
     case (address)
-      0: settings.enable = data[0];
+      0: begin
+        settings.enable = data[0];
+        settings.zoom_off = data[1];
+      end
       1: settings.main_ratio = data;
       2: settings.zoom_ratio = data;
       3: settings.main_delay = data[15:0];
@@ -345,6 +351,7 @@
           return UNDECIDED;
       end
       if (!settings.enable) return REFUSE_DISABLED;
+      if (view == 1 && settings.zoom_off) return REFUSE_ZOOM_OFF;
       if (!slow_view(settings, view)) begin
         int hold = hold_state(cycle, beats_sent, readout_running);
         if (hold == 2) return UNDECIDED;
