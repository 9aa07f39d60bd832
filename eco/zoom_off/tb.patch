diff -ru a/tb/aflao_rast_tb.sv b/tb/aflao_rast_tb.sv
--- a/tb/aflao_rast_tb.sv
+++ b/tb/aflao_rast_tb.sv
@@ -110,6 +110,7 @@
   longint       bist_done_cycle = -1;
   longint       clear_end = -1;
   bit           status_reported [8];
+  int           zoom_beats_drawn [CHANNELS];
 
   function automatic void fail(string text);
     failures++;
@@ -297,8 +298,10 @@
       late_reported = 1;
       fail($sformatf("first beat not offered by cycle %0d", model.first_beat_deadline));
     end
-    if (ro_valid && ro_ready && model.readout_running)
+    if (ro_valid && ro_ready && model.readout_running) begin
+      if (model.beats_sent % 2 == 1 && ro_data != '0) zoom_beats_drawn[model.beats_sent / CHANNEL_BEATS]++;
       model.beat(cycle, ro_data, ro_last);
+    end
     last_valid = ro_valid;
     last_ready = ro_ready;
     last_data = ro_data;
@@ -1043,6 +1046,275 @@
     readout();
   endtask
 
+  // zoom_off
+  task automatic write_control(int mask, logic [31:0] value);
+    logic [31:0] data [$];
+    data = '{value};
+    send(write_packet(mask, 0, data));
+  endtask
+
+  task automatic zoom_readout();
+    foreach (zoom_beats_drawn[ch]) zoom_beats_drawn[ch] = 0;
+    readout();
+  endtask
+
+  // a zoom plane with hits must show some in its beats, and one without must show none
+  task automatic check_zoom_beats(int drawn, string after);
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      if (drawn[ch] && zoom_beats_drawn[ch] == 0)
+        fail($sformatf("channel %0d zoom beats all zero after %s", ch, after));
+      if (!drawn[ch] && zoom_beats_drawn[ch] != 0)
+        fail($sformatf("channel %0d zoom beats carry %0d nonzero words after %s", ch, zoom_beats_drawn[ch], after));
+    end
+  endtask
+
+  task automatic count_sweeps(output int sweeps [CHANNELS][2]);
+    for (int ch = 0; ch < CHANNELS; ch++)
+      for (int view = 0; view < 2; view++)
+        sweeps[ch][view] = model.channel[ch].history[view].size();
+  endtask
+
+  // checks which views took sweeps since the count, one bit per channel
+  task automatic check_sweeps(int sweeps [CHANNELS][2], int main_drawn, int zoom_drawn, string during);
+    int now [CHANNELS][2];
+    count_sweeps(now);
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      if (main_drawn[ch] != (now[ch][0] > sweeps[ch][0]))
+        fail($sformatf("channel %0d main view took %0d sweeps %s", ch, now[ch][0] - sweeps[ch][0], during));
+      if (zoom_drawn[ch] != (now[ch][1] > sweeps[ch][1]))
+        fail($sformatf("channel %0d zoom view took %0d sweeps %s", ch, now[ch][1] - sweeps[ch][1], during));
+    end
+  endtask
+
+  task automatic run_zoom_off_sustained();
+    settings_t settings = make_settings(32'h0002_0000, 32'h0002_0000, 0, 100, 16'h0100, 32);
+    int sweeps [CHANNELS][2];
+    int verified = 0;
+
+    stop_triggers();
+    power_up();
+    set_waves(WAVE_SINE, 733.7, 110.0, 128, 12);
+    configure(4'b1010, settings);
+    settings.zoom_off = 1'b1;
+    configure(4'b0101, settings);
+    model.figure = 1;
+    count_sweeps(sweeps);
+
+    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
+    wait_cycles(1200);
+    zoom_readout();
+    check_zoom_beats(4'b1010, "sustained drawing");
+    wait_cycles(1200);
+    stop_triggers();
+    wait_idle();
+    zoom_readout();
+    check_zoom_beats(4'b1010, "a second readout");
+    check_sweeps(sweeps, 4'b1111, 4'b1010, "in sustained drawing");
+
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      real rate = model.channel[ch].columns_per_cycle();
+      verified += model.channel[ch].figure_sweeps;
+      if (model.channel[ch].figure_sweeps < 10)
+        fail($sformatf("channel %0d has only %0d sweeps verified", ch, model.channel[ch].figure_sweeps));
+      if (rate < 2.0) fail($sformatf("channel %0d plane_columns_per_cycle %.3f below 2.0", ch, rate));
+    end
+    if (verified < 60) fail($sformatf("only %0d sweeps verified", verified));
+    if (model.missing() != 0) fail("samples dropped");
+    model.figure = 0;
+  endtask
+
+  task automatic run_zoom_off_commit();
+    int sweeps [CHANNELS][2];
+    int zoom_sweeps;
+    int main_sweeps;
+    int target;
+    longint stop;
+
+    stop_triggers();
+    power_up();
+    set_waves(WAVE_SINE, 557.3, 105.0, 128, 9);
+    configure(4'hF, make_settings(32'h0002_0000, 32'h0002_4000, 0, 80, 16'h0100, 32));
+    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
+    wait_cycles(300);
+
+    // set in channels 1 and 2 while their zoom sweeps run
+    zoom_sweeps = model.channel[1].history[1].size();
+    stop = cycle + 600;
+    while (model.channel[1].history[1].size() == zoom_sweeps && cycle < stop) @(sampled);
+    wait_cycles(30);
+    write_control(4'b0110, 32'h0000_0003);
+    send(commit_packet(4'b0110));
+    wait_commit(4'b0110);
+    count_sweeps(sweeps);
+    wait_cycles(600);
+    check_sweeps(sweeps, 4'b1111, 4'b1001, "after zoom_off was set");
+
+    // the first readout carries the zoom hits up to the switch, the second none
+    zoom_readout();
+    check_zoom_beats(4'b1111, "the commit that set zoom_off");
+    wait_cycles(600);
+    zoom_readout();
+    check_zoom_beats(4'b1001, "a readout with zoom_off set");
+
+    // cleared in mid-traffic
+    write_control(4'b0110, 32'h0000_0001);
+    send(commit_packet(4'b0110));
+    wait_commit(4'b0110);
+    count_sweeps(sweeps);
+    wait_cycles(600);
+    check_sweeps(sweeps, 4'b1111, 4'b1111, "after zoom_off was cleared");
+    stop_triggers();
+    wait_idle();
+    zoom_readout();
+    check_zoom_beats(4'b1111, "the commit that cleared zoom_off");
+
+    // set in channel 0 while a readout holds it
+    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, 3 - ch);
+    wait_cycles(200);
+    target = model.readouts_done + 1;
+    foreach (zoom_beats_drawn[ch]) zoom_beats_drawn[ch] = 0;
+    request_readout();
+    wait_cycles(600);
+    if (!model.readout_running) fail("no readout running for the commit");
+    write_control(4'b0001, 32'h0000_0003);
+    send(commit_packet(4'b0001));
+    wait_readouts(target);
+    check_zoom_beats(4'b1111, "a commit during a readout");
+    wait_commit(4'b0001);
+    count_sweeps(sweeps);
+    wait_cycles(600);
+    check_sweeps(sweeps, 4'b1111, 4'b1110, "after a commit during a readout");
+    stop_triggers();
+    wait_idle();
+    zoom_readout();
+    check_zoom_beats(4'b1110, "a readout after the held commit");
+
+    // set while a zoom start is queued far ahead, so the switch waits for that sweep
+    configure(4'b1000, make_settings(32'h0002_0000, 32'h0002_0000, 0, 2000, 16'h0100, 32));
+    main_sweeps = model.channel[3].history[0].size();
+    zoom_sweeps = model.channel[3].history[1].size();
+    manual_trigger[3].push_back(4 * (cycle + 10) + 1);
+    wait_cycles(40);
+    write_control(4'b1000, 32'h0000_0003);
+    send(commit_packet(4'b1000));
+    wait_sent();
+    if (model.commit_done(4'b1000)) fail("zoom_off took before the queued zoom sweep");
+
+    // a CONTROL write while the commit waits stays in the shadow set
+    write_control(4'b1000, 32'h0000_0001);
+    wait_commit(4'b1000);
+    manual_trigger[3].push_back(4 * (cycle + 20) + 2);
+    wait_cycles(40);
+    if (model.channel[3].history[0].size() != main_sweeps + 2)
+      fail($sformatf("main view took %0d sweeps around the commit, expected 2",
+                     model.channel[3].history[0].size() - main_sweeps));
+    if (model.channel[3].history[1].size() != zoom_sweeps + 1)
+      fail($sformatf("zoom view took %0d sweeps around the commit, expected 1",
+                     model.channel[3].history[1].size() - zoom_sweeps));
+
+    // a zoom start taken in error lies 2,000 samples out, and the readout hold would cancel it unseen
+    wait_cycles(700);
+    wait_idle();
+    zoom_readout();
+    check_zoom_beats(4'b1000, "a queued zoom sweep");
+  endtask
+
+  task automatic run_zoom_off_reset();
+    settings_t hidden = make_settings(32'h0002_0000, 32'h0002_8000, 0, 60, 16'h0100, 32);
+    settings_t shown = make_settings(32'h0003_0000, 32'h0002_0000, 20, 0, 16'h00C0, 24);
+    int sweeps [CHANNELS][2];
+    logic [31:0] data [$];
+    longint stop;
+
+    stop_triggers();
+    power_up();
+    set_waves(WAVE_SINE, 611.1, 100.0, 128, 10);
+    hidden.zoom_off = 1'b1;
+    configure(4'hF, hidden);
+    count_sweeps(sweeps);
+    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 640, ch);
+    wait_cycles(700);
+    check_sweeps(sweeps, 4'b1111, 4'b0000, "with zoom_off set");
+
+    // reset during a readout, with a CONTROL write in flight
+    request_readout();
+    stop = cycle + 3000;
+    while (model.beats_sent < 300 && cycle < stop) @(sampled);
+    command_gap = 70;
+    data = '{32'h0000_0003, 32'h0002_0000, 32'h0002_0000};
+    send(write_packet(4'hF, 0, data));
+    stop = cycle + 200;
+    while (received.size() < 2 && cycle < stop) @(sampled);
+    if (received.size() < 2) fail("packet not in flight at reset");
+    apply_reset(0);
+    command_gap = 0;
+
+    // write and COMMIT from the first cycle after reset, zoom_off set again in channels 2 and 3
+    send(settings_packet(4'hF, shown));
+    write_control(4'b1100, 32'h0000_0003);
+    send(commit_packet(4'hF));
+    for (int ch = 0; ch < CHANNELS; ch++) manual_trigger[ch].push_back(4 * (cycle + 1));
+    release_reset();
+    wait_ready();
+    wait_commit(4'hF);
+    count_sweeps(sweeps);
+    wait_cycles(800);
+    check_sweeps(sweeps, 4'b1111, 4'b0011, "after reset");
+    stop_triggers();
+    wait_idle();
+    zoom_readout();
+    check_zoom_beats(4'b0011, "reset");
+
+    // reset into BIST while drawing, then back with a write and COMMIT in the first cycle
+    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, 3 - ch);
+    wait_cycles(400);
+    apply_reset(1);
+    @(negedge clk);
+    rst_n = 1'b1;
+    mbist_start = 1'b1;
+    wait_cycles(600);
+    apply_reset(0);
+    @(negedge clk);
+    mbist_start = 1'b0;
+    send(settings_packet(4'b0101, shown));
+    send(commit_packet(4'b0101));
+    release_reset();
+    wait_ready();
+    wait_commit(4'b0101);
+    count_sweeps(sweeps);
+    wait_cycles(800);
+    check_sweeps(sweeps, 4'b0101, 4'b0101, "after BIST");
+    stop_triggers();
+    wait_idle();
+    zoom_readout();
+    check_zoom_beats(4'b0101, "BIST");
+  endtask
+
+  task automatic run_zoom_off_control();
+    int sweeps [CHANNELS][2];
+
+    stop_triggers();
+    power_up();
+    set_waves(WAVE_NOISE, 100.0, 0.0, 128, 0);
+    configure(4'hF, make_settings(32'h0002_0000, 32'h0002_C000, 3, 21, 16'h0100, 32));
+
+    // bits above 1 are ignored
+    write_control(4'b0001, 32'hFFFF_FFFF);
+    write_control(4'b0010, 32'h0000_0002);
+    write_control(4'b0100, 32'hFFFF_FFFD);
+    write_control(4'b1000, 32'h0000_0003);
+    send(commit_packet(4'hF));
+    wait_commit(4'hF);
+    count_sweeps(sweeps);
+    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 704, ch);
+    wait_cycles(1000);
+    stop_triggers();
+    wait_idle();
+    check_sweeps(sweeps, 4'b1101, 4'b0100, "after CONTROL writes with high bits");
+    zoom_readout();
+    check_zoom_beats(4'b0100, "CONTROL writes with high bits");
+  endtask
+
   task automatic bad_clear(int kind);
     packet item;
     logic [31:0] word;
@@ -1283,6 +1555,10 @@
       "pipeline": run_pipeline();
       "random": run_random();
       "status_clear": run_status_clear();
+      "zoom_off_sustained": run_zoom_off_sustained();
+      "zoom_off_commit": run_zoom_off_commit();
+      "zoom_off_reset": run_zoom_off_reset();
+      "zoom_off_control": run_zoom_off_control();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
diff -ru a/tb/rast_tb_pkg.sv b/tb/rast_tb_pkg.sv
--- a/tb/rast_tb_pkg.sv
+++ b/tb/rast_tb_pkg.sv
@@ -108,7 +108,7 @@
 
   function automatic packet settings_packet(int mask, settings_t settings);
     logic [31:0] data [$];
-    data.push_back({31'd0, settings.enable});
+    data.push_back({30'd0, settings.zoom_off, settings.enable});
     data.push_back(settings.main_ratio);
     data.push_back(settings.zoom_ratio);
     data.push_back({16'd0, settings.main_delay});
