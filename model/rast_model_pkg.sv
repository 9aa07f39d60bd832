package rast_model_pkg;

  // sizes and bounds
  localparam int TAPS = 2;
  localparam int CHANNELS = 4;
  localparam int COLUMNS = 256;
  localparam int ROWS = 64;
  localparam int QUEUE_DEPTH = 4;
  localparam int BEATS = 8192;
  localparam int CHANNEL_BEATS = 2048;
  localparam int COMMAND_WINDOW = 24;
  localparam int HOLD_WINDOW = 24;
  localparam int COMMIT_WINDOW = 64;
  localparam int FIRST_BEAT_WINDOW = 64;
  localparam int CLEAR_WINDOW = 1100;
  localparam int CLEAR_CYCLES = 1024;
  localparam int BIST_LIMIT = 11000;
  localparam int HISTORY = 4096;

  // a slow view hit this close to a readout start may land on either side of its read-and-clear
  localparam int SLOW_LEAD = 64;

  // the last channel beats before a hold drop are treated as its free window
  localparam int HOLD_END_GUARD = 32;

  // a queued start is taken behind the trigger decision, so its hold window opens this early
  localparam int START_LEAD = 8;

  localparam logic [31:0] SLOW_RATIO = 32'h0010_0000;
  localparam logic [31:0] RATIO_MIN = 32'h0002_0000;
  localparam logic [31:0] RATIO_MAX = 32'h00FF_FFFF;

  localparam int OP_WRITE = 1;
  localparam int OP_COMMIT = 2;
  localparam int OP_READOUT = 3;
  localparam int OP_CLEAR = 4;

  // stat_cmd_error changes at the edge after a packet ends, so the bench sees it one edge later
  localparam int CMD_ERROR_LATENCY = 2;

  typedef struct packed {
    logic        enable;
    logic        zoom_off;
    logic [31:0] main_ratio;
    logic [31:0] zoom_ratio;
    logic [15:0] main_delay;
    logic [15:0] zoom_delay;
    logic [15:0] gain;
    logic [15:0] offset;
  } settings_t;

  typedef enum int {
    ACCEPT,
    REFUSE_DISABLED,
    REFUSE_ZOOM_OFF,
    REFUSE_COMMIT,
    REFUSE_HOLD,
    REFUSE_QUEUE,
    REFUSE_OVERLAP,
    UNDECIDED
  } decision_t;

  typedef struct {
    longint    position;
    decision_t decision;
  } offer_t;

  typedef struct {
    int     plane;
    int     row;
    int     column;
    longint cycle;
  } hit_t;

  // reporting
  int error_count = 0;
  int window_count = 0;

  function automatic void model_error(string text);
    error_count++;
    if (error_count <= 30)
      $display("ERROR model: %s", text);
  endfunction

  // stimulus that falls in a free window is a bench fault, not a design fault
  function automatic void window_error(string text);
    window_count++;
    if (window_count <= 30)
      $display("ERROR stimulus in a free window: %s", text);
  endfunction

  // register map
  function automatic settings_t reset_settings();
    settings_t settings;
    settings.enable = 1'b0;
    settings.zoom_off = 1'b0;
    settings.main_ratio = 32'h0002_0000;
    settings.zoom_ratio = 32'h0002_0000;
    settings.main_delay = 16'd0;
    settings.zoom_delay = 16'd0;
    settings.gain = 16'h0100;
    settings.offset = 16'd32;
    return settings;
  endfunction

  function automatic settings_t write_register(settings_t settings, int address, logic [31:0] data);
    case (address)
      0: begin
        settings.enable = data[0];
        settings.zoom_off = data[1];
      end
      1: settings.main_ratio = data;
      2: settings.zoom_ratio = data;
      3: settings.main_delay = data[15:0];
      4: settings.zoom_delay = data[15:0];
      5: settings.gain = data[15:0];
      6: settings.offset = data[15:0];
      default: ;
    endcase
    return settings;
  endfunction

  function automatic logic [31:0] header(int opcode, int mask, int address, int count);
    return {opcode[3:0], mask[3:0], address[7:0], count[7:0], 8'h00};
  endfunction

  // interpolator coefficients
  function automatic longint floor_divide(longint numerator, longint denominator);
    longint quotient = numerator / denominator;
    if ((numerator % denominator != 0) && ((numerator < 0) != (denominator < 0)))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int first_tap();
    return -((TAPS - 1) / 2);
  endfunction

  function automatic int coefficient(int phase, int k);
    longint numerator = 1;
    longint denominator = 1;
    int first = first_tap();
    for (int j = 0; j < TAPS; j++) begin
      if (j != k) begin
        numerator = numerator * longint'(phase - 32 * (first + j));
        denominator = denominator * longint'(k - j);
      end
    end
    for (int j = 1; j < TAPS; j++)
      denominator = denominator * 32;
    if (denominator < 0) begin
      numerator = -numerator;
      denominator = -denominator;
    end
    return int'(floor_divide(512 * numerator + denominator, 2 * denominator));
  endfunction

  // rasterizer
  function automatic int row_of(int value, settings_t settings);
    int amplitude = value - 128;
    int gain = int'({16'd0, settings.gain});
    int scaled = (amplitude * gain) >>> 10;
    int row = scaled + int'($signed(settings.offset));
    if (row < 0) row = 0;
    if (row > ROWS - 1) row = ROWS - 1;
    return row;
  endfunction

  function automatic longint ratio_of(settings_t settings, int view);
    return view == 0 ? longint'({32'd0, settings.main_ratio}) : longint'({32'd0, settings.zoom_ratio});
  endfunction

  function automatic longint delay_of(settings_t settings, int view);
    return view == 0 ? longint'({48'd0, settings.main_delay}) : longint'({48'd0, settings.zoom_delay});
  endfunction

  function automatic bit slow_view(settings_t settings, int view);
    return ratio_of(settings, view) >= longint'({32'd0, SLOW_RATIO});
  endfunction

  class sweep_record;
    int        view;
    longint    trigger;
    longint    start;
    longint    stop;
    longint    last_sample;
    settings_t settings;
    int        next_column;
    bit        cancelled;
    int        epoch;
    bit        in_figure;

    function new(int view, longint trigger, settings_t settings, int epoch, bit in_figure);
      longint ratio = ratio_of(settings, view);
      this.view = view;
      this.trigger = trigger;
      this.settings = settings;
      this.start = trigger + delay_of(settings, view);
      this.stop = start + ((256 * ratio) >>> 16);
      this.last_sample = stop - 1;
      if (view == 1) begin
        longint last_tap = start + ((255 * ratio) >>> 16) + first_tap() + TAPS - 1;
        if (last_tap > last_sample) last_sample = last_tap;
      end
      this.next_column = 0;
      this.cancelled = 0;
      this.epoch = epoch;
      this.in_figure = in_figure;
    endfunction

    function longint last_cycle();
      return last_sample >>> 2;
    endfunction

    function longint begin_cycle();
      return start >>> 2;
    endfunction

    // last sample position the point of this column depends on
    function longint ready_position(int column);
      longint ratio = ratio_of(settings, view);
      if (view == 0)
        return start + (((column + 1) * ratio) >>> 16) - 1;
      return start + ((column * ratio) >>> 16) + first_tap() + TAPS - 1;
    endfunction
  endclass

  class channel_model;
    int            index;
    settings_t     shadow;
    settings_t     committed;
    settings_t     active;
    bit            commit_pending;
    longint        commit_cycle;
    byte unsigned  samples [HISTORY];
    sweep_record   history [2][$];
    sweep_record   open [2][$];
    offer_t        offers [2][$];
    int            definite [2][ROWS][COLUMNS];
    int            uncertain [2][ROWS][COLUMNS];
    int            optional [2][ROWS][COLUMNS];
    bit            checked [2][ROWS][COLUMNS];
    hit_t          recent [$];
    int            reads_done;
    int            figure_sweeps;
    longint        missing_total;
    int            expected_hits [int];
    int            missing_hits [int];
    int            coefficients [32][TAPS];
    bit            hold_on;
    longint        hold_start;
    bit            hold_stop_known;
    longint        hold_stop;
    int            accepted_in_readout [2];

    function new(int index);
      this.index = index;
      missing_total = 0;
      for (int phase = 0; phase < 32; phase++)
        for (int k = 0; k < TAPS; k++)
          coefficients[phase][k] = coefficient(phase, k);
      reset();
    endfunction

    function void reset();
      shadow = reset_settings();
      committed = reset_settings();
      active = reset_settings();
      commit_pending = 0;
      commit_cycle = 0;
      for (int view = 0; view < 2; view++) begin
        history[view].delete();
        open[view].delete();
        offers[view].delete();
        accepted_in_readout[view] = 0;
      end
      for (int plane = 0; plane < 2; plane++)
        for (int row = 0; row < ROWS; row++)
          for (int column = 0; column < COLUMNS; column++) begin
            definite[plane][row][column] = 0;
            uncertain[plane][row][column] = 0;
            optional[plane][row][column] = 0;
            checked[plane][row][column] = 0;
          end
      recent.delete();
      reads_done = 0;
      expected_hits.delete();
      missing_hits.delete();
      hold_on = 0;
      hold_stop_known = 0;
    endfunction

    function sweep_record newest(int view);
      for (int i = history[view].size() - 1; i >= 0; i--)
        if (!history[view][i].cancelled) return history[view][i];
      return null;
    endfunction

    function bit busy(longint cycle);
      for (int view = 0; view < 2; view++) begin
        sweep_record sweep = newest(view);
        if (sweep != null && sweep.last_cycle() >= cycle) return 1;
      end
      return 0;
    endfunction

    function longint idle_since();
      longint since = -1000000;
      for (int view = 0; view < 2; view++) begin
        sweep_record sweep = newest(view);
        if (sweep != null && sweep.last_cycle() > since) since = sweep.last_cycle();
      end
      return since;
    endfunction

    // the new set is certain once both the command and the last old sample are a window behind
    function bit commit_takes(longint cycle);
      longint since;
      if (!commit_pending) return 0;
      if (busy(cycle)) return 0;
      since = idle_since() > commit_cycle ? idle_since() : commit_cycle;
      return cycle > since + COMMIT_WINDOW && cycle > commit_cycle + COMMAND_WINDOW;
    endfunction

    // 0 free, 1 held, 2 free window
    function int hold_state(longint cycle, int beats_sent, bit readout_running);
      if (!hold_on || cycle < hold_start) return 0;
      if (cycle <= hold_start + COMMAND_WINDOW) return 2;
      if (!hold_stop_known) begin
        if (readout_running && beats_sent >= CHANNEL_BEATS * (index + 1) - HOLD_END_GUARD) return 2;
        return 1;
      end
      if (cycle < hold_stop) return 1;
      if (cycle <= hold_stop + HOLD_WINDOW) return 2;
      return 0;
    endfunction

    function decision_t decide(int view, longint cycle, longint position, int beats_sent, bit readout_running);
      settings_t settings = active;
      longint start;
      int queued = 0;
      sweep_record last;
      if (commit_pending) begin
        if (commit_takes(cycle))
          settings = committed;
        else if (cycle >= commit_cycle && cycle <= commit_cycle + COMMAND_WINDOW)
          return UNDECIDED;
        else if (busy(cycle + 1))
          return REFUSE_COMMIT;
        else
          return UNDECIDED;
      end
      if (!settings.enable) return REFUSE_DISABLED;
      if (view == 1 && settings.zoom_off) return REFUSE_ZOOM_OFF;
      if (!slow_view(settings, view)) begin
        int hold = hold_state(cycle, beats_sent, readout_running);
        if (hold == 2) return UNDECIDED;
        if (hold == 1) return REFUSE_HOLD;
      end
      start = position + delay_of(settings, view);
      foreach (open[view][i])
        if (!open[view][i].cancelled && open[view][i].start > position) queued++;
      if (queued >= QUEUE_DEPTH) return REFUSE_QUEUE;
      last = newest(view);
      if (last != null && start < last.stop) return REFUSE_OVERLAP;
      return ACCEPT;
    endfunction

    function bit trigger_safe(longint cycle, longint position, int beats_sent, bit readout_running);
      for (int view = 0; view < 2; view++)
        if (decide(view, cycle, position, beats_sent, readout_running) == UNDECIDED) return 0;
      return 1;
    endfunction

    function void trigger(longint cycle, longint position, int beats_sent, bit readout_running, bit figure);
      for (int view = 0; view < 2; view++) begin
        decision_t decision = decide(view, cycle, position, beats_sent, readout_running);
        offer_t offer;
        offer.position = position;
        offer.decision = decision;
        offers[view].push_back(offer);
        if (decision == UNDECIDED)
          window_error($sformatf("channel %0d view %0d trigger at cycle %0d", index, view, cycle));
        if (decision == ACCEPT) begin
          sweep_record sweep;
          bit counted;
          counted = figure && !slow_view(active, view);
          sweep = new(view, position, active, reads_done, counted);
          history[view].push_back(sweep);
          open[view].push_back(sweep);
          if (readout_running)
            accepted_in_readout[view]++;
        end
      end
    endfunction

    function void start_hold(longint cycle);
      hold_on = 1;
      hold_start = cycle;
      hold_stop_known = 0;
      for (int view = 0; view < 2; view++) begin
        if (slow_view(active, view)) continue;
        for (int i = open[view].size() - 1; i >= 0; i--) begin
          sweep_record sweep = open[view][i];
          if (sweep.begin_cycle() < cycle - START_LEAD) continue;
          if (sweep.begin_cycle() <= cycle + COMMAND_WINDOW)
            window_error($sformatf("channel %0d view %0d queued start at cycle %0d meets the hold at %0d",
                                   index, view, sweep.begin_cycle(), cycle));
          sweep.cancelled = 1;
          open[view].delete(i);
        end
      end
      foreach (recent[i]) begin
        hit_t hit = recent[i];
        if (hit.cycle >= cycle - SLOW_LEAD && !checked[hit.plane][hit.row][hit.column] &&
            definite[hit.plane][hit.row][hit.column] > 0) begin
          definite[hit.plane][hit.row][hit.column]--;
          uncertain[hit.plane][hit.row][hit.column]++;
        end
      end
    endfunction

    function void stop_hold(longint cycle);
      hold_stop_known = 1;
      hold_stop = cycle;
    endfunction

    function longint held_last_cycle();
      longint last = -1000000;
      for (int view = 0; view < 2; view++) begin
        sweep_record sweep = newest(view);
        if (!slow_view(active, view) && sweep != null && sweep.last_cycle() > last) last = sweep.last_cycle();
      end
      return last;
    endfunction

    function bit readout_safe(longint cycle, int slack);
      for (int view = 0; view < 2; view++) begin
        if (slow_view(active, view)) continue;
        foreach (open[view][i])
          if (open[view][i].begin_cycle() >= cycle - START_LEAD &&
              open[view][i].begin_cycle() <= cycle + COMMAND_WINDOW + slack)
            return 0;
      end
      return 1;
    endfunction

    function bit idle(longint cycle);
      return !commit_pending && !busy(cycle) && open[0].size() == 0 && open[1].size() == 0;
    endfunction

    function int column_value(sweep_record sweep, int column);
      longint ratio = ratio_of(sweep.settings, sweep.view);
      if (sweep.view == 0) begin
        longint first = sweep.start + ((column * ratio) >>> 16);
        longint last = sweep.start + (((column + 1) * ratio) >>> 16) - 1;
        int value = samples[first % HISTORY];
        for (longint position = first + 1; position <= last; position++) begin
          int sample = samples[position % HISTORY];
          if (column % 2 == 0 && sample > value) value = sample;
          if (column % 2 == 1 && sample < value) value = sample;
        end
        return value;
      end
      else begin
        longint x = column * ratio;
        longint base = sweep.start + (x >>> 16);
        int phase = int'((x >>> 11) & 31);
        longint sum = 0;
        longint value;
        for (int k = 0; k < TAPS; k++)
          sum += longint'(coefficients[phase][k]) * longint'(samples[(base + first_tap() + k) % HISTORY]);
        value = (sum + 128) >>> 8;
        if (value < 0) value = 0;
        if (value > 255) value = 255;
        return int'(value);
      end
    endfunction

    function void add_hit(int plane, int row, int column, longint cycle, bit slow, bit readout_running);
      if (slow && readout_running && !checked[plane][row][column])
        uncertain[plane][row][column]++;
      else
        definite[plane][row][column]++;
      if (slow) begin
        hit_t hit;
        hit.plane = plane;
        hit.row = row;
        hit.column = column;
        hit.cycle = cycle;
        recent.push_back(hit);
      end
    endfunction

    function void step(longint cycle, logic [31:0] word, bit trig, int trig_pos, int beats_sent,
                       bit readout_running, bit figure, bit bist);
      longint newest_position = 4 * cycle + 3;

      if (commit_takes(cycle)) begin
        active = committed;
        commit_pending = 0;
      end
      if (hold_on && hold_stop_known && cycle > hold_stop + HOLD_WINDOW)
        hold_on = 0;

      for (int i = 0; i < 4; i++)
        samples[(4 * cycle + i) % HISTORY] = word[8*i +: 8];

      if (trig && !bist)
        trigger(cycle, 4 * cycle + trig_pos, beats_sent, readout_running, figure);

      // columns whose last needed sample has arrived
      for (int view = 0; view < 2; view++) begin
        int i = 0;
        while (i < open[view].size()) begin
          sweep_record sweep = open[view][i];
          while (sweep.next_column < COLUMNS && sweep.ready_position(sweep.next_column) <= newest_position) begin
            int column = sweep.next_column;
            int row = row_of(column_value(sweep, column), sweep.settings);
            add_hit(view, row, column, cycle, slow_view(sweep.settings, view), readout_running);
            sweep.next_column++;
          end
          if (sweep.next_column == COLUMNS)
            open[view].delete(i);
          else
            i++;
        end
      end

      while (recent.size() > 0 && recent[0].cycle < cycle - 2 * SLOW_LEAD)
        void'(recent.pop_front());
    endfunction

    // returns the number of wrong nibbles
    function int check_beat(int plane, int row, int group, logic [63:0] data, longint cycle);
      int wrong = 0;
      int key = plane * 1000 + reads_done;
      if (!expected_hits.exists(key)) begin
        expected_hits[key] = 0;
        missing_hits[key] = 0;
      end
      for (int i = 0; i < 16; i++) begin
        int column = 16 * group + i;
        int seen = int'(data[4*i +: 4]);
        int sure = definite[plane][row][column];
        int maybe = uncertain[plane][row][column];
        int extra = optional[plane][row][column];
        int low = sure < 15 ? sure : 15;
        int high = sure + maybe + extra < 15 ? sure + maybe + extra : 15;
        expected_hits[key] += low;
        if (seen < low || seen > high) begin
          wrong++;
          if (seen < low) begin
            missing_total += low - seen;
            missing_hits[key] += low - seen;
          end
          if (wrong == 1 && error_count < 30)
            $display("ERROR cycle %0d channel %0d plane %0d row %0d column %0d: count %0d, expected %0d to %0d",
                     cycle, index, plane, row, column, seen, low, high);
          definite[plane][row][column] = 0;
          uncertain[plane][row][column] = 0;
          optional[plane][row][column] = 0;
        end
        else if (seen < 15) begin
          // any count above the sure hits may be pending hits or optional ones, so only the
          // pending hits that cannot have been seen are still owed
          int most = maybe < seen - sure ? maybe : seen - sure;
          int least = seen - sure - extra > 0 ? seen - sure - extra : 0;
          definite[plane][row][column] = maybe - most;
          uncertain[plane][row][column] = 0;
          optional[plane][row][column] = most - least;
        end
        else begin
          // hits beyond saturation are lost, and only pending hits that landed after the read
          // can still appear
          int absorbed = 15 - sure - extra > 0 ? 15 - sure - extra : 0;
          definite[plane][row][column] = 0;
          uncertain[plane][row][column] = 0;
          optional[plane][row][column] = maybe > absorbed ? maybe - absorbed : 0;
        end
        checked[plane][row][column] = 1;
      end
      return wrong;
    endfunction

    function void end_readout();
      for (int plane = 0; plane < 2; plane++)
        for (int row = 0; row < ROWS; row++)
          for (int column = 0; column < COLUMNS; column++)
            checked[plane][row][column] = 0;
    endfunction

    function real drawn_fraction(int plane, int epoch);
      int key = plane * 1000 + epoch;
      if (!expected_hits.exists(key) || expected_hits[key] == 0) return 0.0;
      return 1.0 - real'(missing_hits[key]) / real'(expected_hits[key]);
    endfunction

    // columns per cycle of every verified sweep, with the gap to the next sweep when the source kept up
    function real columns_per_cycle();
      real lowest = 1.0e9;
      figure_sweeps = 0;
      for (int view = 0; view < 2; view++) begin
        int offer = 0;
        for (int i = 0; i < history[view].size(); i++) begin
          sweep_record sweep = history[view][i];
          longint period = sweep.stop - sweep.start;
          real rate;
          if (sweep.cancelled || !sweep.in_figure || sweep.epoch >= reads_done) continue;
          while (offer < offers[view].size() && offers[view][offer].position <= sweep.trigger) offer++;
          if (offer < offers[view].size() && offers[view][offer].position <= sweep.trigger + period) begin
            decision_t decision = offers[view][offer].decision;
            if (decision == ACCEPT || decision == REFUSE_QUEUE || decision == REFUSE_OVERLAP) begin
              if (i + 1 < history[view].size() && !history[view][i + 1].cancelled)
                period = history[view][i + 1].start - sweep.start;
            end
          end
          rate = real'(COLUMNS) * drawn_fraction(view, sweep.epoch) * 4.0 / real'(period);
          if (rate < lowest) lowest = rate;
          figure_sweeps++;
        end
      end
      return lowest;
    endfunction
  endclass

  class rast_model;
    channel_model channel [CHANNELS];
    bit           bist;
    bit           figure;
    bit           readout_running;
    bit           readout_pending;
    longint       readout_start;
    longint       first_beat_deadline;
    int           beats_sent;
    longint       first_beat;
    longint       readout_cycles [$];
    int           readouts_done;
    bit           cmd_error_expected;
    bit           cmd_error_before;
    longint       cmd_error_cycle;
    int           packets_good;
    int           packets_dropped;

    function new();
      for (int ch = 0; ch < CHANNELS; ch++)
        channel[ch] = new(ch);
      figure = 0;
      reset(0);
    endfunction

    function void reset(bit bist_mode);
      bist = bist_mode;
      for (int ch = 0; ch < CHANNELS; ch++)
        channel[ch].reset();
      readout_running = 0;
      readout_pending = 0;
      beats_sent = 0;
      cmd_error_expected = 0;
      cmd_error_before = 0;
      cmd_error_cycle = 0;
      readouts_done = 0;
    endfunction

    // command decoder: returns 1 for a packet that takes effect
    function bit command(longint cycle, logic [31:0] words [$]);
      int opcode = int'(words[0][31:28]);
      int mask = int'(words[0][27:24]);
      int address = int'(words[0][23:16]);
      int count = int'(words[0][15:8]);
      bit good = 1;

      case (opcode)
        OP_WRITE: begin
          if (count < 1 || count > 7 || address + count > 7 || mask == 0 || words.size() != 1 + count)
            good = 0;
          else
            for (int i = 0; i < count; i++)
              if ((address + i == 1 || address + i == 2) && (words[1 + i] < RATIO_MIN || words[1 + i] > RATIO_MAX))
                good = 0;
        end
        OP_COMMIT: good = count == 0 && mask != 0 && words.size() == 1;
        OP_READOUT: good = count == 0 && words.size() == 1;
        OP_CLEAR: good = count == 0 && words.size() == 1;
        default: good = 0;
      endcase

      // packets end at least two edges apart, so the value before the last one is enough
      cmd_error_before = cmd_error_expected;
      cmd_error_cycle = cycle;

      if (!good) begin
        packets_dropped++;
        cmd_error_expected = 1;
        return 0;
      end
      packets_good++;

      case (opcode)
        OP_WRITE:
          for (int ch = 0; ch < CHANNELS; ch++)
            if (mask[ch])
              for (int i = 0; i < count; i++)
                channel[ch].shadow = write_register(channel[ch].shadow, address + i, words[1 + i]);
        OP_COMMIT:
          for (int ch = 0; ch < CHANNELS; ch++)
            if (mask[ch]) begin
              channel[ch].committed = channel[ch].shadow;
              channel[ch].commit_pending = 1;
              channel[ch].commit_cycle = cycle;
            end
        OP_READOUT:
          if (readout_running)
            readout_pending = 1;
          else
            start_readout(cycle);
        OP_CLEAR:
          cmd_error_expected = 0;
        default: ;
      endcase
      return 1;
    endfunction

    // stat_cmd_error as the bench samples it at this edge
    function bit cmd_error_shown(longint cycle);
      return cycle >= cmd_error_cycle + CMD_ERROR_LATENCY ? cmd_error_expected : cmd_error_before;
    endfunction

    function void start_readout(longint cycle);
      longint last;
      readout_running = 1;
      readout_start = cycle;
      beats_sent = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        channel[ch].start_hold(cycle);
      last = channel[0].held_last_cycle();
      first_beat_deadline = (last > cycle ? last : cycle) + FIRST_BEAT_WINDOW;
    endfunction

    function void beat(longint cycle, logic [63:0] data, bit last);
      int ch;
      int row;
      int group;
      int plane;
      if (!readout_running) begin
        model_error($sformatf("cycle %0d: beat with no readout running", cycle));
        return;
      end
      ch = beats_sent / CHANNEL_BEATS;
      row = (beats_sent / 32) % ROWS;
      group = (beats_sent / 2) % 16;
      plane = beats_sent % 2;
      if (beats_sent == 0) first_beat = cycle;
      if (channel[ch].check_beat(plane, row, group, data, cycle) != 0)
        model_error($sformatf("cycle %0d: beat %0d (channel %0d row %0d group %0d plane %0d) differs",
                              cycle, beats_sent, ch, row, group, plane));
      if (last != (beats_sent == BEATS - 1))
        model_error($sformatf("cycle %0d: ro_last is %0d on beat %0d", cycle, last, beats_sent));
      beats_sent++;
      if (beats_sent % CHANNEL_BEATS == 0) begin
        channel[ch].reads_done++;
        channel[ch].stop_hold(cycle);
      end
      if (beats_sent == BEATS) begin
        readout_cycles.push_back(cycle - first_beat + 1);
        readouts_done++;
        readout_running = 0;
        for (int k = 0; k < CHANNELS; k++)
          channel[k].end_readout();
        if (readout_pending) begin
          readout_pending = 0;
          start_readout(cycle);
        end
      end
    endfunction

    function void step(int ch, longint cycle, logic [31:0] word, bit trig, int trig_pos);
      channel[ch].step(cycle, word, trig, trig_pos, beats_sent, readout_running, figure, bist);
    endfunction

    // a beat can transfer at the edge that samples the trigger, so look one beat ahead
    function bit trigger_safe(int ch, longint cycle, longint position);
      if (bist) return 1;
      return channel[ch].trigger_safe(cycle, position, beats_sent + int'(readout_running), readout_running);
    endfunction

    function bit readout_safe(longint cycle, int slack);
      if (readout_running) return 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        if (!channel[ch].readout_safe(cycle, slack)) return 0;
      return 1;
    endfunction

    function bit idle(longint cycle);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (!channel[ch].idle(cycle)) return 0;
      return 1;
    endfunction

    function bit commit_done(int mask);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch] && channel[ch].commit_pending) return 0;
      return 1;
    endfunction

    function longint missing();
      longint total = 0;
      for (int ch = 0; ch < CHANNELS; ch++)
        total += channel[ch].missing_total;
      return total;
    endfunction

    // lowest rate over every verified sweep of every plane, and the number of sweeps behind it
    function real columns_per_cycle(output int sweeps);
      real lowest = 1.0e9;
      real rate;
      sweeps = 0;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        rate = channel[ch].columns_per_cycle();
        sweeps += channel[ch].figure_sweeps;
        if (channel[ch].figure_sweeps > 0 && rate < lowest) lowest = rate;
      end
      if (sweeps == 0) lowest = 0.0;
      return lowest;
    endfunction
  endclass

endpackage
