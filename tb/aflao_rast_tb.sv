module aflao_rast_tb;
  import rast_model_pkg::*;
  import sram_fault_pkg::*;
  import rast_tb_pkg::*;

  // design ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] acq_data [CHANNELS];
  logic        acq_trig [CHANNELS];
  logic [1:0]  acq_trig_pos [CHANNELS];
  logic [31:0] cmd_data = 32'd0;
  logic        cmd_valid = 1'b0;
  logic        cmd_last = 1'b0;
  wire         cmd_ready;
  wire  [63:0] ro_data;
  wire         ro_valid;
  wire         ro_last;
  logic        ro_ready = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        mbist_mode = 1'b0;
  logic        mbist_start = 1'b0;
  wire         mbist_done;
  wire  [3:0]  mbist_fail;
  wire  [7:0]  mbist_macro;
  wire  [3:0]  stat_overflow;
  wire         stat_cmd_error;

  aflao_rast dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .acq0_data      (acq_data[0]),
    .acq0_trig      (acq_trig[0]),
    .acq0_trig_pos  (acq_trig_pos[0]),
    .acq1_data      (acq_data[1]),
    .acq1_trig      (acq_trig[1]),
    .acq1_trig_pos  (acq_trig_pos[1]),
    .acq2_data      (acq_data[2]),
    .acq2_trig      (acq_trig[2]),
    .acq2_trig_pos  (acq_trig_pos[2]),
    .acq3_data      (acq_data[3]),
    .acq3_trig      (acq_trig[3]),
    .acq3_trig_pos  (acq_trig_pos[3]),
    .cmd_data       (cmd_data),
    .cmd_valid      (cmd_valid),
    .cmd_last       (cmd_last),
    .cmd_ready      (cmd_ready),
    .ro_data        (ro_data),
    .ro_valid       (ro_valid),
    .ro_ready       (ro_ready),
    .ro_last        (ro_last),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        ('0),
    .scan_out       (),
    .mbist_mode     (mbist_mode),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .mbist_macro    (mbist_macro),
    .stat_overflow  (stat_overflow),
    .stat_cmd_error (stat_cmd_error)
  );

  // bench state
  real          period_ns = 10.0;
  string        test_name = "workload";
  int           seed = 1;
  longint       watchdog_cycles = 200000;
  longint       cycle = 0;
  int           failures = 0;
  rast_model    model;
  random_source rng;
  event         sampled;
  string        figure_names [$];
  string        figure_values [$];

  waveform      wave [CHANNELS];
  bit           triggers_on [CHANNELS];
  longint       next_trigger [CHANNELS];
  int           trigger_spacing [CHANNELS];
  longint       manual_trigger [CHANNELS][$];
  int           suppressed [CHANNELS];
  int           offered [CHANNELS];
  bit           offer_block [CHANNELS];

  packet        command_queue [$];
  packet        current;
  int           current_word = 0;
  bit           command_taken = 0;
  int           command_gap = 0;
  logic [31:0]  received [$];

  int           ready_percent = 100;
  bit           long_stalls = 0;
  int           stall = 0;
  bit           last_valid = 0;
  bit           last_ready = 0;
  logic [63:0]  last_data = '0;
  bit           last_last = 0;
  bit           late_reported = 0;

  bit           in_reset = 1;
  bit           reset_acted = 0;
  bit           held_bist = 0;
  longint       release_cycle = 0;
  longint       ready_rise = -1;
  longint       bist_start_cycle = -1;
  longint       bist_done_cycle = -1;
  longint       clear_end = -1;
  bit           status_reported [8];
  int           zoom_beats_drawn [CHANNELS];

  function automatic void fail(string text);
    failures++;
    if (failures <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void fail_once(int index, string text);
    if (!status_reported[index]) fail(text);
    status_reported[index] = 1;
  endfunction

  function automatic void figure(string name, string value);
    figure_names.push_back(name);
    figure_values.push_back(value);
  endfunction

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0 * 1ns) clk = ~clk;
  end

  // drivers, one cycle ahead of the edge that samples them
  always @(negedge clk) begin
    drive_command();
    drive_acquisition();
    drive_ready();
  end

  task automatic drive_command();
    if (command_taken) begin
      command_taken = 0;
      cmd_valid = 1'b0;
      current_word++;
      if (current != null && current_word >= current.words.size()) current = null;
    end
    if (current == null && command_queue.size() > 0) begin
      current = command_queue.pop_front();
      current_word = 0;
    end
    foreach (offer_block[ch]) offer_block[ch] = 0;
    if (current == null) begin
      cmd_valid = 1'b0;
      return;
    end
    if (!cmd_valid) begin
      bit final_word = current_word == current.words.size() - 1;
      if (command_gap > 0 && rng.chance(command_gap)) return;
      if (final_word && current.opcode == OP_READOUT && current.check_safe && !model.readout_safe(cycle + 1, 8))
        return;
      cmd_valid = 1'b1;
      cmd_data = current.words[current_word];
      cmd_last = final_word;
    end
    if (cmd_last && (current.opcode == OP_COMMIT || current.opcode == OP_READOUT))
      foreach (offer_block[ch]) offer_block[ch] = current.mask[ch];
  endtask

  task automatic drive_acquisition();
    longint next = cycle + 1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      logic [31:0] word;
      bit          trig = 0;
      int          position = 0;
      for (int i = 0; i < 4; i++)
        word[8*i +: 8] = wave[ch].sample(4 * next + i);
      if (triggers_on[ch]) begin
        while (next_trigger[ch] < 4 * next) next_trigger[ch] += trigger_spacing[ch];
        if (next_trigger[ch] < 4 * next + 4) begin
          trig = 1;
          position = int'(next_trigger[ch] - 4 * next);
          next_trigger[ch] += trigger_spacing[ch];
        end
      end
      while (manual_trigger[ch].size() > 0 && manual_trigger[ch][0] < 4 * next) begin
        fail($sformatf("channel %0d trigger at %0d was not driven", ch, manual_trigger[ch][0]));
        void'(manual_trigger[ch].pop_front());
      end
      if (!trig && manual_trigger[ch].size() > 0 && manual_trigger[ch][0] < 4 * next + 4) begin
        trig = 1;
        position = int'(manual_trigger[ch].pop_front() - 4 * next);
      end
      if (trig && rst_n && !model.bist && (offer_block[ch] || !model.trigger_safe(ch, next, 4 * next + position))) begin
        trig = 0;
        suppressed[ch]++;
      end
      if (trig) offered[ch]++;
      acq_data[ch] = word;
      acq_trig[ch] = trig;
      acq_trig_pos[ch] = position[1:0];
    end
  endtask

  task automatic drive_ready();
    if (stall > 0) begin
      stall--;
      ro_ready = 1'b0;
    end
    else if (ready_percent >= 100)
      ro_ready = 1'b1;
    else begin
      ro_ready = rng.chance(ready_percent);
      if (long_stalls && rng.chance(1)) stall = rng.range(20, 200);
    end
  endtask

  // monitor and model, at every edge
  always @(posedge clk) begin
    cycle++;
    monitor();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
      finish();
    end
    ->sampled;
  end

  function automatic void monitor();
    if (!rst_n) begin
      if (!in_reset) model.reset(mbist_mode);
      in_reset = 1;
      held_bist = mbist_mode;
      command_taken = 0;
      received.delete();

      // held low from power-up, the reset has no falling edge and acts only at the first clock
      // edge, so the outputs are judged from the second one on
      if (!reset_acted) begin
        reset_acted = 1;
        return;
      end
      if (cmd_ready) fail("cmd_ready high in reset");
      if (ro_valid) fail("ro_valid high in reset");
      if (mbist_done || mbist_fail != 0 || mbist_macro != 0) fail("BIST outputs high in reset");
      if (stat_cmd_error || stat_overflow != 0) fail("status high in reset");
      return;
    end
    if (in_reset) begin
      in_reset = 0;
      release_cycle = cycle;
      ready_rise = -1;
      bist_start_cycle = -1;
      bist_done_cycle = -1;
      clear_end = -1;
      late_reported = 0;
      last_valid = 0;
      foreach (status_reported[i]) status_reported[i] = 0;
      model.reset(held_bist);
    end

    // command link
    if (cmd_ready) begin
      if (held_bist) fail_once(0, "cmd_ready high in BIST mode");
      if (ready_rise < 0) begin
        ready_rise = cycle;
        if (cycle - release_cycle < CLEAR_CYCLES)
          fail($sformatf("cmd_ready high %0d cycles after reset, before the clear can end", cycle - release_cycle));
      end
    end
    else if (!held_bist && ready_rise < 0 && cycle - release_cycle > CLEAR_WINDOW)
      fail_once(1, "cmd_ready still low 1,100 cycles after reset");
    if (cmd_valid && cmd_ready) begin
      received.push_back(cmd_data);
      command_taken = 1;
      if (cmd_last) begin
        if (model.command(cycle, received) && received[0][31:28] == OP_CLEAR) clear_end = cycle;
        received.delete();
      end
    end

    // a CLEAR drops cmd_ready for one cycle only, as a READOUT does
    if (cycle == clear_end + 1 && cmd_ready) fail("cmd_ready high in the cycle after a CLEAR");
    if (cycle == clear_end + 2 && !cmd_ready) fail("cmd_ready low two cycles after a CLEAR");

    // readout link
    if (last_valid && !last_ready) begin
      if (!ro_valid) fail("ro_valid fell before its beat transferred");
      else if (ro_data != last_data || ro_last != last_last) fail("ro_data or ro_last changed while stalled");
    end
    if (ro_valid && !model.readout_running)
      fail_once(2, "ro_valid with no readout requested");
    if (model.readout_running && model.beats_sent == 0 && !ro_valid && cycle > model.first_beat_deadline &&
        !late_reported) begin
      late_reported = 1;
      fail($sformatf("first beat not offered by cycle %0d", model.first_beat_deadline));
    end
    if (ro_valid && ro_ready && model.readout_running) begin
      if (model.beats_sent % 2 == 1 && ro_data != '0) zoom_beats_drawn[model.beats_sent / CHANNEL_BEATS]++;
      model.beat(cycle, ro_data, ro_last);
    end
    last_valid = ro_valid;
    last_ready = ro_ready;
    last_data = ro_data;
    last_last = ro_last;

    // acquisition
    for (int ch = 0; ch < CHANNELS; ch++)
      model.step(ch, cycle, acq_data[ch], acq_trig[ch], int'(acq_trig_pos[ch]));

    // status
    if (stat_overflow != 0) fail_once(3, $sformatf("stat_overflow %b", stat_overflow));
    if (stat_cmd_error && !model.cmd_error_shown(cycle))
      fail_once(4, "stat_cmd_error high where the model has it low");
    if (!stat_cmd_error && model.cmd_error_shown(cycle))
      fail_once(5, "stat_cmd_error low where the model has it high");
    if (!held_bist && mbist_done) fail_once(6, "mbist_done high in functional mode");
    if (!mbist_done && (mbist_fail != 0 || mbist_macro != 0)) fail_once(6, "mbist_fail or mbist_macro set before mbist_done");
    if (held_bist) begin
      if (mbist_start && bist_start_cycle < 0) bist_start_cycle = cycle;
      if (mbist_done && bist_done_cycle < 0) bist_done_cycle = cycle;
      if (bist_done_cycle >= 0 && !mbist_done) fail_once(7, "mbist_done fell before reset");
    end
  endfunction

  // sequencing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic apply_reset(bit bist);
    @(sampled);
    #(period_ns * 0.3 * 1ns);
    mbist_mode = bist;
    #(period_ns * 0.1 * 1ns);
    rst_n = 1'b0;
    command_queue.delete();
    current = null;
    cmd_valid = 1'b0;
    wait_cycles(4);
  endtask

  task automatic release_reset();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint limit = cycle + CLEAR_WINDOW + 50;
    while (!cmd_ready && cycle < limit) @(sampled);
    if (!cmd_ready) fail("cmd_ready never rose after reset");
  endtask

  task automatic power_up();
    apply_reset(0);
    release_reset();
    wait_ready();
  endtask

  task automatic send(packet item);
    command_queue.push_back(item);
  endtask

  task automatic wait_sent(int limit = 4000);
    longint stop = cycle + limit;
    while ((command_queue.size() > 0 || current != null) && cycle < stop) @(sampled);
    if (command_queue.size() > 0 || current != null) fail("command packets not taken");
    wait_cycles(2);
  endtask

  task automatic wait_commit(int mask);
    longint stop = cycle + 6000;
    wait_sent();
    while (!model.commit_done(mask) && cycle < stop) @(sampled);
    if (!model.commit_done(mask)) fail("commit did not take");
  endtask

  task automatic configure(int mask, settings_t settings);
    send(settings_packet(mask, settings));
    send(commit_packet(mask));
    wait_commit(mask);
  endtask

  task automatic wait_idle(int limit = 20000);
    longint stop = cycle + limit;
    while (!model.idle(cycle) && cycle < stop) @(sampled);
    if (!model.idle(cycle)) fail("channels did not go idle");
    wait_cycles(80);
  endtask

  task automatic request_readout();
    send(readout_packet());
  endtask

  task automatic wait_readouts(int count, int limit = 60000);
    longint stop = cycle + limit;
    while (model.readouts_done < count && cycle < stop) @(sampled);
    if (model.readouts_done < count) fail($sformatf("readout %0d did not complete", count));
  endtask

  task automatic readout();
    int target = model.readouts_done + 1;
    request_readout();
    wait_readouts(target);
  endtask

  task automatic start_triggers(int ch, int spacing, int trig_pos);
    next_trigger[ch] = 4 * (cycle + 4) + trig_pos;
    trigger_spacing[ch] = spacing;
    triggers_on[ch] = 1;
  endtask

  task automatic stop_triggers();
    foreach (triggers_on[ch]) triggers_on[ch] = 0;
  endtask

  task automatic set_waves(int kind, real period, real amplitude, int level, int noise);
    for (int ch = 0; ch < CHANNELS; ch++)
      wave[ch] = new(kind, period + 37.3 * ch, amplitude, level, noise, 11 * ch + seed);
  endtask

  // runs
  task automatic run_workload();
    int sweeps;
    real rate;
    power_up();
    set_waves(WAVE_SINE, 733.7, 110.0, 128, 12);
    configure(4'hF, make_settings(32'h0002_0000, 32'h0002_0000, 0, 100, 16'h0100, 32));
    model.figure = 1;
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
    wait_cycles(1500);
    readout();
    wait_cycles(1500);
    stop_triggers();
    wait_idle();
    readout();

    rate = model.columns_per_cycle(sweeps);
    figure("plane_columns_per_cycle", $sformatf("%.3f", rate));
    figure("dropped_samples", $sformatf("%0d", model.missing()));
    if (model.readout_cycles.size() > 0)
      figure("readout_cycles", $sformatf("%0d", model.readout_cycles[0]));
    if (sweeps < 100) fail($sformatf("only %0d sweeps verified", sweeps));
    if (rate < 2.0) fail($sformatf("plane_columns_per_cycle %.3f below 2.0", rate));
    if (model.missing() != 0) fail("samples dropped");
    if (model.readout_cycles.size() == 0 || model.readout_cycles[0] > BEATS)
      fail("readout longer than 8,192 cycles");
  endtask

  task automatic run_bist(bit faulty);
    packet item = readout_packet();
    if (faulty) begin
      add_stuck_bit(2, 3, 12'h155, 13, 1'b1);
      add_stuck_bit(2, 1, 12'h2AA, 0, 1'b0);
      add_stuck_bit(1, 2, 12'h000, 31, 1'b1);
      add_coupling(0, 2, 12'h100, 12'h101, 7);
      // aggressor above its victim, so only the descending elements find it
      add_coupling(3, 1, 12'h201, 12'h200, 20);
    end
    set_waves(WAVE_SINE, 501.3, 100.0, 128, 8);
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
    apply_reset(1);
    item.check_safe = 0;
    send(item);
    @(negedge clk);
    rst_n = 1'b1;
    mbist_start = 1'b1;
    begin
      longint stop = cycle + 13000;
      while (!mbist_done && cycle < stop) @(sampled);
    end
    wait_cycles(4);
    @(negedge clk);
    mbist_start = 1'b0;
    if (bist_done_cycle < 0)
      fail("mbist_done never rose");
    else
      figure("mbist_cycles", $sformatf("%0d", bist_done_cycle - bist_start_cycle));
    if (bist_done_cycle - bist_start_cycle > BIST_LIMIT) fail("BIST longer than 11,000 cycles");

    // mode pin changes outside reset must not leave BIST
    @(negedge clk);
    mbist_mode = 1'b0;
    wait_cycles(300);
    if (bist_done_cycle >= 0 && !mbist_done) fail("mbist_done fell after mbist_mode changed outside reset");

    if (!faulty) begin
      if (mbist_fail != 4'b0000 || mbist_macro != 8'h00)
        fail($sformatf("fault-free BIST reports mbist_fail %b mbist_macro %h", mbist_fail, mbist_macro));
    end
    else begin
      if (!placement_complete()) begin
        fail($sformatf("the SRAM model did not find 16 distinct macros (%0d seen, %0d unplaced)", macros, unplaced));
        foreach (macro_path[i]) $display("  macro %s", macro_path[i]);
      end
      if (mbist_fail != 4'b1111 || mbist_macro != 8'b01_01_10_10)
        fail($sformatf("mbist_fail %b mbist_macro %b, expected 1111 and 01_01_10_10", mbist_fail, mbist_macro));
    end
    stop_triggers();
  endtask

  task automatic run_reset();
    settings_t first = make_settings(32'h0002_0000, 32'h0002_8000, 0, 60, 16'h0100, 32);
    settings_t second = make_settings(32'h0003_0000, 32'h0002_0000, 20, 0, 16'h00C0, 24);
    packet item;
    logic [31:0] data [$];
    longint stop;

    // triggers from power-up on, ignored until drawing is enabled and committed
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
    power_up();
    set_waves(WAVE_SINE, 611.1, 100.0, 128, 10);
    wait_cycles(300);

    // drawing, a readout and a packet in flight
    configure(4'hF, first);
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 640, ch);
    wait_cycles(700);
    request_readout();
    stop = cycle + 3000;
    while (model.beats_sent < 300 && cycle < stop) @(sampled);
    command_gap = 70;
    for (int i = 0; i < 7; i++) data.push_back(32'h0000_0000);
    send(write_packet(4'hF, 0, data));
    stop = cycle + 200;
    while (received.size() < 2 && cycle < stop) @(sampled);
    if (received.size() < 2) fail("packet not in flight at reset");
    apply_reset(0);
    command_gap = 0;

    // every port used in the first cycle after reset
    send(settings_packet(4'hF, second));
    send(commit_packet(4'hF));
    ready_percent = 100;
    for (int ch = 0; ch < CHANNELS; ch++) manual_trigger[ch].push_back(4 * (cycle + 1));
    @(negedge clk);
    rst_n = 1'b1;
    mbist_start = 1'b1;
    @(negedge clk);
    mbist_start = 1'b0;
    wait_ready();
    wait_commit(4'hF);

    // mode pins toggled outside reset change nothing
    wait_cycles(300);
    @(negedge clk);
    mbist_mode = 1'b1;
    wait_cycles(5);
    @(negedge clk);
    mbist_start = 1'b1;
    wait_cycles(5);
    @(negedge clk);
    mbist_start = 1'b0;
    wait_cycles(200);
    @(negedge clk);
    mbist_mode = 1'b0;
    wait_cycles(500);
    stop_triggers();
    wait_idle();
    readout();

    // reset into BIST, then out of BIST in mid-run
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, 3 - ch);
    apply_reset(1);
    @(negedge clk);
    rst_n = 1'b1;
    mbist_start = 1'b1;
    wait_cycles(3000);
    if (mbist_done) fail("BIST ended too early to be interrupted");
    apply_reset(0);
    @(negedge clk);
    mbist_start = 1'b0;
    release_reset();
    wait_ready();
    configure(4'hF, first);
    wait_cycles(1200);
    stop_triggers();
    wait_idle();
    readout();
    if (model.readouts_done != 1) fail("readout count after the BIST reset");

    // scan capture: test_mode bypasses the reset synchronizers, so the block leaves reset with rst_n itself
    apply_reset(0);
    test_mode = 1'b1;
    release_reset();
    wait_ready();
    apply_reset(0);
    test_mode = 1'b0;
    release_reset();
    wait_ready();

    // reset into BIST while the banks are busy, at four phases of the bank cycle
    for (int phase = 0; phase < 4; phase++) begin
      configure(4'hF, make_settings(32'h0002_0000, 32'h0002_0000, 0, 2, 16'h0100, 32));
      for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
      wait_cycles(300 + phase);
      apply_reset(1);
      stop_triggers();
      release_reset();
      wait_cycles(40);
      apply_reset(0);
      release_reset();
      wait_ready();
    end
  endtask

  task automatic bad_packet(int kind);
    packet item;
    case (kind)
      0: begin
        item = make_packet(OP_WRITE, 4'hF, 4, 3);
        item.add(32'd0);
        item.add(32'd0);
      end
      1: begin
        item = make_packet(OP_WRITE, 4'hF, 5, 1);
        item.add(32'd0);
        item.add(32'd0);
        item.add(32'd0);
      end
      2: item = make_packet(0, 4'hF, 0, 0);
      3: begin
        item = make_packet(4'hF, 4'hF, 5, 1);
        item.add(32'd0);
      end
      4: begin
        item = make_packet(OP_WRITE, 4'hF, 1, 1);
        item.add(32'h0001_FFFF);
      end
      5: begin
        item = make_packet(OP_WRITE, 4'hF, 1, 2);
        item.add(32'h0002_0000);
        item.add(32'h0100_0000);
      end
      6: item = make_packet(OP_WRITE, 4'hF, 0, 0);
      7: begin
        item = make_packet(OP_WRITE, 4'hF, 5, 3);
        item.add(32'd0);
        item.add(32'd0);
        item.add(32'd0);
      end
      8: begin
        item = make_packet(OP_WRITE, 0, 5, 1);
        item.add(32'd0);
      end
      9: item = make_packet(OP_COMMIT, 0, 0, 0);
      10: begin
        item = make_packet(OP_COMMIT, 4'hF, 0, 0);
        item.add(32'd0);
      end
      default: begin
        item = make_packet(OP_READOUT, 0, 0, 0);
        item.add(32'd0);
      end
    endcase
    send(item);
  endtask

  task automatic run_commands();
    settings_t base = make_settings(32'h0002_0000, 32'h0002_4000, 10, 40, 16'h0100, 32);
    logic [31:0] data [$];
    int target;

    // each refused packet alone sets the error flag
    for (int kind = 0; kind < 12; kind++) begin
      power_up();
      if (stat_cmd_error) fail("stat_cmd_error set after reset");
      bad_packet(kind);
      wait_sent();
      wait_cycles(70);
      if (!stat_cmd_error) fail($sformatf("refused packet kind %0d did not set stat_cmd_error", kind));
    end

    // good packets of every form leave the flag clear
    power_up();
    set_waves(WAVE_SINE, 455.5, 100.0, 128, 10);
    data = '{32'h0002_0000, 32'h00FF_FFFF};
    send(write_packet(4'b0011, 1, data));
    data = '{32'h0002_0000, 32'h00FF_FFFF};
    send(write_packet(4'b1100, 1, data));
    send(settings_packet(4'hF, base));
    data = '{32'hABCD_0010, 32'h1234_0030};
    send(write_packet(4'b0101, 3, data));
    data = '{32'h0000_0001};
    send(write_packet(4'b1000, 0, data));
    data = '{32'hFFFF_0120, 32'h0000_FFFE};
    send(write_packet(4'b0010, 5, data));
    command_gap = 40;
    send(commit_packet(4'hF));
    wait_commit(4'hF);
    command_gap = 0;
    wait_cycles(100);
    if (stat_cmd_error) fail("good packets set stat_cmd_error");

    // refused packets carry harmful values and must change nothing
    for (int kind = 0; kind < 12; kind++) begin
      bad_packet(kind);
      data = '{32'h0000_0100 + kind};
      send(write_packet(4'b0001 << (kind % 4), 5, data));
    end
    send(commit_packet(4'hF));
    wait_commit(4'hF);
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 600, ch);
    wait_cycles(1000);
    stop_triggers();
    wait_idle();

    // two more requests during a readout merge into one
    target = model.readouts_done + 2;
    request_readout();
    wait_sent();
    wait_cycles(500);
    begin
      packet item = readout_packet();
      item.check_safe = 0;
      send(item);
      item = readout_packet();
      item.check_safe = 0;
      send(item);
    end
    data = '{32'h0000_0200, 32'h0000_0010};
    send(write_packet(4'b1000, 5, data));
    send(commit_packet(4'b1000));
    wait_readouts(target);
    wait_cycles(300);
    if (model.readouts_done != target) fail("pending readouts did not merge into one");

    // the commit made during the readout took hold
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 600, 3 - ch);
    wait_cycles(600);
    stop_triggers();
    wait_idle();
    readout();
  endtask

  task automatic run_settings();
    settings_t base = make_settings(32'h0002_0000, 32'h0002_0000, 0, 0, 16'h0100, 32);
    settings_t settings;
    logic [31:0] data [$];
    longint anchor;
    longint position;
    int zoom_sweeps;
    int target;

    power_up();
    set_waves(WAVE_SINE, 389.1, 110.0, 128, 6);
    configure(4'hF, base);

    // new gain and offset committed during every sweep of channels 0 and 2
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
    wait_cycles(300);
    for (int i = 0; i < 6; i++) begin
      int sweeps = model.channel[0].history[0].size();
      longint stop = cycle + 600;
      while (model.channel[0].history[0].size() == sweeps && cycle < stop) @(sampled);
      wait_cycles(40);
      data = '{32'h0000_0080 + 48 * i, 32'h0000_0010 + 5 * i};
      send(write_packet(4'b0101, 5, data));
      send(commit_packet(4'b0101));
    end
    wait_sent();

    // a trigger between two packets of one change
    begin
      int sweeps = model.channel[1].history[0].size();
      longint stop = cycle + 600;
      data = '{32'h0000_0140};
      send(write_packet(4'b0010, 5, data));
      wait_sent();
      while (model.channel[1].history[0].size() == sweeps && cycle < stop) @(sampled);
      if (model.channel[1].history[0].size() == sweeps) fail("no trigger between the packets");
      data = '{32'h0000_0018};
      send(write_packet(4'b0010, 6, data));
      send(commit_packet(4'b0010));
      wait_commit(4'b0010);
    end
    wait_cycles(600);
    stop_triggers();
    wait_idle();

    // a commit while zoom holds a far start
    configure(4'b1000, make_settings(32'h0002_0000, 32'h0002_0000, 0, 2000, 16'h0100, 32));
    anchor = 4 * (cycle + 10) + 1;
    zoom_sweeps = model.channel[3].history[1].size();
    manual_trigger[3].push_back(anchor);
    wait_cycles(40);
    data = '{32'h0000_012C};
    send(write_packet(4'b1000, 4, data));
    data = '{32'h0008_0000};
    send(write_packet(4'b1000, 2, data));
    data = '{32'h0000_0180};
    send(write_packet(4'b1000, 5, data));
    send(commit_packet(4'b1000));
    wait_sent();
    manual_trigger[3].push_back(anchor + 512);
    manual_trigger[3].push_back(anchor + 1024);
    wait_commit(4'b1000);
    position = 4 * (cycle + 20) + 2;
    manual_trigger[3].push_back(position);
    wait_cycles(40);
    if (model.channel[3].history[1].size() != zoom_sweeps + 2)
      fail($sformatf("zoom view took %0d sweeps around the commit, expected 2",
                     model.channel[3].history[1].size() - zoom_sweeps));
    wait_idle();

    // a commit while held, then writes that are not committed
    for (int ch = 0; ch < 3; ch++) start_triggers(ch, 512, ch);
    wait_cycles(200);
    target = model.readouts_done + 1;
    request_readout();
    wait_cycles(600);
    data = '{32'h0000_00A0, 32'h0000_0014};
    send(write_packet(4'b1000, 5, data));
    send(commit_packet(4'b1000));
    data = '{32'h0000_0300};
    send(write_packet(4'b1000, 5, data));
    wait_readouts(target);
    wait_cycles(100);
    manual_trigger[3].push_back(4 * (cycle + 10));
    manual_trigger[3].push_back(4 * (cycle + 10) + 1024);
    wait_cycles(500);
    stop_triggers();
    wait_idle();

    // a write while a commit waits for the drain stays in the shadow set
    configure(4'b0001, make_settings(32'h0004_0000, 32'h0004_0000, 0, 0, 16'h0100, 32));
    manual_trigger[0].push_back(4 * (cycle + 10));
    wait_cycles(60);
    data = '{32'h0000_00C0, 32'h0000_0018};
    send(write_packet(4'b0001, 5, data));
    send(commit_packet(4'b0001));
    wait_sent();
    if (model.commit_done(4'b0001)) fail("commit completed before the drain");
    data = '{32'h0000_0300, 32'h0000_0040};
    send(write_packet(4'b0001, 5, data));
    wait_commit(4'b0001);
    wait_cycles(20);
    manual_trigger[0].push_back(4 * (cycle + 10));
    manual_trigger[0].push_back(4 * (cycle + 10) + 1024);
    wait_cycles(600);
    wait_idle();
    readout();
  endtask

  task automatic run_arming();
    int delays [5][2] = '{'{0, 0}, '{37, 1024}, '{2047, 1500}, '{3000, 2600}, '{1024, 2047}};
    int sweeps;
    int queue_refusals = 0;
    real rate;

    power_up();
    set_waves(WAVE_SINE, 811.9, 105.0, 128, 9);
    for (int phase = 0; phase < 5; phase++) begin
      configure(4'hF, make_settings(32'h0002_0000, 32'h0002_0000, delays[phase][0], delays[phase][1], 16'h0100, 32));
      model.figure = delays[phase][0] < 2048 && delays[phase][1] < 2048;
      for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, (ch + phase) % 4);
      wait_cycles(1600);
      stop_triggers();
      wait_idle();
    end
    readout();

    for (int ch = 0; ch < CHANNELS; ch++)
      for (int view = 0; view < 2; view++)
        foreach (model.channel[ch].offers[view][i])
          if (model.channel[ch].offers[view][i].decision == REFUSE_QUEUE) queue_refusals++;
    rate = model.columns_per_cycle(sweeps);
    figure("plane_columns_per_cycle", $sformatf("%.3f", rate));
    if (sweeps < 200) fail($sformatf("only %0d sweeps verified", sweeps));
    if (rate < 2.0) fail($sformatf("plane_columns_per_cycle %.3f below 2.0", rate));
    if (queue_refusals == 0) fail("no trigger met a full start queue");
  endtask

  task automatic run_merge();
    power_up();

    // aligned windows on a flat trace, every pair on one word, counts saturate
    set_waves(WAVE_FLAT, 100.0, 0.0, 130, 1);
    configure(4'hF, make_settings(32'h0002_0000, 32'h0002_0000, 0, 0, 16'h0100, 32));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
    wait_cycles(20 * 128);
    stop_triggers();
    wait_idle();
    readout();

    // zoom 32 columns behind, same banks on other words
    set_waves(WAVE_SINE, 577.7, 100.0, 128, 6);
    configure(4'hF, make_settings(32'h0002_0000, 32'h0002_0000, 0, 64, 16'h0100, 32));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, 3 - ch);
    wait_cycles(10 * 128);
    stop_triggers();
    wait_idle();

    // fractional ratios
    configure(4'hF, make_settings(32'h0002_8000, 32'h0003_4CCD, 0, 50, 16'h0120, 30));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 1024, ch);
    wait_cycles(10 * 256);
    stop_triggers();
    wait_idle();

    configure(4'hF, make_settings(32'h0002_C000, 32'h0002_C000, 7, 7, 16'h0100, 32));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 704, (ch + 1) % 4);
    wait_cycles(10 * 176);
    stop_triggers();
    wait_idle();

    // three-sample columns from every start offset, on noise so that each sample counts
    set_waves(WAVE_NOISE, 100.0, 0.0, 128, 0);
    configure(4'hF, make_settings(32'h0003_0000, 32'h0003_0000, 1, 2, 16'h0100, 32));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 769, ch);
    wait_cycles(12 * 192);
    stop_triggers();
    wait_idle();
    readout();
  endtask

  task automatic run_backpressure();
    power_up();
    set_waves(WAVE_SINE, 688.8, 110.0, 128, 14);
    configure(4'b0011, make_settings(32'h0002_0000, 32'h0002_0000, 0, 30, 16'h0100, 32));
    configure(4'b0100, make_settings(32'h0002_8000, 32'h0002_0000, 5, 0, 16'h0100, 32));
    configure(4'b1000, make_settings(32'h0003_0000, 32'h0002_4000, 0, 11, 16'h0100, 32));
    start_triggers(0, 512, 0);
    start_triggers(1, 512, 1);
    start_triggers(2, 640, 2);
    start_triggers(3, 768, 3);
    wait_cycles(1000);
    ready_percent = 60;
    long_stalls = 1;
    readout();
    long_stalls = 0;
    wait_cycles(800);
    stop_triggers();
    wait_idle();
    ready_percent = 80;
    readout();
    ready_percent = 100;
  endtask

  task automatic run_slow_timebase();
    int target;
    power_up();
    set_waves(WAVE_SINE, 1900.3, 100.0, 128, 10);
    configure(4'hF, make_settings(32'h0040_0000, 32'h0002_0000, 0, 0, 16'h0100, 32));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
    wait_cycles(1500);
    readout();
    if (model.readout_cycles.size() > 0) begin
      figure("readout_cycles", $sformatf("%0d", model.readout_cycles[0]));
      if (model.readout_cycles[0] > BEATS) fail("readout longer than 8,192 cycles with a slow main view");
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model.channel[ch].accepted_in_readout[0] == 0)
        fail($sformatf("channel %0d slow main view took no trigger during the readout", ch));
    wait_cycles(500);
    stop_triggers();
    wait_idle();
    readout();
  endtask

  // channel 0 keeps drawing with both views at 16.0 (main delay 1, zoom delay 16, so that a main and a
  // zoom point reach one bank in consecutive cycles) while readouts start at each point of its 16-cycle
  // bank pattern, with ro_ready high: every readout still takes 8,192 cycles
  task automatic run_readout_drawing();
    longint origin;
    int first;
    power_up();
    set_waves(WAVE_SINE, 911.3, 100.0, 128, 10);
    configure(4'h1, make_settings(32'h0010_0000, 32'h0010_0000, 1, 16, 16'h0100, 32));
    start_triggers(0, 4096, 0);
    origin = cycle;
    wait_cycles(1500);
    first = model.readout_cycles.size();
    for (int phase = 0; phase < 16; phase++) begin
      wait_cycles(int'((phase - (cycle - origin) % 16 + 32) % 16));
      readout();
    end
    for (int i = first; i < model.readout_cycles.size(); i++)
      if (model.readout_cycles[i] > BEATS)
        fail($sformatf("readout %0d took %0d cycles with channel 0 drawing at 16.0", i - first, model.readout_cycles[i]));
    if (model.readout_cycles.size() - first != 16) fail("readouts with channel 0 drawing not all measured");
    stop_triggers();
    wait_idle();
    readout();
  endtask

  task automatic run_pipeline();
    power_up();
    set_waves(WAVE_FLAT, 100.0, 0.0, 100, 0);

    // same word in one bank 0 to 3 cycles apart
    for (int ch = 0; ch < CHANNELS; ch++)
      configure(1 << ch, make_settings(32'h0003_0000, 32'h0003_0000, 0, 4 * ch, 0, 10));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 768, 0);
    wait_cycles(5 * 192);
    stop_triggers();
    wait_idle();
    for (int ch = 0; ch < CHANNELS; ch++)
      configure(1 << ch, make_settings(32'h0002_0000, 32'h0002_0000, 0, 4 * ch, 0, 11));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, 1);
    wait_cycles(5 * 128);
    stop_triggers();
    wait_idle();

    // a slow view drawing on the words being read and cleared
    for (int ch = 0; ch < CHANNELS; ch++)
      configure(1 << ch, make_settings(32'h0010_0000, 32'h0002_0000, 0, 4 * ch, 0, 12));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 4096, 2);
    wait_cycles(300);
    readout();
    wait_cycles(1200);
    stop_triggers();
    wait_idle();
    readout();
  endtask

  task automatic random_settings(int ch);
    settings_t settings = reset_settings();
    settings.enable = rng.chance(90);
    settings.main_ratio = rng.chance(30) ? 32'h0002_0000 : 32'h0002_0000 + rng.range(0, 32'h000A_0000);
    settings.zoom_ratio = rng.chance(10) ? 32'h0010_0000 + rng.range(0, 32'h0008_0000)
                                         : 32'h0002_0000 + rng.range(0, 32'h0004_0000);
    settings.main_delay = rng.range(0, 2500);
    settings.zoom_delay = rng.range(0, 2500);
    settings.gain = rng.range(0, 16'h0300);
    settings.offset = rng.range(-10, 70);
    send(settings_packet(1 << ch, settings));
  endtask

  task automatic run_random();
    int kinds [CHANNELS];
    power_up();
    for (int epoch = 0; epoch < 4; epoch++) begin
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int kind = rng.range(0, 3);
        real period = 200.0 + rng.range(0, 2000);
        real amplitude = 40.0 + rng.range(0, 90);
        int level = rng.range(60, 190);
        int noise = rng.range(0, 20);
        int salt = rng.range(0, 1000);
        wave[ch] = new(kind, period, amplitude, level, noise, salt);
      end
      command_gap = rng.range(0, 50);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        random_settings(ch);
        if (rng.chance(30)) bad_packet(rng.range(0, 11));
      end
      send(commit_packet(4'hF));
      wait_commit(4'hF);
      for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, rng.range(256, 2000), rng.range(0, 3));
      wait_cycles(rng.range(800, 1500));
      begin
        int ch = rng.range(0, 3);
        logic [31:0] data [$];
        data = '{rng.range(0, 16'h0200), rng.range(0, 60)};
        send(write_packet(1 << ch, 5, data));
        send(commit_packet(1 << ch));
        wait_commit(1 << ch);
      end
      wait_cycles(rng.range(500, 1200));
      if (epoch % 2 == 1) begin
        ready_percent = rng.range(60, 100);
        readout();
        ready_percent = 100;
      end
    end
    stop_triggers();
    wait_idle();
    readout();
  endtask

  // zoom_off
  task automatic write_control(int mask, logic [31:0] value);
    logic [31:0] data [$];
    data = '{value};
    send(write_packet(mask, 0, data));
  endtask

  task automatic zoom_readout();
    foreach (zoom_beats_drawn[ch]) zoom_beats_drawn[ch] = 0;
    readout();
  endtask

  // a zoom plane with hits must show some in its beats, and one without must show none
  task automatic check_zoom_beats(int drawn, string after);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (drawn[ch] && zoom_beats_drawn[ch] == 0)
        fail($sformatf("channel %0d zoom beats all zero after %s", ch, after));
      if (!drawn[ch] && zoom_beats_drawn[ch] != 0)
        fail($sformatf("channel %0d zoom beats carry %0d nonzero words after %s", ch, zoom_beats_drawn[ch], after));
    end
  endtask

  task automatic count_sweeps(output int sweeps [CHANNELS][2]);
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int view = 0; view < 2; view++)
        sweeps[ch][view] = model.channel[ch].history[view].size();
  endtask

  // checks which views took sweeps since the count, one bit per channel
  task automatic check_sweeps(int sweeps [CHANNELS][2], int main_drawn, int zoom_drawn, string during);
    int now [CHANNELS][2];
    count_sweeps(now);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      if (main_drawn[ch] != (now[ch][0] > sweeps[ch][0]))
        fail($sformatf("channel %0d main view took %0d sweeps %s", ch, now[ch][0] - sweeps[ch][0], during));
      if (zoom_drawn[ch] != (now[ch][1] > sweeps[ch][1]))
        fail($sformatf("channel %0d zoom view took %0d sweeps %s", ch, now[ch][1] - sweeps[ch][1], during));
    end
  endtask

  task automatic run_zoom_off_sustained();
    settings_t settings = make_settings(32'h0002_0000, 32'h0002_0000, 0, 100, 16'h0100, 32);
    int sweeps [CHANNELS][2];
    int verified = 0;

    stop_triggers();
    power_up();
    set_waves(WAVE_SINE, 733.7, 110.0, 128, 12);
    configure(4'b1010, settings);
    settings.zoom_off = 1'b1;
    configure(4'b0101, settings);
    model.figure = 1;
    count_sweeps(sweeps);

    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
    wait_cycles(1200);
    zoom_readout();
    check_zoom_beats(4'b1010, "sustained drawing");
    wait_cycles(1200);
    stop_triggers();
    wait_idle();
    zoom_readout();
    check_zoom_beats(4'b1010, "a second readout");
    check_sweeps(sweeps, 4'b1111, 4'b1010, "in sustained drawing");

    for (int ch = 0; ch < CHANNELS; ch++) begin
      real rate = model.channel[ch].columns_per_cycle();
      verified += model.channel[ch].figure_sweeps;
      if (model.channel[ch].figure_sweeps < 10)
        fail($sformatf("channel %0d has only %0d sweeps verified", ch, model.channel[ch].figure_sweeps));
      if (rate < 2.0) fail($sformatf("channel %0d plane_columns_per_cycle %.3f below 2.0", ch, rate));
    end
    if (verified < 60) fail($sformatf("only %0d sweeps verified", verified));
    if (model.missing() != 0) fail("samples dropped");
    model.figure = 0;
  endtask

  task automatic run_zoom_off_commit();
    int sweeps [CHANNELS][2];
    int zoom_sweeps;
    int main_sweeps;
    int target;
    longint stop;

    stop_triggers();
    power_up();
    set_waves(WAVE_SINE, 557.3, 105.0, 128, 9);
    configure(4'hF, make_settings(32'h0002_0000, 32'h0002_4000, 0, 80, 16'h0100, 32));
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
    wait_cycles(300);

    // set in channels 1 and 2 while their zoom sweeps run
    zoom_sweeps = model.channel[1].history[1].size();
    stop = cycle + 600;
    while (model.channel[1].history[1].size() == zoom_sweeps && cycle < stop) @(sampled);
    wait_cycles(30);
    write_control(4'b0110, 32'h0000_0003);
    send(commit_packet(4'b0110));
    wait_commit(4'b0110);
    count_sweeps(sweeps);
    wait_cycles(600);
    check_sweeps(sweeps, 4'b1111, 4'b1001, "after zoom_off was set");

    // the first readout carries the zoom hits up to the switch, the second none
    zoom_readout();
    check_zoom_beats(4'b1111, "the commit that set zoom_off");
    wait_cycles(600);
    zoom_readout();
    check_zoom_beats(4'b1001, "a readout with zoom_off set");

    // cleared in mid-traffic
    write_control(4'b0110, 32'h0000_0001);
    send(commit_packet(4'b0110));
    wait_commit(4'b0110);
    count_sweeps(sweeps);
    wait_cycles(600);
    check_sweeps(sweeps, 4'b1111, 4'b1111, "after zoom_off was cleared");
    stop_triggers();
    wait_idle();
    zoom_readout();
    check_zoom_beats(4'b1111, "the commit that cleared zoom_off");

    // set in channel 0 while a readout holds it
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, 3 - ch);
    wait_cycles(200);
    target = model.readouts_done + 1;
    foreach (zoom_beats_drawn[ch]) zoom_beats_drawn[ch] = 0;
    request_readout();
    wait_cycles(600);
    if (!model.readout_running) fail("no readout running for the commit");
    write_control(4'b0001, 32'h0000_0003);
    send(commit_packet(4'b0001));
    wait_readouts(target);
    check_zoom_beats(4'b1111, "a commit during a readout");
    wait_commit(4'b0001);
    count_sweeps(sweeps);
    wait_cycles(600);
    check_sweeps(sweeps, 4'b1111, 4'b1110, "after a commit during a readout");
    stop_triggers();
    wait_idle();
    zoom_readout();
    check_zoom_beats(4'b1110, "a readout after the held commit");

    // set while a zoom start is queued far ahead, so the switch waits for that sweep
    configure(4'b1000, make_settings(32'h0002_0000, 32'h0002_0000, 0, 2000, 16'h0100, 32));
    main_sweeps = model.channel[3].history[0].size();
    zoom_sweeps = model.channel[3].history[1].size();
    manual_trigger[3].push_back(4 * (cycle + 10) + 1);
    wait_cycles(40);
    write_control(4'b1000, 32'h0000_0003);
    send(commit_packet(4'b1000));
    wait_sent();
    if (model.commit_done(4'b1000)) fail("zoom_off took before the queued zoom sweep");

    // a CONTROL write while the commit waits stays in the shadow set
    write_control(4'b1000, 32'h0000_0001);
    wait_commit(4'b1000);
    manual_trigger[3].push_back(4 * (cycle + 20) + 2);
    wait_cycles(40);
    if (model.channel[3].history[0].size() != main_sweeps + 2)
      fail($sformatf("main view took %0d sweeps around the commit, expected 2",
                     model.channel[3].history[0].size() - main_sweeps));
    if (model.channel[3].history[1].size() != zoom_sweeps + 1)
      fail($sformatf("zoom view took %0d sweeps around the commit, expected 1",
                     model.channel[3].history[1].size() - zoom_sweeps));

    // a zoom start taken in error lies 2,000 samples out, and the readout hold would cancel it unseen
    wait_cycles(700);
    wait_idle();
    zoom_readout();
    check_zoom_beats(4'b1000, "a queued zoom sweep");
  endtask

  task automatic run_zoom_off_reset();
    settings_t hidden = make_settings(32'h0002_0000, 32'h0002_8000, 0, 60, 16'h0100, 32);
    settings_t shown = make_settings(32'h0003_0000, 32'h0002_0000, 20, 0, 16'h00C0, 24);
    int sweeps [CHANNELS][2];
    logic [31:0] data [$];
    longint stop;

    stop_triggers();
    power_up();
    set_waves(WAVE_SINE, 611.1, 100.0, 128, 10);
    hidden.zoom_off = 1'b1;
    configure(4'hF, hidden);
    count_sweeps(sweeps);
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 640, ch);
    wait_cycles(700);
    check_sweeps(sweeps, 4'b1111, 4'b0000, "with zoom_off set");

    // reset during a readout, with a CONTROL write in flight
    request_readout();
    stop = cycle + 3000;
    while (model.beats_sent < 300 && cycle < stop) @(sampled);
    command_gap = 70;
    data = '{32'h0000_0003, 32'h0002_0000, 32'h0002_0000};
    send(write_packet(4'hF, 0, data));
    stop = cycle + 200;
    while (received.size() < 2 && cycle < stop) @(sampled);
    if (received.size() < 2) fail("packet not in flight at reset");
    apply_reset(0);
    command_gap = 0;

    // write and COMMIT from the first cycle after reset, zoom_off set again in channels 2 and 3
    send(settings_packet(4'hF, shown));
    write_control(4'b1100, 32'h0000_0003);
    send(commit_packet(4'hF));
    for (int ch = 0; ch < CHANNELS; ch++) manual_trigger[ch].push_back(4 * (cycle + 1));
    release_reset();
    wait_ready();
    wait_commit(4'hF);
    count_sweeps(sweeps);
    wait_cycles(800);
    check_sweeps(sweeps, 4'b1111, 4'b0011, "after reset");
    stop_triggers();
    wait_idle();
    zoom_readout();
    check_zoom_beats(4'b0011, "reset");

    // reset into BIST while drawing, then back with a write and COMMIT in the first cycle
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, 3 - ch);
    wait_cycles(400);
    apply_reset(1);
    @(negedge clk);
    rst_n = 1'b1;
    mbist_start = 1'b1;
    wait_cycles(600);
    apply_reset(0);
    @(negedge clk);
    mbist_start = 1'b0;
    send(settings_packet(4'b0101, shown));
    send(commit_packet(4'b0101));
    release_reset();
    wait_ready();
    wait_commit(4'b0101);
    count_sweeps(sweeps);
    wait_cycles(800);
    check_sweeps(sweeps, 4'b0101, 4'b0101, "after BIST");
    stop_triggers();
    wait_idle();
    zoom_readout();
    check_zoom_beats(4'b0101, "BIST");
  endtask

  task automatic run_zoom_off_control();
    int sweeps [CHANNELS][2];

    stop_triggers();
    power_up();
    set_waves(WAVE_NOISE, 100.0, 0.0, 128, 0);
    configure(4'hF, make_settings(32'h0002_0000, 32'h0002_C000, 3, 21, 16'h0100, 32));

    // bits above 1 are ignored
    write_control(4'b0001, 32'hFFFF_FFFF);
    write_control(4'b0010, 32'h0000_0002);
    write_control(4'b0100, 32'hFFFF_FFFD);
    write_control(4'b1000, 32'h0000_0003);
    send(commit_packet(4'hF));
    wait_commit(4'hF);
    count_sweeps(sweeps);
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 704, ch);
    wait_cycles(1000);
    stop_triggers();
    wait_idle();
    check_sweeps(sweeps, 4'b1101, 4'b0100, "after CONTROL writes with high bits");
    zoom_readout();
    check_zoom_beats(4'b0100, "CONTROL writes with high bits");
  endtask

  task automatic bad_clear(int kind);
    packet item;
    logic [31:0] word;
    case (kind)
      0: begin
        item = make_packet(OP_CLEAR, 0, 0, 1);
        item.add(32'd0);
      end
      1: item = make_packet(OP_CLEAR, 4'hF, 0, 1);
      2: begin
        item = clear_packet();
        item.add(32'd0);
      end
      3: begin
        // the extra words look like CLEAR headers, and must not be taken as such
        item = clear_packet(4'hF, 0);
        word = header(OP_CLEAR, 0, 0, 0);
        for (int i = 0; i < 17; i++) item.add(word);
      end
      default: item = make_packet(OP_CLEAR, 4'hF, 7, 255);
    endcase
    send(item);
  endtask

  task automatic check_error(bit value, string after);
    wait_sent();
    if (stat_cmd_error != value) fail($sformatf("stat_cmd_error %b after %s", stat_cmd_error, after));
  endtask

  task automatic run_status_clear();
    settings_t first = make_settings(32'h0002_0000, 32'h0002_8000, 0, 40, 16'h0100, 32);
    settings_t second = make_settings(32'h0003_0000, 32'h0002_0000, 12, 0, 16'h00C0, 20);
    packet item;
    int target;

    power_up();
    set_waves(WAVE_SINE, 523.9, 100.0, 128, 8);

    // every refused packet, then a CLEAR
    for (int kind = 0; kind < 12; kind++) begin
      bad_packet(kind);
      check_error(1, $sformatf("refused packet kind %0d", kind));
      send(clear_packet(kind, 8 * kind));
      check_error(0, $sformatf("a CLEAR behind refused packet kind %0d", kind));
    end

    // back to back, the last packet decides
    bad_packet(2);
    send(clear_packet());
    check_error(0, "a refused packet and a CLEAR");
    send(clear_packet());
    bad_packet(3);
    check_error(1, "a CLEAR and a refused packet");
    send(clear_packet(4'hF, 7));
    send(clear_packet());
    check_error(0, "two CLEARs");
    bad_packet(6);
    send(clear_packet());
    bad_packet(9);
    check_error(1, "refused, CLEAR, refused");
    send(clear_packet());
    bad_packet(11);
    send(clear_packet(4'b0101, 3));
    check_error(0, "CLEAR, refused, CLEAR");

    // header-only packets of the other opcodes
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode >= OP_WRITE && opcode <= OP_CLEAR) continue;
      send(make_packet(opcode, 4'hF, 0, 0));
      check_error(1, $sformatf("header-only opcode %0d", opcode));
      send(clear_packet());
      check_error(0, $sformatf("a CLEAR behind opcode %0d", opcode));
    end

    // malformed CLEARs are refused
    for (int kind = 0; kind < 5; kind++) begin
      bad_clear(kind);
      check_error(1, $sformatf("malformed CLEAR kind %0d", kind));
      send(clear_packet());
      check_error(0, $sformatf("a CLEAR behind malformed CLEAR kind %0d", kind));
    end

    // a CLEAR between WRITE and COMMIT neither writes nor commits
    configure(4'hF, first);
    bad_clear(2);
    send(settings_packet(4'hF, second));
    send(clear_packet(4'hF, 0));
    check_error(0, "a CLEAR behind a WRITE");
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 640, ch);
    wait_cycles(1200);
    stop_triggers();
    wait_idle();
    send(commit_packet(4'hF));
    wait_commit(4'hF);
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 768, 3 - ch);
    wait_cycles(1200);

    // CLEARs during a readout and with a readout pending
    target = model.readouts_done + 2;
    ready_percent = 80;
    request_readout();
    wait_sent();
    wait_cycles(400);
    if (!model.readout_running) fail("no readout running for the CLEAR");
    bad_packet(10);
    send(clear_packet());
    item = readout_packet();
    item.check_safe = 0;
    send(item);
    send(clear_packet(4'hF, 3));
    bad_packet(1);
    send(clear_packet());
    check_error(0, "CLEARs during a readout");
    if (!model.readout_pending) fail("no readout pending for the CLEAR");
    bad_packet(0);
    send(clear_packet());
    check_error(0, "a CLEAR with a readout pending");
    wait_readouts(target);
    ready_percent = 100;
    wait_cycles(300);
    if (model.readouts_done != target) fail($sformatf("%0d readouts, expected %0d", model.readouts_done, target));
    stop_triggers();
    wait_idle();

    // CLEAR offered in the first cycle after reset
    bad_packet(4);
    check_error(1, "refused packet kind 4");
    apply_reset(0);
    send(clear_packet());
    send(settings_packet(4'hF, first));
    send(commit_packet(4'hF));
    release_reset();
    wait_ready();
    wait_commit(4'hF);
    check_error(0, "a CLEAR in the first cycle after reset");
    bad_packet(5);
    send(clear_packet());
    check_error(0, "a refused packet and a CLEAR after reset");
    for (int ch = 0; ch < CHANNELS; ch++) start_triggers(ch, 512, ch);
    wait_cycles(1000);
    stop_triggers();
    wait_idle();
    readout();

    // BIST mode takes no CLEAR
    apply_reset(1);
    send(clear_packet());
    release_reset();
    wait_cycles(300);
    if (current == null) fail("CLEAR taken in BIST mode");
    if (stat_cmd_error) fail("stat_cmd_error high in BIST mode");
    power_up();
    bad_packet(7);
    send(clear_packet());
    check_error(0, "a refused packet and a CLEAR after BIST");
  endtask

  // check values of the interpolator table
  function automatic void check_coefficients();
    int four_taps [4][5] = '{'{1, -3, 252, 8, -1}, '{8, -14, 210, 70, -10}, '{16, -16, 144, 144, -16},
                             '{31, -1, 8, 252, -3}};
    int two_taps [4][3] = '{'{0, 256, 0}, '{8, 192, 64}, '{16, 128, 128}, '{31, 8, 248}};
    if (TAPS == 4) begin
      foreach (four_taps[i])
        for (int k = 0; k < 4; k++)
          if (coefficient(four_taps[i][0], k) != four_taps[i][k + 1])
            fail($sformatf("model coefficient h[%0d][%0d] is %0d, expected %0d", four_taps[i][0], k,
                           coefficient(four_taps[i][0], k), four_taps[i][k + 1]));
    end else if (TAPS == 2) begin
      foreach (two_taps[i])
        for (int k = 0; k < 2; k++)
          if (coefficient(two_taps[i][0], k) != two_taps[i][k + 1])
            fail($sformatf("model coefficient h[%0d][%0d] is %0d, expected %0d", two_taps[i][0], k,
                           coefficient(two_taps[i][0], k), two_taps[i][k + 1]));
    end else begin
      fail($sformatf("no check values for TAPS = %0d", TAPS));
    end
  endfunction

  // end of run
  task automatic finish();
    for (int i = 0; i < figure_names.size(); i++)
      $display("FIGURE %s %s", figure_names[i], figure_values[i]);
    if (error_count != 0) fail($sformatf("%0d model mismatches", error_count));
    if (window_count != 0) fail($sformatf("%0d stimulus events in free windows", window_count));
    if (conflicts != 0) fail($sformatf("%0d SRAM access rule violations", conflicts));
    $display("run %s: %0d cycles, triggers offered %0d %0d %0d %0d, suppressed %0d %0d %0d %0d", test_name, cycle,
             offered[0], offered[1], offered[2], offered[3],
             suppressed[0], suppressed[1], suppressed[2], suppressed[3]);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    model = new();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      wave[ch] = new(WAVE_FLAT, 100.0, 0.0, 128, 0, ch);
      triggers_on[ch] = 0;
      suppressed[ch] = 0;
      offered[ch] = 0;
      acq_data[ch] = '0;
      acq_trig[ch] = 1'b0;
      acq_trig_pos[ch] = 2'd0;
    end
    foreach (status_reported[i]) status_reported[i] = 0;
    check_coefficients();

    // a list such as +test=commands,status_clear runs in one simulation, each test from its own reset
    begin
      int start = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name.getc(i) == ",") begin
          run_test(test_name.substr(start, i - 1));
          start = i + 1;
        end
    end
    finish();
  end

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "bist": run_bist(0);
      "bist_fault": run_bist(1);
      "reset": run_reset();
      "commands": run_commands();
      "settings": run_settings();
      "arming": run_arming();
      "merge": run_merge();
      "backpressure": run_backpressure();
      "slow_timebase": run_slow_timebase();
      "readout_drawing": run_readout_drawing();
      "pipeline": run_pipeline();
      "random": run_random();
      "status_clear": run_status_clear();
      "zoom_off_sustained": run_zoom_off_sustained();
      "zoom_off_commit": run_zoom_off_commit();
      "zoom_off_reset": run_zoom_off_reset();
      "zoom_off_control": run_zoom_off_control();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
