package ldim_model_pkg;

  localparam int ZONE_ROWS = 18;
  localparam int ZONE_COLUMNS = 32;
  localparam int ZONES = 576;
  localparam int GRID_ROWS = 108;
  localparam int GRID_COLUMNS = 192;
  localparam int ACTIVE_CLOCKS = 960;
  localparam int ACTIVE_LINES = 1080;
  localparam int MISSING_CLOCKS = 1500000;
  localparam int LINE_SATURATION = 2047;
  localparam int COLUMN_SATURATION = 1023;
  localparam real CFG_PERIOD_NS = 40.0;
  localparam int CAPTURE_CYCLES = 24;
  localparam int SEQUENCE_DELAY = 6;

  // register addresses
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h001;
  localparam bit [11:0] REG_STATUS = 12'h002;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h003;
  localparam bit [11:0] REG_BLEND = 12'h004;
  localparam bit [11:0] REG_SPATIAL = 12'h005;
  localparam bit [11:0] REG_TEMPORAL = 12'h006;
  localparam bit [11:0] REG_LEVEL_MIN = 12'h007;
  localparam bit [11:0] REG_SPREAD = 12'h008;
  localparam bit [11:0] REG_GAIN_MAX = 12'h009;
  localparam bit [11:0] REG_CLIP = 12'h00A;
  localparam bit [11:0] REG_FRAMES = 12'h00B;
  localparam bit [11:0] REG_STATE = 12'h00C;
  localparam bit [11:0] REG_ROW_CYCLES = 12'h00D;
  localparam bit [11:0] CURVE_BASE = 12'h300;
  localparam bit [11:0] COEF_BASE = 12'h400;
  localparam bit [31:0] ID_VALUE = 32'h4C44_4D01;

  localparam int ERROR_EARLY = 0;
  localparam int ERROR_LATE = 1;
  localparam int ERROR_MISSING = 2;
  localparam int ERROR_LINE = 3;

  typedef struct {
    bit enable;
    int blend;
    int spatial_center;
    int spatial_edge;
    int spatial_corner;
    int temporal;
    int level_min;
    int spread_shift;
    int gain_max;
    int knee;
    int slope;
  } settings_t;

  // register file view
  typedef bit [31:0] word_t;

  function automatic bit is_table(bit [11:0] address);
    return (address >= CURVE_BASE) && (address < 12'hA00);
  endfunction

  function automatic bit is_config(bit [11:0] address);
    return (address == REG_CTRL) || ((address >= REG_BLEND) && (address <= REG_CLIP));
  endfunction

  function automatic word_t register_mask(bit [11:0] address);
    case (address)
      REG_CTRL: return 32'h0000_0001;
      REG_STATUS: return 32'h0000_000F;
      REG_IRQ_ENABLE: return 32'h0000_000F;
      REG_BLEND: return 32'h0000_00FF;
      REG_SPATIAL: return 32'h00FF_FFFF;
      REG_TEMPORAL: return 32'h0000_01FF;
      REG_LEVEL_MIN: return 32'h0000_0FFF;
      REG_SPREAD: return 32'h0000_001F;
      REG_GAIN_MAX: return 32'h0000_FFFF;
      REG_CLIP: return 32'h00FF_03FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic word_t register_reset(bit [11:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_BLEND: return 32'h0000_0080;
      REG_SPATIAL: return 32'h0010_2040;
      REG_TEMPORAL: return 32'h0000_0040;
      REG_SPREAD: return 32'h0000_000C;
      REG_GAIN_MAX: return 32'h0000_4000;
      REG_CLIP: return 32'h0040_0380;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit settings_equal(settings_t a, settings_t b);
    return a.enable == b.enable && a.blend == b.blend && a.spatial_center == b.spatial_center && a.spatial_edge == b.spatial_edge
      && a.spatial_corner == b.spatial_corner && a.temporal == b.temporal && a.level_min == b.level_min
      && a.spread_shift == b.spread_shift && a.gain_max == b.gain_max && a.knee == b.knee
      && a.slope == b.slope;
  endfunction

  function automatic bit level_settings_equal(settings_t a, settings_t b);
    return a.enable == b.enable && a.blend == b.blend && a.spatial_center == b.spatial_center && a.spatial_edge == b.spatial_edge
      && a.spatial_corner == b.spatial_corner && a.temporal == b.temporal && a.level_min == b.level_min;
  endfunction

  // arithmetic
  function automatic int reciprocal_entry(int i);
    return (1 << 21) / (64 + i);
  endfunction

  function automatic int reciprocal(int lum, int gain_max);
    int n;
    int m;
    int i;
    int f;
    int r;
    int q;
    int t0;
    int t1;
    if (lum == 0) return gain_max;
    n = 15;
    while (((lum >> n) & 1) == 0) n--;
    m = (lum << (15 - n)) & 16'hFFFF;
    i = (m >> 9) & 63;
    f = m & 511;
    t0 = reciprocal_entry(i);
    t1 = reciprocal_entry(i + 1);
    r = t0 - (((t0 - t1) * f) >> 9);
    if (n <= 9) q = r << (9 - n);
    else q = r >> (n - 9);
    return (q < gain_max) ? q : gain_max;
  endfunction

  function automatic int soft_clip(int e, int knee, int slope);
    int out;
    if (e <= knee) return e;
    out = knee + (((e - knee) * slope) >> 8);
    return (out < 1023) ? out : 1023;
  endfunction

  function automatic void weights(int u, int n, output int a, output int b, output int w);
    int table_w[10];
    table_w = '{13, 38, 64, 90, 115, 141, 166, 192, 218, 243};
    if (u < 5) begin
      a = 0;
      b = 0;
      w = 0;
    end else if (u >= 10 * n + 5) begin
      a = n;
      b = n;
      w = 0;
    end else begin
      a = (u - 5) / 10;
      b = a + 1;
      w = table_w[(u - 5) % 10];
    end
  endfunction

  function automatic int color_max(bit [29:0] pixel);
    int red;
    int green;
    int blue;
    int v;
    red = pixel[29:20];
    green = pixel[19:10];
    blue = pixel[9:0];
    v = red;
    if (green > v) v = green;
    if (blue > v) v = blue;
    return v;
  endfunction

  function automatic bit [29:0] scale_pixel(bit [29:0] pixel, int gain, int knee, int slope);
    bit [29:0] out;
    for (int color = 0; color < 3; color++) begin
      int c;
      int e;
      c = (pixel >> (10 * color)) & 10'h3FF;
      e = (c * gain) >> 12;
      out[10 * color +: 10] = soft_clip(e, knee, slope);
    end
    return out;
  endfunction

  // one frame's grid and pixel-path settings
  class frame_context;
    bit grid_valid;
    int gain_max;
    int knee;
    int slope;
    int grid[GRID_ROWS][GRID_COLUMNS];
    int column_a[2048];
    int column_b[2048];
    int column_w[2048];
    int line_samples[GRID_COLUMNS];
    longint gains_above;
    longint gains_below;
    longint gains_limited;
    longint pixels_clipped;

    function new();
      grid_valid = 0;
      gains_above = 0;
      gains_below = 0;
      gains_limited = 0;
      pixels_clipped = 0;
      for (int x = 0; x < 2048; x++) weights(x, GRID_COLUMNS - 1, column_a[x], column_b[x], column_w[x]);
    endfunction

    // vertical pass for one line, done once at the line start
    function void start_line(int y);
      int ra;
      int rb;
      int wv;
      if (!grid_valid) return;
      weights(y, GRID_ROWS - 1, ra, rb, wv);
      for (int g = 0; g < GRID_COLUMNS; g++)
        line_samples[g] = (grid[ra][g] * (256 - wv) + grid[rb][g] * wv) >> 8;
    endfunction

    function int luminance(int x);
      int a;
      int b;
      int w;
      a = column_a[x];
      b = column_b[x];
      w = column_w[x];
      return (line_samples[a] * (256 - w) + line_samples[b] * w) >> 8;
    endfunction

    function bit [29:0] pixel(bit [29:0] data, int x);
      int gain;
      bit clipped;
      bit [29:0] out;
      if (!grid_valid) return data;
      gain = reciprocal(luminance(x), gain_max);
      if (gain > 4096) gains_above++;
      if (gain < 4096) gains_below++;
      if (gain == gain_max) gains_limited++;
      clipped = 0;
      for (int color = 0; color < 3; color++) begin
        int e;
        e = ((int'(data[10 * color +: 10])) * gain) >> 12;
        if (e > knee) clipped = 1;
        out[10 * color +: 10] = soft_clip(e, knee, slope);
      end
      if (clipped) pixels_clipped++;
      return out;
    endfunction
  endclass

  typedef int level_set_t[ZONES];

  class ldim_model;
    // tables and registers as written
    word_t coef[3][512];
    word_t curve[256];
    word_t registers[16];
    settings_t history_settings[$];
    real history_time[$];

    // video timing
    bit previous_de;
    bit previous_vsync;
    bit checking;
    bit frame_error;
    bit frame_started;
    int line_count;
    int line_y;
    int column;
    int clocks_since_edge;
    bit [3:0] events;
    int frames_seen;

    // statistics of the running frame
    int zone_max[ZONES];
    int zone_sum[ZONES];

    // levels, banks and link
    bit levels_valid;
    int levels[ZONES];
    int newest_bank;
    int set_bank[$];
    level_set_t sets[$];
    int sending;
    int pending;
    int receive_position;
    bit link_held;
    int skips;
    int good_frames;
    bit enable_taken;
    int level_runs;
    int first_runs;
    int grids_built;

    // grid and pixel path
    frame_context context_main;
    frame_context context_other;
    bit ambiguous;
    settings_t taken;
    int edges_ambiguous;
    int sequence_delay;
    bit sequence_good;
    real sequence_time;

    function new();
      frames_seen = 0;
      events = 0;
      level_runs = 0;
      first_runs = 0;
      edges_ambiguous = 0;
      link_held = 0;
      context_main = new();
      context_other = new();
      for (int a = 0; a < 16; a++) registers[a] = register_reset(a[11:0]);
      history_settings.delete();
      history_time.delete();
      history_settings.push_back(settings_now());
      history_time.push_back(-1.0e9);
      sets.delete();
      set_bank.delete();
      pixel_reset();
    endfunction

    function settings_t settings_now();
      settings_t s;
      s.enable = registers[REG_CTRL][0];
      s.blend = registers[REG_BLEND][7:0];
      s.spatial_center = registers[REG_SPATIAL][7:0];
      s.spatial_edge = registers[REG_SPATIAL][15:8];
      s.spatial_corner = registers[REG_SPATIAL][23:16];
      s.temporal = registers[REG_TEMPORAL][8:0];
      s.level_min = registers[REG_LEVEL_MIN][11:0];
      s.spread_shift = registers[REG_SPREAD][4:0];
      s.gain_max = registers[REG_GAIN_MAX][15:0];
      s.knee = registers[REG_CLIP][9:0];
      s.slope = registers[REG_CLIP][23:16];
      return s;
    endfunction

    // register port, called at the edge that raises cfg_ack
    function void register_write(bit [11:0] address, word_t data, real ack_time);
      if (address >= COEF_BASE && address < 12'hA00) begin
        coef[(address - COEF_BASE) >> 9][address[8:0]] = data;
      end else if (address >= CURVE_BASE && address < COEF_BASE) begin
        curve[address[7:0]] = data;
      end else if (address < 16) begin
        if (address == REG_STATUS || register_mask(address) == 0) return;
        registers[address] = data & register_mask(address);
        if (is_config(address)) begin
          history_settings.push_back(settings_now());
          history_time.push_back(ack_time);
        end
      end
    endfunction

    function word_t table_read(bit [11:0] address);
      if (address >= COEF_BASE && address < 12'hA00) return coef[(address - COEF_BASE) >> 9][address[8:0]];
      return curve[address[7:0]];
    endfunction

    function void register_reset_all(real release_time);
      for (int a = 0; a < 16; a++) registers[a] = register_reset(a[11:0]);
      history_settings.push_back(settings_now());
      history_time.push_back(release_time);
    endfunction

    function word_t frames_value();
      return {skips[15:0], good_frames[15:0]};
    endfunction

    function word_t state_value();
      return {27'd0, sending >= 0, newest_bank[0], context_main.grid_valid, levels_valid, enable_taken};
    endfunction

    function settings_t settings_at(real at_time);
      settings_t s;
      s = history_settings[0];
      foreach (history_time[i]) if (history_time[i] < at_time) s = history_settings[i];
      return s;
    endfunction

    function void pixel_reset();
      previous_de = 0;
      previous_vsync = 0;
      checking = 0;
      frame_error = 0;
      frame_started = 0;
      line_count = 0;
      line_y = 0;
      column = 0;
      clocks_since_edge = 0;
      levels_valid = 0;
      newest_bank = 0;
      sending = -1;
      pending = -1;
      receive_position = 0;
      skips = 0;
      good_frames = 0;
      enable_taken = 0;
      context_main.grid_valid = 0;
      context_other.grid_valid = 0;
      ambiguous = 0;
      grids_built = 0;
      sequence_delay = 0;
      clear_statistics();
    endfunction

    function void clear_statistics();
      for (int z = 0; z < ZONES; z++) begin
        zone_max[z] = 0;
        zone_sum[z] = 0;
      end
    endfunction

    function void raise(int error);
      events[error] = 1;
      frame_error = 1;
    endfunction

    function bit [3:0] take_events();
      bit [3:0] seen;
      seen = events;
      events = 0;
      return seen;
    endfunction

    // one pix_clk cycle of input, as the block samples it
    function void step(bit de, bit vsync, bit [59:0] data, real edge_time,
                       output bit [59:0] expected, output bit [59:0] expected_other);
      if (vsync && !previous_vsync) begin
        leading_edge(edge_time);
      end else if (sequence_delay > 0) begin
        sequence_delay--;
        if (sequence_delay == 0) run_sequence();
      end
      previous_vsync = vsync;

      if (checking && !(vsync && !previous_vsync)) begin
        clocks_since_edge++;
        if (clocks_since_edge >= MISSING_CLOCKS) begin
          raise(ERROR_MISSING);
          clocks_since_edge = 0;
        end
      end

      if (de && !previous_de) begin
        column = 0;
        line_y = line_count;
        if (checking && frame_started && line_count == ACTIVE_LINES) raise(ERROR_LATE);
        context_main.start_line(line_y);
        if (ambiguous) context_other.start_line(line_y);
      end
      if (!de && previous_de) begin
        if (checking && column != ACTIVE_CLOCKS) raise(ERROR_LINE);
        if (line_count < LINE_SATURATION) line_count++;
      end
      previous_de = de;

      expected = '0;
      expected_other = '0;
      if (de) begin
        int x;
        x = (column < COLUMN_SATURATION ? column : COLUMN_SATURATION) * 2;
        if (column < ACTIVE_CLOCKS && line_y < ACTIVE_LINES) begin
          int z;
          int v0;
          int v1;
          z = (line_y / 60) * ZONE_COLUMNS + column / 30;
          v0 = color_max(data[29:0]);
          v1 = color_max(data[59:30]);
          if (v0 > zone_max[z]) zone_max[z] = v0;
          if (v1 > zone_max[z]) zone_max[z] = v1;
          zone_sum[z] += v0 + v1;
        end
        expected = {context_main.pixel(data[59:30], x + 1), context_main.pixel(data[29:0], x)};
        expected_other = ambiguous ? {context_other.pixel(data[59:30], x + 1), context_other.pixel(data[29:0], x)} : expected;
        column++;
      end
    endfunction

    // frame checks at a leading edge. The configuration and the blanking sequence follow a few clocks
    // later, because the bench learns of a write only at the falling edge after its cfg_ack.
    function void leading_edge(real edge_time);
      bit good;
      good = 0;
      if (checking) begin
        if (line_count < ACTIVE_LINES) raise(ERROR_EARLY);
        good = frame_started && !frame_error;
      end
      frames_seen++;
      sequence_good = good;
      sequence_time = edge_time;
      sequence_delay = SEQUENCE_DELAY;
      checking = 1;
      frame_started = 1;
      frame_error = 0;
      line_count = 0;
      clocks_since_edge = 0;
    endfunction

    function void run_sequence();
      settings_t certain;
      settings_t latest;
      certain = settings_at(sequence_time - CAPTURE_CYCLES * CFG_PERIOD_NS);
      latest = settings_at(sequence_time);
      if (!level_settings_equal(certain, latest))
        $fatal(1, "model: level settings change inside the capture window at %0t", sequence_time);
      taken = certain;
      blanking_sequence(sequence_good, certain, latest);
      clear_statistics();
    endfunction

    function void blanking_sequence(bit good, settings_t s, settings_t other);
      enable_taken = s.enable;
      if (good) good_frames = (good_frames + 1) & 16'hFFFF;
      ambiguous = !settings_equal(s, other);
      if (ambiguous) edges_ambiguous++;
      if (!s.enable) begin
        levels_valid = 0;
        context_main.grid_valid = 0;
        context_other.grid_valid = 0;
        if (pending >= 0) pending = -1;
        return;
      end

      if (good) level_run(s);

      if (levels_valid) begin
        build_grid(context_main, s);
        grids_built++;
        if (ambiguous) begin
          if (other.spread_shift == s.spread_shift) begin
            copy_grid(context_other, context_main);
          end else begin
            build_grid(context_other, other);
          end
        end
      end else begin
        context_main.grid_valid = 0;
        context_other.grid_valid = 0;
      end
      context_main.gain_max = s.gain_max;
      context_main.knee = s.knee;
      context_main.slope = s.slope;
      context_other.gain_max = other.gain_max;
      context_other.knee = other.knee;
      context_other.slope = other.slope;
    endfunction

    function int blended(int z, settings_t s);
      longint mean;
      int maximum;
      mean = (longint'(zone_sum[z]) * 4661) >> 24;
      if (mean > 1023) mean = 1023;
      maximum = zone_max[z];
      return (maximum * s.blend + int'(mean) * (256 - s.blend)) >> 6;
    endfunction

    function void level_run(settings_t s);
      int b[ZONE_ROWS][ZONE_COLUMNS];
      level_set_t fresh;
      int target;
      int t;

      for (int z = 0; z < ZONES; z++) b[z / ZONE_COLUMNS][z % ZONE_COLUMNS] = blended(z, s);

      t = (s.temporal < 256) ? s.temporal : 256;
      for (int z = 0; z < ZONES; z++) begin
        int zr;
        int zc;
        int up;
        int down;
        int left;
        int right;
        longint acc;
        int level;
        zr = z / ZONE_COLUMNS;
        zc = z % ZONE_COLUMNS;
        up = (zr > 0) ? zr - 1 : 0;
        down = (zr < ZONE_ROWS - 1) ? zr + 1 : ZONE_ROWS - 1;
        left = (zc > 0) ? zc - 1 : 0;
        right = (zc < ZONE_COLUMNS - 1) ? zc + 1 : ZONE_COLUMNS - 1;
        acc = longint'(s.spatial_center) * b[zr][zc]
            + longint'(s.spatial_edge) * (b[up][zc] + b[down][zc] + b[zr][left] + b[zr][right])
            + longint'(s.spatial_corner) * (b[up][left] + b[up][right] + b[down][left] + b[down][right]);
        level = int'(acc >> 8);
        if (level > 4095) level = 4095;
        if (level < s.level_min) level = s.level_min;
        if (levels_valid) begin
          int previous;
          int delta;
          previous = levels[z];
          delta = (level - previous) * t;
          level = previous + (delta >>> 8);
        end
        fresh[z] = level;
      end

      if (levels_valid) level_runs++;
      else first_runs++;

      // in place when the streamer holds the older bank
      if (sending >= 0 && set_bank[sending] != newest_bank) target = newest_bank;
      else target = 1 - newest_bank;
      newest_bank = target;
      levels = fresh;
      levels_valid = 1;
      sets.push_back(fresh);
      set_bank.push_back(target);
      set_complete(sets.size() - 1);
    endfunction

    function void set_complete(int index);
      if (pending >= 0) skips = (skips + 1) & 16'hFFFF;
      pending = index;
      try_start();
    endfunction

    function void try_start();
      if (!link_held && sending < 0 && pending >= 0) begin
        sending = pending;
        pending = -1;
        receive_position = 0;
      end
    endfunction

    // a word taken by the driver, with an empty string back when it matches
    function string receive(int zone, int level);
      string problem;
      problem = "";
      if (sending < 0) return $sformatf("unexpected word zone %0d level %0d, no set due", zone, level);
      if (zone != receive_position || level != sets[sending][receive_position])
        problem = $sformatf("set %0d word %0d: got zone %0d level %0d, expected zone %0d level %0d",
                            sending, receive_position, zone, level, receive_position, sets[sending][receive_position]);
      receive_position++;
      if (receive_position == ZONES) begin
        sending = -1;
        try_start();
      end
      return problem;
    endfunction

    // the streamer stops, and after the release the newest set goes again from zone 0
    function void link_reset();
      link_held = 1;
      sending = -1;
      receive_position = 0;
      if (levels_valid) pending = sets.size() - 1;
    endfunction

    // No stream starts in a clock in which the level unit starts or runs. A release that reaches the
    // sequencer in the clock of the level start leaves the set pending, and the new set supersedes it.
    function void link_release(bit at_level_start);
      link_held = 0;
      if (!at_level_start) try_start();
    endfunction

    // One loop over the grid positions, and neighbour loops bounded by the position, so the simulator
    // keeps them as loops. It unrolls loops of up to 64 constant steps, and the nested walk then became
    // one function of half a million lines that took 15 minutes to compile.
    function void build_grid(frame_context target, settings_t s);
      longint acc[6];
      for (int position = 0; position < GRID_ROWS * ZONE_COLUMNS; position++) begin
        int r;
        int zc;
        int zr0;
        int row_first;
        int row_last;
        int column_first;
        int column_last;
        r = position / ZONE_COLUMNS;
        zc = position % ZONE_COLUMNS;
        zr0 = r / 6;
        row_first = (zr0 > 6) ? zr0 - 6 : 0;
        row_last = (zr0 + 6 < ZONE_ROWS) ? zr0 + 6 : ZONE_ROWS - 1;
        column_first = (zc > 6) ? zc - 6 : 0;
        column_last = (zc + 6 < ZONE_COLUMNS) ? zc + 6 : ZONE_COLUMNS - 1;
        for (int k = 0; k < 6; k++) acc[k] = 0;
        for (int zr = row_first; zr <= row_last; zr++) begin
          int d;
          int v;
          d = r - 6 * zr;
          v = (d >= 3) ? d - 3 : 2 - d;
          for (int zcn = column_first; zcn <= column_last; zcn++) begin
            int level;
            int address;
            level = levels[zr * ZONE_COLUMNS + zcn];
            if (level == 0) continue;
            address = 13 * v + zcn - zc + 6;
            for (int k = 0; k < 6; k++) begin
              word_t word;
              int coefficient;
              word = coef[k / 2][address];
              coefficient = (k % 2) ? word[31:16] : word[15:0];
              acc[k] += longint'(level) * coefficient;
            end
          end
        end
        for (int k = 0; k < 6; k++) begin
          longint shifted;
          int x;
          int sample;
          word_t segment;
          shifted = acc[k] >> s.spread_shift;
          x = (shifted > 65535) ? 65535 : int'(shifted);
          segment = curve[x >> 8];
          sample = segment[15:0] + ((segment[31:16] * (x & 255)) >> 8);
          if (sample > 65535) sample = 65535;
          target.grid[r][6 * zc + k] = sample;
        end
      end
      target.grid_valid = 1;
    endfunction

    function void copy_grid(frame_context target, frame_context source);
      for (int r = 0; r < GRID_ROWS; r++)
        for (int g = 0; g < GRID_COLUMNS; g++) target.grid[r][g] = source.grid[r][g];
      target.grid_valid = 1;
    endfunction

    // hand-computed cases, run before any traffic
    function int self_check();
      int failures;
      int lum;
      failures = 0;
      if (reciprocal(4096, 65535) != 4096) failures++;
      if (reciprocal(8192, 65535) != 2048) failures++;
      if (reciprocal(2048, 65535) != 8192) failures++;
      if (reciprocal(0, 1234) != 1234) failures++;
      if (reciprocal(1, 65535) != 65535) failures++;
      if (reciprocal_entry(0) != 32768 || reciprocal_entry(64) != 16384) failures++;
      // interpolated reciprocal close to the exact one
      for (lum = 1024; lum < 65536; lum += 97) begin
        int exact;
        int got;
        exact = (1 << 24) / lum;
        got = reciprocal(lum, 65535);
        if (got > exact + 2 || got < exact - 8) failures++;
      end
      if (soft_clip(500, 768, 64) != 500) failures++;
      if (soft_clip(1024, 768, 128) != 896) failures++;
      if (soft_clip(16367, 768, 255) != 1023) failures++;
      if (scale_pixel(30'h3FF8_0000, 4096, 1023, 0) != 30'h3FF8_0000) failures++;
      if (scale_pixel(30'h3FF8_0000, 2048, 1023, 0) != 30'h1FF4_0000) failures++;
      begin
        int a;
        int b;
        int w;
        weights(4, 191, a, b, w);
        if (a != 0 || b != 0 || w != 0) failures++;
        weights(5, 191, a, b, w);
        if (a != 0 || b != 1 || w != 13) failures++;
        weights(14, 191, a, b, w);
        if (a != 0 || b != 1 || w != 243) failures++;
        weights(1914, 191, a, b, w);
        if (a != 190 || b != 191 || w != 243) failures++;
        weights(1915, 191, a, b, w);
        if (a != 191 || b != 191 || w != 0) failures++;
        weights(1079, 107, a, b, w);
        if (a != 107 || b != 107) failures++;
      end
      return failures;
    endfunction
  endclass

endpackage
