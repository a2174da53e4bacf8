module ldim_tb;
  import ldim_model_pkg::*;

  localparam int HISTORY = 32;
  localparam int LATENCY = 12;
  localparam int LINE_BLANK = 40;
  localparam int LEADING_BLANK = 24000;
  localparam int VSYNC_CLOCKS = 3000;
  localparam int SETTLE_NS = 4000;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int STATUS_TRIALS = 24;

  // clocks and resets
  logic pix_clk;
  logic cfg_clk;
  logic led_clk;
  logic scan_clk;
  logic pix_rst_n;
  logic cfg_rst_n;
  logic led_rst_n;
  real pix_period;

  // video
  logic        vin_de;
  logic        vin_hsync;
  logic        vin_vsync;
  logic [59:0] vin_data;
  logic        vout_de;
  logic        vout_hsync;
  logic        vout_vsync;
  logic [59:0] vout_data;

  // register port
  logic        cfg_req;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;

  // driver link
  logic        led_valid;
  logic        led_ready;
  logic [9:0]  led_zone;
  logic [11:0] led_level;

  // test
  logic       scan_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  ldim dut (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .led_clk(led_clk),
    .led_rst_n(led_rst_n),
    .scan_clk(scan_clk),
    .vin_de(vin_de),
    .vin_hsync(vin_hsync),
    .vin_vsync(vin_vsync),
    .vin_data(vin_data),
    .vout_de(vout_de),
    .vout_hsync(vout_hsync),
    .vout_vsync(vout_vsync),
    .vout_data(vout_data),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_irq(cfg_irq),
    .led_valid(led_valid),
    .led_ready(led_ready),
    .led_zone(led_zone),
    .led_level(led_level),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  ldim_model model;
  string test_name;
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("[%0t] ERROR %s", $realtime, message);
    if (failures == 60) begin
      $display("BENCH FAIL: %0d errors, run stopped", failures);
      $finish;
    end
  endfunction

  // clocks, each with its own phase
  initial begin
    string text;
    pix_clk = 0;
    cfg_clk = 0;
    led_clk = 0;
    scan_clk = 0;
    pix_period = 13.333;
    if ($value$plusargs("period_ns=%s", text)) pix_period = text.atoreal();
  end

  initial begin
    #1.1;
    forever begin
      pix_clk = 1;
      #(pix_period / 2.0);
      pix_clk = 0;
      #(pix_period / 2.0);
    end
  end

  initial begin
    #5.3;
    forever begin
      cfg_clk = 1;
      #20.0;
      cfg_clk = 0;
      #20.0;
    end
  end

  initial begin
    #11.9;
    forever begin
      led_clk = 1;
      #16.6665;
      led_clk = 0;
      #16.6665;
    end
  end

  // dark texture, a moving bright window, a grey ramp, highlights and colour bars
  function automatic bit [29:0] content(int frame, int x, int y);
    int red;
    int green;
    int blue;
    int left;
    int top;
    int texture;
    texture = ((x * 7 + y * 13 + frame * 29) ^ (x >> 2)) & 63;
    red = 40 + texture;
    green = 48 + (texture >> 1);
    blue = 64 + ((texture * 3) & 31);
    left = 160 + ((frame * 176) % 960);
    top = 100 + ((frame * 97) % 500);
    if (x >= left && x < left + 480 && y >= top && y < top + 360) begin
      red = 1000 - (x & 31);
      green = 930 + (y & 15);
      blue = 880;
    end else if (x >= 1440) begin
      green = 120 + ((y % 1080) * 2 / 3) + ((x - 1440) >> 3);
      red = green >> 1;
      blue = green >> 2;
    end
    if (y % 1080 >= 960) begin
      red = ((x / 240) & 1) ? 820 : 90;
      green = ((x / 240) & 2) ? 800 : 70;
      blue = ((x / 240) & 4) ? 780 : 60;
    end
    if ((((x >> 3) ^ (y >> 3)) & 127) == 5) begin
      red = 1023;
      green = 1023;
      blue = 1000;
    end
    return {red[9:0], green[9:0], blue[9:0]};
  endfunction

  // gaussian point-spread function and gamma-like curve
  function automatic bit [15:0] spread_value(int lane, int v, int dx);
    real h;
    real vz;
    h = dx + 0.5 - (lane + 0.5) / 6.0;
    vz = (v + 0.5) / 6.0;
    return 16'(int'(10000.0 * $exp(-(h * h + vz * vz) / 1.44)));
  endfunction

  function automatic bit [31:0] coefficient_word(int table_index, int address);
    int v;
    int dx;
    if (address >= 507) return 32'hDEAD_0000 | address;
    v = address / 13;
    dx = address % 13 - 6;
    return {spread_value(2 * table_index + 1, v, dx), spread_value(2 * table_index, v, dx)};
  endfunction

  function automatic int gamma_value(int x);
    real value;
    value = 64.0 + 6400.0 * ((x / 45000.0) ** 1.25);
    if (value > 65535.0) value = 65535.0;
    return int'(value);
  endfunction

  localparam int CURVE_GAMMA = 0;
  localparam int CURVE_IDENTITY = 1;
  localparam int CURVE_SPLIT = 2;

  // the split curve alternates between a low flat segment and one that overflows past 65535, so that
  // neighbouring grid samples differ widely and every pixel between them sees another gain
  function automatic bit [31:0] curve_word(int segment, int kind);
    int base;
    int slope;
    if (kind == CURVE_IDENTITY) return {16'd256, 16'(segment * 256)};
    if (kind == CURVE_SPLIT) return segment % 2 ? {16'hFFFF, 16'hFFF0} : {16'd0, 16'd440};
    base = gamma_value(segment * 256);
    slope = gamma_value(segment * 256 + 256) - base;
    return {16'(slope), 16'(base)};
  endfunction

  // video driver
  longint pix_cycle = 0;
  realtime pix_cycle_time = 0;
  longint judge_from = 0;
  bit model_running = 0;
  bit [59:0] history_data [HISTORY];
  bit [59:0] history_other [HISTORY];
  bit history_de [HISTORY];
  bit history_hsync [HISTORY];
  bit history_vsync [HISTORY];
  bit history_compensated [HISTORY];
  bit history_loose [HISTORY];
  int history_epoch [HISTORY];
  int history_line [HISTORY];
  int history_column [HISTORY];
  int video_frame_index = 0;
  int video_line = 0;
  int video_column = 0;
  longint next_edge_cycle = 0;
  int loose_epoch = -1;
  longint loose_pixels = 0;
  longint input_lines = 0;
  longint input_frames = 0;
  longint last_input_rise = 0;
  bit previous_input_de = 0;
  bit previous_input_vsync = 0;

  // the video follows a plan of frames and idle stretches. An always block drives it, because a task
  // that waits on every clock costs far more simulation time.
  typedef struct {
    int id;
    int lines;
    int leading;
    int odd_line_a;
    int odd_length_a;
    int odd_line_b;
    int odd_length_b;
    int short_first;
    int short_last;
  } frame_plan_t;

  localparam int PHASE_NONE = 0;
  localparam int PHASE_IDLE = 1;
  localparam int PHASE_LEADING = 2;
  localparam int PHASE_ACTIVE = 3;
  localparam int PHASE_BLANK = 4;

  frame_plan_t plan[$];
  frame_plan_t current;
  int phase = 0;
  int phase_count = 0;
  int line_length = 0;
  longint line_end_cycle = 0;
  int pulse = 0;
  longint idle_cycles = 0;
  event video_tick;

  // every other line from short_first to short_last is 958 clocks long
  function automatic void video_frame(int id, int lines = 1080, int leading = LEADING_BLANK,
                                      int odd_line_a = -1, int odd_length_a = 960,
                                      int odd_line_b = -1, int odd_length_b = 960,
                                      int short_first = -1, int short_last = -1);
    frame_plan_t entry;
    entry.id = id;
    entry.lines = lines;
    entry.leading = leading;
    entry.odd_line_a = odd_line_a;
    entry.odd_length_a = odd_length_a;
    entry.odd_line_b = odd_line_b;
    entry.odd_length_b = odd_length_b;
    entry.short_first = short_first;
    entry.short_last = short_last;
    plan.push_back(entry);
  endfunction

  // a plan entry with a negative id is an idle stretch of that many clocks
  function automatic void video_idle(int cycles);
    frame_plan_t entry;
    entry.id = -1;
    entry.lines = 0;
    entry.leading = cycles;
    entry.odd_line_a = -1;
    entry.odd_length_a = 0;
    entry.odd_line_b = -1;
    entry.odd_length_b = 0;
    entry.short_first = -1;
    entry.short_last = -1;
    plan.push_back(entry);
  endfunction

  function automatic bit video_done();
    return phase == PHASE_NONE && plan.size() == 0;
  endfunction

  always @(negedge pix_clk) begin
    bit de;
    bit hsync;
    bit vsync;
    bit [59:0] data;
    if (phase == PHASE_NONE && plan.size() > 0) begin
      current = plan.pop_front();
      phase_count = 0;
      if (current.id < 0) begin
        phase = PHASE_IDLE;
      end else begin
        phase = PHASE_LEADING;
        video_frame_index++;
        video_line = -1;
        pulse = (current.leading < 2 * VSYNC_CLOCKS) ? current.leading / 2 : VSYNC_CLOCKS;
        if (current.lines == 0) next_edge_cycle = pix_cycle + 1 + current.leading;
      end
    end
    de = 0;
    hsync = 0;
    vsync = 0;
    data = junk();
    case (phase)
      PHASE_LEADING: begin
        hsync = (phase_count % 1000) < 8;
        vsync = phase_count < pulse;
        phase_count++;
        if (phase_count == current.leading) begin
          phase_count = 0;
          if (current.lines > 0) start_line(0);
          else phase = PHASE_NONE;
        end
      end
      PHASE_ACTIVE: begin
        de = 1;
        video_column = phase_count;
        data = {content(current.id, 2 * phase_count + 1, video_line), content(current.id, 2 * phase_count, video_line)};
        phase_count++;
        if (phase_count == line_length) begin
          phase = PHASE_BLANK;
          phase_count = 0;
        end
      end
      PHASE_BLANK: begin
        hsync = phase_count >= 8 && phase_count < 16;
        phase_count++;
        if (phase_count == LINE_BLANK) begin
          phase_count = 0;
          if (video_line + 1 < current.lines) start_line(video_line + 1);
          else phase = PHASE_NONE;
        end
      end
      PHASE_IDLE: begin
        hsync = (idle_cycles % 1000) < 8;
        phase_count++;
        if (phase_count >= current.leading) phase = PHASE_NONE;
      end
      default: hsync = (idle_cycles % 1000) < 8;
    endcase
    idle_cycles++;
    drive(de, hsync, vsync, data);
  end

  function automatic void start_line(int line);
    phase = PHASE_ACTIVE;
    video_line = line;
    line_length = 960;
    if (line == current.odd_line_a) line_length = current.odd_length_a;
    if (line == current.odd_line_b) line_length = current.odd_length_b;
    if (current.short_first >= 0 && line >= current.short_first && line <= current.short_last
        && (line - current.short_first) % 2 == 0)
      line_length = 958;
    line_end_cycle = pix_cycle + 2 + line_length;
    if (line == current.lines - 1) next_edge_cycle = pix_cycle + 2 + line_length + LINE_BLANK;
  endfunction

  // inputs change at the falling edge, so the block samples them at the next rising edge whatever the
  // order of processes. The outputs are checked at the same falling edge before the inputs change.
  function automatic void drive(bit de, bit hsync, bit vsync, bit [59:0] data);
    bit [59:0] expected;
    bit [59:0] other;
    int slot;
    pix_cycle++;
    pix_cycle_time = $realtime + pix_period / 2.0;
    check_outputs();
    vin_de = de;
    vin_hsync = hsync;
    vin_vsync = vsync;
    vin_data = data;
    if (model_running) begin
      model.step(de, vsync, data, pix_cycle_time, expected, other);
      note_events(model.take_events());
    end else begin
      expected = de ? data : 60'd0;
      other = expected;
    end
    slot = int'(pix_cycle % HISTORY);
    history_data[slot] = expected;
    history_other[slot] = other;
    history_de[slot] = de;
    history_hsync[slot] = hsync;
    history_vsync[slot] = vsync;
    history_compensated[slot] = model_running && model.context_main.grid_valid;
    history_loose[slot] = model_running && model.frames_seen == loose_epoch;
    history_epoch[slot] = model.frames_seen;
    history_line[slot] = video_line;
    history_column[slot] = video_column;
    if (pix_cycle >= judge_from) begin
      if (de && !previous_input_de) begin
        input_lines++;
        last_input_rise = pix_cycle;
      end
      if (vsync && !previous_input_vsync) input_frames++;
    end
    previous_input_de = de;
    previous_input_vsync = vsync;
    if (pix_cycle % 256 == 0) -> video_tick;
  endfunction

  function automatic bit [59:0] junk();
    return {pix_cycle[29:0] ^ 30'h2AAA_AAAA, ~pix_cycle[29:0]};
  endfunction

  // outputs against the input 12 clocks before
  longint output_lines = 0;
  longint output_frames = 0;
  longint output_pixels = 0;
  longint compensated_pixels = 0;
  longint compensated_clocks = 0;
  int latency_measured = 0;
  bit previous_vout_de = 0;
  bit previous_vout_vsync = 0;
  int choice_epoch = 0;
  int choice = 0;
  int choices_made = 0;

  function automatic void check_outputs();
    if (pix_cycle > 4) begin
      if (!pix_rst_n) begin
        if (vout_de || vout_hsync || vout_vsync || vout_data != 0) fail("video outputs not 0 during pixel reset");
      end else if (pix_cycle > LATENCY) begin
        int slot;
        longint source;
        source = pix_cycle - LATENCY;
        slot = int'(source % HISTORY);
        if (source < judge_from) begin
          if ((vout_de || vout_hsync || vout_vsync || vout_data != 0)
              && !(vout_de == history_de[slot] && vout_hsync == history_hsync[slot]
                   && vout_vsync == history_vsync[slot] && vout_data == history_data[slot]))
            fail("video outputs after the pixel reset neither 0 nor the delayed input");
        end else begin
          if (vout_de != history_de[slot] || vout_hsync != history_hsync[slot] || vout_vsync != history_vsync[slot])
            fail($sformatf("syncs: got de %b hs %b vs %b, expected %b %b %b (input cycle %0d)",
                           vout_de, vout_hsync, vout_vsync, history_de[slot], history_hsync[slot],
                           history_vsync[slot], source));
          check_data(slot);
          if (vout_de && !previous_vout_de) begin
            output_lines++;
            if (latency_measured < 0) latency_measured = int'(pix_cycle - last_input_rise);
          end
          if (vout_vsync && !previous_vout_vsync) output_frames++;
          if (vout_de) begin
            output_pixels += 2;
            if (history_compensated[slot]) begin
              compensated_clocks++;
              compensated_pixels += 2;
            end
          end
        end
      end
    end
    previous_vout_de = vout_de;
    previous_vout_vsync = vout_vsync;
  endfunction

  function automatic void check_data(int slot);
    bit [59:0] wanted;
    if (history_loose[slot]) begin
      if (history_de[slot]) loose_pixels += 2;
      return;
    end
    if (history_data[slot] == history_other[slot]) begin
      wanted = history_data[slot];
    end else begin
      if (history_epoch[slot] != choice_epoch) begin
        choice_epoch = history_epoch[slot];
        choice = -1;
      end
      if (choice < 0) begin
        if (vout_data == history_data[slot]) choice = 0;
        else if (vout_data == history_other[slot]) choice = 1;
        if (choice >= 0) begin
          choices_made++;
          $display("[%0t] frame %0d uses the %s configuration", $realtime, choice_epoch - 1,
                   choice ? "newer" : "older");
        end
      end
      wanted = (choice == 1) ? history_other[slot] : history_data[slot];
    end
    if (vout_data != wanted)
      fail($sformatf("pixel pair at line %0d clock %0d: got %h expected %h%s", history_line[slot],
                     history_column[slot], vout_data, wanted,
                     history_data[slot] != history_other[slot] ? " (one configuration throughout the frame)" : ""));
  endfunction

  // status and interrupt
  bit [3:0] status_expected = 0;
  realtime status_changed = 0;

  function automatic void note_events(bit [3:0] seen);
    if (seen == 0) return;
    status_expected |= seen;
    status_changed = $realtime;
    $display("[%0t] frame check raises %b (frame %0d, line %0d)", $realtime, seen, video_frame_index, video_line);
  endfunction

  function automatic bit irq_expected();
    return (status_expected & model.registers[REG_IRQ_ENABLE][3:0]) != 0;
  endfunction

  // register port
  bit cfg_late_ack_allowed = 0;
  int acks = 0;
  int ack_timing_errors = 0;
  bit previous_ack = 0;
  bit [7:0] irq_history = 0;
  realtime cfg_reset_release = 0;
  int transfers = 0;

  always @(negedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if ($realtime > 200.0 && (cfg_ack || cfg_rdata != 0 || cfg_irq)) fail("register port outputs not 0 during cfg reset");
    end else begin
      if (!cfg_ack && cfg_rdata != 0) fail($sformatf("cfg_rdata %h without cfg_ack", cfg_rdata));
      if (cfg_ack && previous_ack) fail("cfg_ack high for two cycles");
      if (cfg_ack) acks++;
      irq_history = {irq_history[6:0], cfg_irq};
      if ($realtime - status_changed > SETTLE_NS && $realtime - cfg_reset_release > SETTLE_NS
          && cfg_irq != irq_expected())
        fail($sformatf("cfg_irq %b, expected %b (STATUS %b, IRQ_ENABLE %b)", cfg_irq, irq_expected(),
                       status_expected, model.registers[REG_IRQ_ENABLE][3:0]));
    end
    previous_ack = cfg_ack;
  end

  // the requester changes its outputs at the falling edge and sees cfg_ack there. With keep it holds the
  // old request through the edge that ends the ack cycle, like a registered requester that sees the ack
  // one edge late; the block must not start a transfer at that edge.
  bit cfg_holding = 0;

  // Every transfer runs in one requester process, so its code stands once. The simulator inlines a task
  // at each call, and the hundred-odd calls of the runs took most of the bench's build time.
  bit request_busy = 0;
  bit request_write;
  bit [11:0] request_address;
  bit [31:0] request_data;
  bit request_keep;
  bit request_check;
  bit [31:0] response_data;

  task automatic cfg_transfer(bit write, bit [11:0] address, bit [31:0] data, output bit [31:0] read_data,
                              input bit keep = 1'b0, input bit check = 1'b0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_keep = keep;
    request_check = check;
    request_busy = 1;
    wait (!request_busy);
    read_data = response_data;
  endtask

  initial forever begin
    int edges;
    int expected_edges;
    realtime ack_time;
    wait (request_busy);
    @(negedge cfg_clk);
    cfg_holding = 0;
    cfg_req = 1;
    cfg_we = request_write;
    cfg_addr = request_address;
    cfg_wdata = request_write ? request_data : $urandom;
    expected_edges = is_table(request_address) ? 4 : 2;
    edges = 0;
    do begin
      @(negedge cfg_clk);
      edges++;
      if (edges > 200) begin
        fail($sformatf("no cfg_ack for address %h", request_address));
        break;
      end
    end while (!cfg_ack);
    response_data = cfg_rdata;
    ack_time = $realtime - 20.0;
    if (edges != expected_edges && !cfg_late_ack_allowed) begin
      ack_timing_errors++;
      if (ack_timing_errors <= 3)
        fail($sformatf("cfg_ack for address %h after %0d edges, expected %0d", request_address, edges, expected_edges));
    end
    transfers++;
    if (request_write) begin
      model.register_write(request_address, request_data, ack_time);
      if (request_address == REG_STATUS) begin
        status_expected &= ~request_data[3:0];
        status_changed = $realtime;
      end
      if (request_address == REG_IRQ_ENABLE) status_changed = $realtime;
    end
    if (request_keep) begin
      // held through the next edge; dropped at the falling edge after it unless a new transfer took over
      cfg_holding = 1;
      fork
        begin
          @(negedge cfg_clk);
          if (cfg_holding) begin
            cfg_holding = 0;
            cfg_req = 0;
            cfg_we = 0;
            cfg_wdata = 0;
          end
        end
      join_none
    end else begin
      cfg_req = 0;
      cfg_we = 0;
      cfg_wdata = 0;
    end
    if (request_check) check_read(request_address, response_data);
    request_busy = 0;
  end

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit keep = 1'b0);
    bit [31:0] ignored;
    cfg_transfer(1, address, data, ignored, keep);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data, input bit keep = 1'b0);
    cfg_transfer(0, address, 32'd0, data, keep);
  endtask

  function automatic bit [31:0] expected_register(bit [11:0] address);
    if (is_table(address)) return model.table_read(address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_STATUS: return {28'd0, status_expected};
      REG_FRAMES: return model.frames_value();
      REG_STATE: return model.state_value();
      default: return (address < 16) ? model.registers[address] : 32'd0;
    endcase
  endfunction

  int row_cycles = 0;

  // Address lists are queues, so the loops over them stay loops. The simulator unrolls a loop of a
  // few constant steps, and with the transfer task inlined in every step the runs took minutes to build.
  typedef bit [11:0] address_list_t[$];

  function automatic address_list_t register_span(bit [11:0] first, bit [11:0] last);
    address_list_t span;
    for (int a = first; a <= last; a++) span.push_back(12'(a));
    return span;
  endfunction

  function automatic void check_read(bit [11:0] address, bit [31:0] value);
    bit [31:0] wanted;
    if (address == REG_ROW_CYCLES) begin
      row_cycles = value;
      if (model.grids_built == 0 && value != 0) fail($sformatf("ROW_CYCLES %0d before any grid row", value));
      if (model.grids_built > 0 && (value < 5408 || value > 5460))
        fail($sformatf("ROW_CYCLES %0d outside 5408 to 5460", value));
    end else begin
      wanted = expected_register(address);
      if (value != wanted) fail($sformatf("register %h reads %h, expected %h", address, value, wanted));
    end
  endfunction

  // the read is compared in the requester process, as it returns
  task automatic check_register(bit [11:0] address, input bit keep = 1'b0);
    bit [31:0] value;
    cfg_transfer(0, address, 32'd0, value, keep, 1'b1);
  endtask

  task automatic check_status(bit [3:0] wanted);
    if (status_expected != wanted) fail($sformatf("model STATUS %b, the run expects %b", status_expected, wanted));
    check_register(REG_STATUS);
    if (cfg_irq != irq_expected()) fail($sformatf("cfg_irq %b with STATUS %b", cfg_irq, status_expected));
  endtask

  task automatic clear_status(bit [3:0] bits);
    reg_write(REG_STATUS, {28'd0, bits});
    repeat (3) @(posedge cfg_clk);
    check_register(REG_STATUS);
    if (cfg_irq != irq_expected()) fail($sformatf("cfg_irq %b after clearing %b", cfg_irq, bits));
  endtask

  task automatic check_state();
    check_register(REG_STATE);
    check_register(REG_FRAMES);
    check_register(REG_ROW_CYCLES);
  endtask

  task automatic load_tables(int curve = CURVE_GAMMA);
    for (int i = 0; i < 1536; i++) reg_write(COEF_BASE + 12'(i), coefficient_word(i / 512, i % 512), 1'b1);
    for (int s = 0; s < 256; s++) reg_write(CURVE_BASE + 12'(s), curve_word(s, curve), s < 255);
  endtask

  task automatic configure(bit [31:0] blend = 32'h0000_00A0, bit [31:0] spatial = 32'h0010_1C50,
                           bit [31:0] temporal = 32'h0000_0060, bit [31:0] level_min = 32'h0000_0080,
                           bit [31:0] spread = 32'd12, bit [31:0] gain_max = 32'h0000_2800,
                           bit [31:0] clip = 32'h0050_0300);
    reg_write(REG_BLEND, blend, 1'b1);
    reg_write(REG_SPATIAL, spatial, 1'b1);
    reg_write(REG_TEMPORAL, temporal, 1'b1);
    reg_write(REG_LEVEL_MIN, level_min, 1'b1);
    reg_write(REG_SPREAD, spread, 1'b1);
    reg_write(REG_GAIN_MAX, gain_max, 1'b1);
    reg_write(REG_CLIP, clip, 1'b1);
    reg_write(REG_IRQ_ENABLE, 32'hF);
  endtask

  task automatic enable(bit on);
    reg_write(REG_CTRL, {31'd0, on});
  endtask

  // driver link
  int ready_mode = 0;
  int ready_after = 0;
  bit ready_random = 0;
  longint words_received = 0;
  bit hold_pending = 0;
  bit [9:0] held_zone = 0;
  bit [11:0] held_level = 0;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_UNTIL = 2;

  always @(posedge led_clk) begin
    case (ready_mode)
      READY_HIGH: led_ready <= 1;
      READY_UNTIL: led_ready <= words_received < ready_after && (!ready_random || ($urandom % 4) != 0);
      default: led_ready <= 0;
    endcase
  end

  always @(negedge led_clk) begin
    if (!led_rst_n || !pix_rst_n) begin
      if ($realtime > 200.0 && led_valid) fail("led_valid during a reset");
      hold_pending = 0;
    end else begin
      if (hold_pending && (!led_valid || led_zone != held_zone || led_level != held_level))
        fail($sformatf("offered word changed before it was taken: zone %0d level %0d, then valid %b zone %0d level %0d",
                       held_zone, held_level, led_valid, led_zone, led_level));
      hold_pending = 0;
      if (led_valid && led_ready) begin
        string problem;
        problem = model.receive(led_zone, led_level);
        if (problem != "") fail(problem);
        words_received++;
      end else if (led_valid) begin
        hold_pending = 1;
        held_zone = led_zone;
        held_level = led_level;
      end
    end
  end

  // resets
  task automatic pixel_reset(int cycles);
    #3.7;
    pix_rst_n = 0;
    model_running = 0;
    judge_from = NEVER;
    model.pixel_reset();
    hold_pending = 0;
    $display("[%0t] pix_rst_n asserted", $realtime);
    repeat (cycles) @(posedge pix_clk);
    #5.1;
    pix_rst_n = 1;
    model_running = 1;
    judge_from = pix_cycle + 5;
    $display("[%0t] pix_rst_n released", $realtime);
  endtask

  task automatic config_reset(int cycles);
    #7.9;
    cfg_rst_n = 0;
    status_expected = 0;
    status_changed = $realtime;
    $display("[%0t] cfg_rst_n asserted", $realtime);
    repeat (cycles) @(posedge cfg_clk);
    #3.3;
    cfg_rst_n = 1;
    cfg_reset_release = $realtime;
    model.register_reset_all($realtime + 120.0);
    $display("[%0t] cfg_rst_n released", $realtime);
  endtask

  task automatic link_hold();
    #9.2;
    led_rst_n = 0;
    model.link_reset();
    hold_pending = 0;
    $display("[%0t] led_rst_n asserted", $realtime);
  endtask

  task automatic link_reset(int cycles, bit ready_at_release);
    link_hold();
    repeat (cycles) @(posedge led_clk);
    if (ready_at_release) ready_mode = READY_HIGH;
    #4.4;
    led_rst_n = 1;
    model.link_release(1'b0);
    $display("[%0t] led_rst_n released", $realtime);
  endtask

  // The release of a held link reset goes in one clock after the rising edge that samples the leading
  // edge of the frame. It takes two clocks through its synchronizer, and the level unit starts two
  // clocks after that sample, so both reach the sequencer in the same clock.
  task automatic link_release_at_level_start(int frame);
    wait (video_frame_index == frame);
    #(pix_period + 1.0);
    led_rst_n = 1;
    model.link_release(1'b1);
    $display("[%0t] led_rst_n released in the clock after the leading edge of frame %0d", $realtime, frame);
  endtask

  // release of the power-on resets, each at its own time
  task automatic power_on();
    #310.3;
    cfg_rst_n = 1;
    cfg_reset_release = $realtime;
    #23.9;
    led_rst_n = 1;
    #41.2;
    pix_rst_n = 1;
    model_running = 1;
    judge_from = pix_cycle + 5;
  endtask

  // synchronisation with the video
  // waits wake on a coarse tick from the driver, because a wait on the cycle count costs every clock

  task automatic wait_video(int frame, int line);
    while (!(video_frame_index > frame || (video_frame_index == frame && video_line >= line))) @(video_tick);
  endtask

  task automatic wait_cycle(longint target);
    while (pix_cycle < target) @(video_tick);
  endtask

  task automatic wait_pix(int cycles);
    wait_cycle(pix_cycle + cycles);
  endtask

  // time of the pix_clk edge that samples the next vertical sync leading edge
  function automatic realtime next_edge_time();
    return pix_cycle_time + (next_edge_cycle - pix_cycle) * pix_period;
  endfunction

  // a register write whose cfg_ack rises within one cfg_clk cycle before (or after) that edge
  task automatic write_at_edge(bit [11:0] address, bit [31:0] data, bit after);
    realtime edge_at;
    realtime drive_at;
    realtime ack_at;
    wait_cycle(next_edge_cycle - 400);
    edge_at = next_edge_time();
    forever begin
      @(negedge cfg_clk);
      drive_at = $realtime + 40.0;
      ack_at = drive_at + 60.0;
      if (!after && ack_at < edge_at - 1.0 && ack_at + 40.0 >= edge_at) break;
      if (after && ack_at > edge_at + 1.0 && ack_at - 40.0 <= edge_at) break;
    end
    reg_write(address, data);
    if (after) $display("[%0t] cfg_ack %0.1f ns after the leading edge", $realtime, ack_at - edge_at);
    else $display("[%0t] cfg_ack %0.1f ns before the leading edge", $realtime, edge_at - ack_at);
  endtask

  // end of run
  task automatic finish_run();
    video_idle(LATENCY + 8);
    while (!video_done()) @(video_tick);
    repeat (3) @(negedge cfg_clk);
    if (acks != transfers) fail($sformatf("%0d cfg_ack cycles for %0d transfers", acks, transfers));
    if (ack_timing_errors > 0) fail($sformatf("%0d of %0d transfers acknowledged at the wrong edge", ack_timing_errors, transfers));
    if (output_lines != input_lines)
      fail($sformatf("output lines %0d, input lines %0d", output_lines, input_lines));
    if (output_frames != input_frames)
      fail($sformatf("output frames %0d, input frames %0d", output_frames, input_frames));
    $display("output: %0d frames, %0d lines, %0d pixels, %0d compensated", output_frames, output_lines,
             output_pixels, compensated_pixels);
    $display("link: %0d words in %0d sets, %0d skipped; model: %0d first runs, %0d filtered runs",
             words_received, model.sets.size(), model.skips, model.first_runs, model.level_runs);
    if (loose_pixels > 0) $display("%0d pixels not compared in the frame of a table write", loose_pixels);
    $display("gains: %0d above 1, %0d below 1, %0d at gain_max, %0d clipped", model.context_main.gains_above,
             model.context_main.gains_below, model.context_main.gains_limited, model.context_main.pixels_clipped);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", failures);
    $finish;
  endtask

  task automatic expect_link_idle(string when);
    if (model.sending >= 0 || model.pending >= 0)
      fail($sformatf("%s: level set %0d still due on the link (%0d words of it received)", when,
                     model.sending >= 0 ? model.sending : model.pending, model.receive_position));
  endtask

  // Trials of a STATUS write of 1 against a line-length event. cfg_irq rises at the edge that sets the
  // bit, so a rise in the cfg_ack cycle of the write shows that the event and the clear met there, and
  // the bit must then stay set. The write moves one cycle later at each trial, over a range of offsets
  // from the end of the line that holds the event's arrival.
  task automatic status_clear_trials(int frame, int first_line, int trials, int first_offset, int offsets);
    int met;
    met = 0;
    for (int k = 0; k < trials; k++) begin
      realtime line_end;
      bit [1:0] irq;
      string outcome;
      wait_video(frame, first_line + 2 * k);
      line_end = pix_cycle_time + (line_end_cycle - pix_cycle) * pix_period;
      do @(negedge cfg_clk); while ($realtime + 100.0 < line_end + (first_offset + k % offsets) * CFG_PERIOD_NS);
      reg_write(REG_STATUS, 32'h8);
      #1.0;
      irq = irq_history[1:0];
      if (irq[1]) begin
        outcome = "an earlier cycle, bit cleared";
      end else if (irq[0]) begin
        outcome = "the same cycle, bit kept";
        met++;
        status_expected |= 4'b1000;
      end else begin
        outcome = "a later cycle, bit set again";
        status_expected |= 4'b1000;
      end
      status_changed = $realtime;
      $display("[%0t] STATUS clear acknowledged %0.1f ns after a short line ends: event in %s", $realtime,
               $realtime - 20.0 - line_end, outcome);
      repeat (25) @(posedge cfg_clk);
      check_status(status_expected);
      if (status_expected[3]) clear_status(4'b1000);
    end
    $display("STATUS clear and line-length event in the same cycle: %0d of %0d trials", met, trials);
    if (met == 0) fail("no STATUS clear met its event in the same cycle");
  endtask

  // new coefficient words for v = 1 and a new curve, written while the engine computes grid row 52,
  // which reads them. Row 52 starts at line 505 and takes 5,428 clocks.
  task automatic table_write_in_row(int frame, int curve);
    wait_video(frame, 505);
    loose_epoch = model.frames_seen;
    for (int i = 0; i < 39; i++) begin
      bit [31:0] word;
      word = coefficient_word(i / 13, 13 + i % 13);
      reg_write(COEF_BASE + 12'((i / 13) * 512 + 13 + i % 13), {1'b0, word[31:17], 1'b0, word[15:1]}, 1'b1);
    end
    for (int s = 0; s < 256; s++) reg_write(CURVE_BASE + 12'(s), curve_word(s, curve), s < 255);
    if (video_frame_index != frame || video_line > 510)
      fail($sformatf("the table writes lasted until line %0d, beyond grid row 52", video_line));
    $display("[%0t] tables written during grid row 52 of frame %0d", $realtime, frame);
  endtask

  // runs

  // sustained video, the link stalled over three level sets and writes at the capture points, also the
  // power workload
  task automatic run_workload();
    bit [31:0] early_gain;
    realtime edge_at;
    ready_mode = READY_UNTIL;
    ready_random = 1;
    ready_after = 100;
    video_idle(64);
    for (int f = 0; f < 3; f++) video_frame(f);
    video_frame(3, 40);
    power_on();
    load_tables();
    configure();
    enable(1);

    // one write well before and one within a cycle of the edge that ends frame 0
    wait_video(0, 1079);
    wait_cycle(next_edge_cycle - 700);
    edge_at = next_edge_time();
    while ($realtime + 160.0 < edge_at - 30 * CFG_PERIOD_NS) @(posedge cfg_clk);
    early_gain = 32'h2400;
    reg_write(REG_GAIN_MAX, early_gain);
    write_at_edge(REG_CLIP, 32'h0030_0200, 1'b0);

    wait_video(1, 20);
    check_status(0);
    check_state();
    if (model.taken.gain_max != early_gain) fail("model: the write 30 cycles before the edge was not taken");

    // one write a cycle after the edge that ends frame 1
    wait_video(1, 1079);
    write_at_edge(REG_GAIN_MAX, 32'h1C00, 1'b1);
    wait_video(2, 20);
    check_state();
    if (model.taken.gain_max != early_gain) fail("model: the write after the edge was taken");

    wait_video(3, 10);
    check_state();
    if (model.skips != 1) fail($sformatf("model: %0d skipped sets, expected 1", model.skips));
    ready_mode = READY_HIGH;
    wait_video(3, 35);
    check_state();
    check_status(0);
    expect_link_idle("after the stall");
    if (words_received != 2 * ZONES) fail($sformatf("%0d words received, expected %0d", words_received, 2 * ZONES));
    if (model.sets.size() != 3) fail($sformatf("%0d level sets, expected 3", model.sets.size()));
    if (model.edges_ambiguous != 1) fail($sformatf("model: %0d ambiguous edges, expected 1", model.edges_ambiguous));
    if (choices_made != 1) fail($sformatf("%0d frames chose between two configurations, expected 1", choices_made));
    if (model.context_main.gains_above == 0 || model.context_main.gains_below == 0
        || model.context_main.gains_limited == 0 || model.context_main.pixels_clipped == 0)
      fail("the workload did not reach gains above and below 1, gain_max and the soft clip");
    $display("FIGURE pixels_per_cycle %0.3f", real'(compensated_pixels) / real'(compensated_clocks));
    $display("FIGURE grid_row_cycles %0d", row_cycles);
    $display("FIGURE latency_cycles %0d", latency_measured);
  endtask

  // line-length and frame-marker errors, with the link stalled across the early, duplicate and late edges
  task automatic run_frame_errors();
    ready_mode = READY_HIGH;
    video_idle(64);
    video_frame(0);
    video_frame(1, 60, LEADING_BLANK, 5, 958, 15, 1030);
    video_frame(2, 0, 23000);
    video_frame(3, 3050, .short_first(1100), .short_last(1100 + 2 * (STATUS_TRIALS - 1)));
    video_frame(4, 40);
    power_on();

    // strong spatial weights and a small shift saturate the filter and the engine, the split curve
    // overflows, and the high gain limit with a low knee drives the soft clip near its widest input
    load_tables(CURVE_SPLIT);
    configure(.spatial(32'h0030_60C0), .temporal(32'h100), .spread(32'd10), .gain_max(32'hFFFF),
              .clip(32'h00FF_0040));
    enable(1);
    wait_video(0, 1000);
    ready_mode = READY_LOW;

    // short line, then a long line with its interrupt masked
    wait_video(1, 8);
    check_status(4'b1000);
    clear_status(4'b1000);
    reg_write(REG_IRQ_ENABLE, 32'h7);
    wait_video(1, 18);
    check_status(4'b1000);
    clear_status(4'b1000);
    reg_write(REG_IRQ_ENABLE, 32'hF);

    // early vertical sync after 60 lines
    wait_video(2, -1);
    wait_pix(2000);
    check_status(4'b0001);
    clear_status(4'b0001);

    // duplicate vertical sync, 23,000 clocks after the one before
    wait_video(3, -1);
    wait_pix(2000);
    check_status(4'b0001);
    clear_status(4'b0001);
    check_state();

    // late frame, then the link released
    wait_video(3, 1090);
    check_status(4'b0010);
    clear_status(4'b0010);
    ready_mode = READY_HIGH;

    // STATUS clears against the line-length events of short lines
    status_clear_trials(3, 1100, STATUS_TRIALS, 5, 6);
    check_status(4'b0000);

    // missing vertical sync raised, cleared and raised again while no frame starts
    wait_video(3, 1490);
    check_status(4'b0100);
    clear_status(4'b0100);
    wait_video(3, 2200);
    check_status(4'b0000);
    check_state();
    expect_link_idle("after the stall");
    wait_video(3, 2990);
    check_status(4'b0100);
    clear_status(4'b0100);

    wait_video(4, 30);
    check_status(0);
    check_state();
    expect_link_idle("after the error frames");
    if (model.sets.size() != 1) fail($sformatf("%0d level sets, expected 1", model.sets.size()));
    if (words_received != ZONES) fail($sformatf("%0d words received, expected %0d", words_received, ZONES));
  endtask

  // each domain's reset alone in mid-traffic. The link reset comes with the FIFO full, the register reset
  // with a request held across the release, and the pixel reset with the video running through it and
  // the link stalled on an offered word. Then a table write while the grid is computed, a link reset
  // released in the clock in which the level unit starts, and a late frame of 1,081 lines.
  task automatic run_resets();
    bit [31:0] value;
    realtime acked;
    int ack_edge;
    int good_frames;
    address_list_t addresses;
    ready_mode = READY_UNTIL;
    ready_after = 100;
    video_idle(64);
    video_frame(0);
    video_frame(1, 160);
    video_frame(2);
    video_frame(3);
    video_frame(4, 1081);
    video_frame(5, 40);
    power_on();
    load_tables();
    configure(.blend(32'h60), .spread(32'd11));
    enable(1);

    // driver link, stalled again after 300 words of the resent set
    wait_video(1, 20);
    if (words_received != 100) fail($sformatf("%0d words before the stall, expected 100", words_received));
    check_register(REG_STATE);
    ready_after = 400;
    link_reset(5, 1'b0);
    wait_video(1, 40);
    if (words_received != 400) fail($sformatf("%0d words received, expected 400", words_received));
    if (model.sending < 0) fail("model: the resent set is not held on the link");
    check_state();
    check_status(0);

    // register port. The release takes two edges through the synchronizer, so the held read starts
    // at the third rising edge after it and is acknowledged at the fourth.
    wait_video(1, 50);
    fork
      config_reset(9);
      begin
        @(posedge cfg_clk);
        #2.0;
        cfg_late_ack_allowed = 1;
        reg_read(REG_BLEND, value);
        cfg_late_ack_allowed = 0;
        acked = $realtime - 20.0;
        ack_edge = int'((acked - (cfg_reset_release - 3.3)) / CFG_PERIOD_NS);
        if ($realtime < cfg_reset_release) fail("a transfer was acknowledged during cfg reset");
        if (ack_edge != 4)
          fail($sformatf("the held request was acknowledged at rising edge %0d after the release, expected 4", ack_edge));
        if (value != 32'h80) fail($sformatf("BLEND reads %h after cfg reset", value));
      end
    join
    addresses = register_span(REG_ID, REG_ROW_CYCLES);
    foreach (addresses[i]) check_register(addresses[i], i < addresses.size() - 1);
    for (int a = 0; a < 1792; a += 61) check_register(CURVE_BASE + 12'(a));
    check_status(0);

    // the register reset cleared enable, so set it again with other settings before the pixel resets,
    // which must not bring back the reset values. The tables stay, because the engine still runs.
    configure(.blend(32'hFF), .temporal(32'h1FF), .level_min(32'h400), .spread(32'd13),
              .gain_max(32'h1800), .clip(32'h0080_0380));
    enable(1);
    if (video_frame_index != 1 || video_line >= 100) fail("the settings were not written again before line 100");

    // pixel domain, once long and once for two clocks in mid-line, shorter than the pixel pipeline
    wait_video(1, 100);
    pixel_reset(37);
    ready_mode = READY_HIGH;
    wait_video(1, 110);
    check_state();
    check_status(0);
    wait_video(1, 112);
    while (!(phase == PHASE_ACTIVE && phase_count > 100 && phase_count < 800)) @(negedge pix_clk);
    pixel_reset(2);
    wait_video(1, 120);
    check_state();
    check_status(0);
    if (words_received != 400) fail($sformatf("%0d words received by the pixel resets, expected 400", words_received));

    wait_video(2, 20);
    check_state();
    check_status(0);
    if (model.context_main.grid_valid) fail("model: grid valid in the frame after the resets");
    wait_video(3, 20);
    check_state();
    check_status(0);
    if (model.first_runs != 2) fail($sformatf("%0d first level runs, expected 2", model.first_runs));
    if (!model.context_main.grid_valid) fail("model: no compensation in the frame after the measured frame");
    if (model.taken.gain_max != 32'h1800) fail("model: the programmed gain_max is not in force after the pixel reset");

    // tables written while compensating: only this frame may differ, the next uses the new tables
    table_write_in_row(3, CURVE_IDENTITY);
    wait_video(3, 1000);
    expect_link_idle("before the link reset");

    // link held across the leading edge and released as the level unit starts, so the set it held
    // is superseded by the new one
    wait_video(3, 1070);
    link_hold();
    link_release_at_level_start(4);
    wait_video(4, 30);
    check_state();
    check_status(0);
    expect_link_idle("after the release at the level start");
    if (model.skips != 1) fail($sformatf("model: %0d skipped sets, expected 1", model.skips));
    if (model.level_runs != 1) fail($sformatf("model: %0d filtered level runs, expected 1", model.level_runs));
    if (words_received != 400 + 2 * ZONES) fail($sformatf("%0d words received, expected %0d", words_received, 400 + 2 * ZONES));
    good_frames = model.good_frames;

    // late at its 1,081st line, then a leading edge and no missing error
    wait_video(5, 20);
    check_status(4'b0010);
    clear_status(4'b0010);
    check_state();
    if (model.good_frames != good_frames || model.level_runs != 1 || model.sets.size() != 3)
      fail("model: a level update after the late frame");
    if (!model.context_main.grid_valid) fail("model: no compensation after the late frame");
  endtask

  // every register and table word, back-to-back transfers, write-one-to-clear
  task automatic run_register_port();
    int table_errors;
    address_list_t addresses;
    bit [31:0] patterns[$];
    bit [31:0] table_data[1792];
    bit [31:0] value;
    addresses = register_span(REG_ID, 12'h00F);
    addresses = {addresses, 12'h00E, 12'h00F, 12'h010, 12'h0FF, 12'h2FF, 12'hA00, 12'hBFF, 12'hFFF};
    patterns = {32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    ready_mode = READY_HIGH;
    power_on();
    repeat (4) @(posedge cfg_clk);
    foreach (addresses[i]) check_register(addresses[i], 1'b1);
    foreach (patterns[p]) begin
      foreach (addresses[i]) reg_write(addresses[i], patterns[p], 1'b1);
      foreach (addresses[i]) check_register(addresses[i], 1'b1);
    end
    reg_write(REG_CTRL, 0);

    // every table word, written and read back with the request held high
    for (int i = 0; i < 1792; i++) begin
      table_data[i] = $urandom;
      reg_write(CURVE_BASE + 12'(i), table_data[i], 1'b1);
    end
    for (int i = 0; i < 1792; i++) begin
      reg_read(CURVE_BASE + 12'(i), value, 1'b1);
      if (value != table_data[i]) begin
        table_errors++;
        if (table_errors <= 5) fail($sformatf("table word %h reads %h, wrote %h", CURVE_BASE + 12'(i), value, table_data[i]));
      end
    end

    if (table_errors > 0) fail($sformatf("%0d of 1792 table words read back wrong", table_errors));

    // reads alternating between registers and table words
    table_errors = 0;
    for (int i = 0; i < 64; i++) begin
      bit [11:0] coef_address;
      bit [11:0] curve_address;
      coef_address = COEF_BASE + 12'((i * 37) % 1536);
      curve_address = CURVE_BASE + 12'((i * 11) % 256);
      check_register(12'(i % 14), 1'b1);
      reg_read(coef_address, value, 1'b1);
      if (value != model.table_read(coef_address)) table_errors++;
      reg_read(curve_address, value, 1'b1);
      if (value != model.table_read(curve_address)) table_errors++;
    end
    if (table_errors > 0) fail($sformatf("%0d of 128 table reads between register reads wrong", table_errors));

    // STATUS from two leading edges with no line between them
    reg_write(REG_IRQ_ENABLE, 32'h0);
    video_frame(1, 0, 300);
    video_frame(2, 0, 300);
    wait_video(1, -1);
    wait_pix(700);
    check_status(4'b0001);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    repeat (3) @(posedge cfg_clk);
    check_status(4'b0001);
    reg_write(REG_STATUS, 32'hE);
    repeat (3) @(posedge cfg_clk);
    check_status(4'b0001);
    clear_status(4'b0001);
    check_status(0);
  endtask


  initial begin
    pix_rst_n = 0;
    cfg_rst_n = 0;
    led_rst_n = 0;
    vin_de = 0;
    vin_hsync = 0;
    vin_vsync = 0;
    vin_data = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    led_ready = 0;
    scan_mode = 0;
    scan_en = 0;
    scan_in = 0;
    failures = 0;
    pix_cycle = 0;
    judge_from = NEVER;
    model_running = 0;
    video_frame_index = -1;
    video_line = -1;
    video_column = 0;
    next_edge_cycle = NEVER;
    latency_measured = -1;
    choice_epoch = -1;
    choice = -1;
    status_expected = 0;
    status_changed = 0;
    cfg_reset_release = 0;
    ready_mode = READY_HIGH;
    ready_after = 0;
    ready_random = 0;
    model = new();
    if (model.self_check() != 0) fail("model self-check");

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("run %s, pix_clk period %0.3f ns", test_name, pix_period);
    case (test_name)
      "workload": run_workload();
      "frame_errors": run_frame_errors();
      "resets": run_resets();
      "register_port": run_register_port();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // watchdog, about 1.3 times the run's length
  initial begin
    string name;
    realtime limit;
    limit = 80ms;
    if ($value$plusargs("test=%s", name)) begin
      if (name == "workload") limit = 60ms;
      if (name == "register_port") limit = 2ms;
    end
    #(limit);
    $display("BENCH FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
