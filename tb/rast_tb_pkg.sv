package rast_tb_pkg;

  import rast_model_pkg::*;

  localparam int WAVE_SINE = 0;
  localparam int WAVE_FLAT = 1;
  localparam int WAVE_NOISE = 2;
  localparam int WAVE_RAMP = 3;

  // small deterministic generator, independent of the simulator's own
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[47:16];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  function automatic int unsigned mix(longint unsigned value);
    value = (value ^ (value >> 33)) * 64'hFF51_AFD7_ED55_8CCD;
    value = (value ^ (value >> 33)) * 64'hC4CE_B9FE_1A85_EC53;
    return value[63:32];
  endfunction

  // sample value as a pure function of the position
  class waveform;
    int  kind;
    real period;
    real amplitude;
    int  level;
    int  noise;
    int  salt;

    function new(int kind, real period, real amplitude, int level, int noise, int salt);
      this.kind = kind;
      this.period = period;
      this.amplitude = amplitude;
      this.level = level;
      this.noise = noise;
      this.salt = salt;
    endfunction

    function byte unsigned sample(longint position);
      int value;
      int jitter = 0;
      if (noise > 0)
        jitter = int'(mix(longint'(position) ^ (longint'(salt) << 40)) % (2 * noise + 1)) - noise;
      case (kind)
        WAVE_SINE: value = level + int'(amplitude * $sin(6.283185307179586 * real'(position) / period)) + jitter;
        WAVE_FLAT: value = level + jitter;
        WAVE_RAMP: value = level + int'(real'(position % longint'(period)) * amplitude / period) + jitter;
        default: value = int'(mix(longint'(position) + (longint'(salt) << 32)) % 256);
      endcase
      if (value < 0) value = 0;
      if (value > 255) value = 255;
      return byte'(value);
    endfunction
  endclass

  class packet;
    logic [31:0] words [$];
    int          opcode;
    int          mask;
    bit          check_safe;

    function new(logic [31:0] first);
      words.push_back(first);
      opcode = int'(first[31:28]);
      mask = opcode == OP_READOUT ? 4'hF : int'(first[27:24]);
      check_safe = 1;
    endfunction

    function void add(logic [31:0] word);
      words.push_back(word);
    endfunction
  endclass

  // the header goes through a variable because Verilator passes a call result to new() as zero
  function automatic packet make_packet(int opcode, int mask, int address, int count);
    logic [31:0] first;
    packet item;
    first = header(opcode, mask, address, count);
    item = new(first);
    return item;
  endfunction

  function automatic packet write_packet(int mask, int address, logic [31:0] data [$]);
    packet item = make_packet(OP_WRITE, mask, address, data.size());
    foreach (data[i]) item.add(data[i]);
    return item;
  endfunction

  function automatic packet settings_packet(int mask, settings_t settings);
    logic [31:0] data [$];
    data.push_back({30'd0, settings.zoom_off, settings.enable});
    data.push_back(settings.main_ratio);
    data.push_back(settings.zoom_ratio);
    data.push_back({16'd0, settings.main_delay});
    data.push_back({16'd0, settings.zoom_delay});
    data.push_back({16'd0, settings.gain});
    data.push_back({16'd0, settings.offset});
    return write_packet(mask, 0, data);
  endfunction

  function automatic packet commit_packet(int mask);
    return make_packet(OP_COMMIT, mask, 0, 0);
  endfunction

  function automatic packet readout_packet();
    return make_packet(OP_READOUT, 0, 0, 0);
  endfunction

  function automatic packet clear_packet(int mask = 0, int address = 0);
    return make_packet(OP_CLEAR, mask, address, 0);
  endfunction

  function automatic settings_t make_settings(logic [31:0] main_ratio, logic [31:0] zoom_ratio, int main_delay,
                                              int zoom_delay, int gain, int offset);
    settings_t settings = reset_settings();
    settings.enable = 1'b1;
    settings.main_ratio = main_ratio;
    settings.zoom_ratio = zoom_ratio;
    settings.main_delay = main_delay[15:0];
    settings.zoom_delay = zoom_delay[15:0];
    settings.gain = gain[15:0];
    settings.offset = offset[15:0];
    return settings;
  endfunction

endpackage
