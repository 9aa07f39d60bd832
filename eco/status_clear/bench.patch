--- a/tb/aflao_rast_tb.sv
+++ b/tb/aflao_rast_tb.sv
@@ -108,6 +108,7 @@
   longint       ready_rise = -1;
   longint       bist_start_cycle = -1;
   longint       bist_done_cycle = -1;
+  longint       clear_end = -1;
   bit           status_reported [8];
 
   function automatic void fail(string text);
@@ -253,6 +254,7 @@
       ready_rise = -1;
       bist_start_cycle = -1;
       bist_done_cycle = -1;
+      clear_end = -1;
       late_reported = 0;
       last_valid = 0;
       foreach (status_reported[i]) status_reported[i] = 0;
@@ -274,11 +276,15 @@
       received.push_back(cmd_data);
       command_taken = 1;
       if (cmd_last) begin
-        void'(model.command(cycle, received));
+        if (model.command(cycle, received) && received[0][31:28] == OP_CLEAR) clear_end = cycle;
         received.delete();
       end
     end
 
+    // a CLEAR drops cmd_ready for one cycle only, as a READOUT does
+    if (cycle == clear_end + 1 && cmd_ready) fail("cmd_ready high in the cycle after a CLEAR");
+    if (cycle == clear_end + 2 && !cmd_ready) fail("cmd_ready low two cycles after a CLEAR");
+
     // readout link
     if (last_valid && !last_ready) begin
       if (!ro_valid) fail("ro_valid fell before its beat transferred");
@@ -304,9 +310,10 @@
 
     // status
     if (stat_overflow != 0) fail_once(3, $sformatf("stat_overflow %b", stat_overflow));
-    if (stat_cmd_error && !model.cmd_error_expected) fail_once(4, "stat_cmd_error set with no dropped packet");
-    if (!stat_cmd_error && model.cmd_error_expected && cycle > model.cmd_error_cycle + 64)
-      fail_once(5, "stat_cmd_error not set 64 cycles after a dropped packet");
+    if (stat_cmd_error && !model.cmd_error_shown(cycle))
+      fail_once(4, "stat_cmd_error high where the model has it low");
+    if (!stat_cmd_error && model.cmd_error_shown(cycle))
+      fail_once(5, "stat_cmd_error low where the model has it high");
     if (!held_bist && mbist_done) fail_once(6, "mbist_done high in functional mode");
     if (!mbist_done && (mbist_fail != 0 || mbist_macro != 0)) fail_once(6, "mbist_fail or mbist_macro set before mbist_done");
     if (held_bist) begin
@@ -1036,6 +1043,163 @@
     readout();
   endtask
 
+  task automatic bad_clear(int kind);
+    packet item;
+    logic [31:0] word;
+    case (kind)
+      0: begin
+        item = make_packet(OP_CLEAR, 0, 0, 1);
+        item.add(32'd0);
+      end
+      1: item = make_packet(OP_CLEAR, 4'hF, 0, 1);
+      2: begin
+        item = clear_packet();
+        item.add(32'd0);
+      end
+      3: begin
+        // the extra words look like CLEAR headers, and must not be taken as such
+        item = clear_packet(4'hF, 0);
+        word = header(OP_CLEAR, 0, 0, 0);
+        for (int i = 0; i < 17; i++) item.add(word);
+      end
+      default: item = make_packet(OP_CLEAR, 4'hF, 7, 255);
+    endcase
+    send(item);
+  endtask
+
+  task automatic check_error(bit value, string after);
+    wait_sent();
+    if (stat_cmd_error != value) fail($sformatf("stat_cmd_error %b after %s", stat_cmd_error, after));
+  endtask
+
+  task automatic run_status_clear();
+    settings_t first = make_settings(32'h0002_0000, 32'h0002_8000, 0, 40, 16'h0100, 32);
+    settings_t second = make_settings(32'h0003_0000, 32'h0002_0000, 12, 0, 16'h00C0, 20);
+    packet item;
+    int target;
+
+    power_up();
+    set_waves(WAVE_SINE, 523.9, 100.0, 128, 8);
+
+    // every refused packet, then a CLEAR
+    for (int kind = 0; kind < 12; kind++) begin
+      bad_packet(kind);
+      check_error(1, $sformatf("refused packet kind %0d", kind));
+      send(clear_packet(kind, 8 * kind));
+      check_error(0, $sformatf("a CLEAR behind refused packet kind %0d", kind));
+    end
+
+    // back to back, the last packet decides
+    bad_packet(2);
+    send(clear_packet());
+    check_error(0, "a refused packet and a CLEAR");
+    send(clear_packet());
+    bad_packet(3);
+    check_error(1, "a CLEAR and a refused packet");
+    send(clear_packet(4'hF, 7));
+    send(clear_packet());
+    check_error(0, "two CLEARs");
+    bad_packet(6);
+    send(clear_packet());
+    bad_packet(9);
+    check_error(1, "refused, CLEAR, refused");
+    send(clear_packet());
+    bad_packet(11);
+    send(clear_packet(4'b0101, 3));
+    check_error(0, "CLEAR, refused, CLEAR");
+
+    // header-only packets of the other opcodes
+    for (int opcode = 0; opcode < 16; opcode++) begin
+      if (opcode >= OP_WRITE && opcode <= OP_CLEAR) continue;
+      send(make_packet(opcode, 4'hF, 0, 0));
+      check_error(1, $sformatf("header-only opcode %0d", opcode));
+      send(clear_packet());
+      check_error(0, $sformatf("a CLEAR behind opcode %0d", opcode));
+    end
+
+    // malformed CLEARs are refused
+    for (int kind = 0; kind < 5; kind++) begin
+      bad_clear(kind);
+      check_error(1, $sformatf("malformed CLEAR kind %0d", kind));
+      send(clear_packet());
+      check_error(0, $sformatf("a CLEAR behind malformed CLEAR kind %0d", kind));
+    end
+
+    // a CLEAR between WRITE and COMMIT neither writes nor commits
+    configure(4'hF, first);
+    bad_clear(2);
+    send(settings_packet(4'hF, second));
+    send(clear_packet(4'hF, 0));
+    check_error(0, "a CLEAR behind a WRITE");
+    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 640, ch);
+    wait_cycles(1200);
+    stop_triggers();
+    wait_idle();
+    send(commit_packet(4'hF));
+    wait_commit(4'hF);
+    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 768, 3 - ch);
+    wait_cycles(1200);
+
+    // CLEARs during a readout and with a readout pending
+    target = model.readouts_done + 2;
+    ready_percent = 80;
+    request_readout();
+    wait_sent();
+    wait_cycles(400);
+    if (!model.readout_running) fail("no readout running for the CLEAR");
+    bad_packet(10);
+    send(clear_packet());
+    item = readout_packet();
+    item.check_safe = 0;
+    send(item);
+    send(clear_packet(4'hF, 3));
+    bad_packet(1);
+    send(clear_packet());
+    check_error(0, "CLEARs during a readout");
+    if (!model.readout_pending) fail("no readout pending for the CLEAR");
+    bad_packet(0);
+    send(clear_packet());
+    check_error(0, "a CLEAR with a readout pending");
+    wait_readouts(target);
+    ready_percent = 100;
+    wait_cycles(300);
+    if (model.readouts_done != target) fail($sformatf("%0d readouts, expected %0d", model.readouts_done, target));
+    stop_triggers();
+    wait_idle();
+
+    // CLEAR offered in the first cycle after reset
+    bad_packet(4);
+    check_error(1, "refused packet kind 4");
+    apply_reset(0);
+    send(clear_packet());
+    send(settings_packet(4'hF, first));
+    send(commit_packet(4'hF));
+    release_reset();
+    wait_ready();
+    wait_commit(4'hF);
+    check_error(0, "a CLEAR in the first cycle after reset");
+    bad_packet(5);
+    send(clear_packet());
+    check_error(0, "a refused packet and a CLEAR after reset");
+    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
+    wait_cycles(1000);
+    stop_triggers();
+    wait_idle();
+    readout();
+
+    // BIST mode takes no CLEAR
+    apply_reset(1);
+    send(clear_packet());
+    release_reset();
+    wait_cycles(300);
+    if (current == null) fail("CLEAR taken in BIST mode");
+    if (stat_cmd_error) fail("stat_cmd_error high in BIST mode");
+    power_up();
+    bad_packet(7);
+    send(clear_packet());
+    check_error(0, "a refused packet and a CLEAR after BIST");
+  endtask
+
   // check values of the interpolator table
   function automatic void check_coefficients();
     int four_taps [4][5] = '{'{1, -3, 252, 8, -1}, '{8, -14, 210, 70, -10}, '{16, -16, 144, 144, -16},
@@ -1092,7 +1256,20 @@
     foreach (status_reported[i]) status_reported[i] = 0;
     check_coefficients();
 
-    case (test_name)
+    // a list such as +test=commands,status_clear runs in one simulation, each test from its own reset
+    begin
+      int start = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name.getc(i) == ",") begin
+          run_test(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+    end
+    finish();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload();
       "bist": run_bist(0);
       "bist_fault": run_bist(1);
@@ -1105,9 +1282,9 @@
       "slow_timebase": run_slow_timebase();
       "pipeline": run_pipeline();
       "random": run_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "status_clear": run_status_clear();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    finish();
-  end
+  endtask
 
 endmodule
--- a/tb/rast_tb_pkg.sv
+++ b/tb/rast_tb_pkg.sv
@@ -126,6 +126,10 @@
     return make_packet(OP_READOUT, 0, 0, 0);
   endfunction
 
+  function automatic packet clear_packet(int mask = 0, int address = 0);
+    return make_packet(OP_CLEAR, mask, address, 0);
+  endfunction
+
   function automatic settings_t make_settings(logic [31:0] main_ratio, logic [31:0] zoom_ratio, int main_delay,
                                               int zoom_delay, int gain, int offset);
     settings_t settings = reset_settings();
--- a/model/rast_model_pkg.sv
+++ b/model/rast_model_pkg.sv
@@ -33,6 +33,10 @@
   localparam int OP_WRITE = 1;
   localparam int OP_COMMIT = 2;
   localparam int OP_READOUT = 3;
+  localparam int OP_CLEAR = 4;
+
+  // stat_cmd_error changes at the edge after a packet ends, so the bench sees it one edge later
+  localparam int CMD_ERROR_LATENCY = 2;
 
   typedef struct packed {
     logic        enable;
@@ -626,6 +630,7 @@
     longint       readout_cycles [$];
     int           readouts_done;
     bit           cmd_error_expected;
+    bit           cmd_error_before;
     longint       cmd_error_cycle;
     int           packets_good;
     int           packets_dropped;
@@ -645,6 +650,8 @@
       readout_pending = 0;
       beats_sent = 0;
       cmd_error_expected = 0;
+      cmd_error_before = 0;
+      cmd_error_cycle = 0;
       readouts_done = 0;
     endfunction
 
@@ -667,15 +674,17 @@
         end
         OP_COMMIT: good = count == 0 && mask != 0 && words.size() == 1;
         OP_READOUT: good = count == 0 && words.size() == 1;
+        OP_CLEAR: good = count == 0 && words.size() == 1;
         default: good = 0;
       endcase
 
+      // packets end at least two edges apart, so the value before the last one is enough
+      cmd_error_before = cmd_error_expected;
+      cmd_error_cycle = cycle;
+
       if (!good) begin
         packets_dropped++;
-        if (!cmd_error_expected) begin
-          cmd_error_expected = 1;
-          cmd_error_cycle = cycle;
-        end
+        cmd_error_expected = 1;
         return 0;
       end
       packets_good++;
@@ -698,11 +707,18 @@
             readout_pending = 1;
           else
             start_readout(cycle);
+        OP_CLEAR:
+          cmd_error_expected = 0;
         default: ;
       endcase
       return 1;
     endfunction
 
+    // stat_cmd_error as the bench samples it at this edge
+    function bit cmd_error_shown(longint cycle);
+      return cycle >= cmd_error_cycle + CMD_ERROR_LATENCY ? cmd_error_expected : cmd_error_before;
+    endfunction
+
     function void start_readout(longint cycle);
       longint last;
       readout_running = 1;
