--- a/rtl/ldim.sv
+++ b/rtl/ldim.sv
@@ -197,6 +197,7 @@
     .pos_line_start(pos_line_start),
     .pos_y(pos_y),
     .enable(config_active.enable),
+    .hold(config_active.hold),
     .link_reset_n(led_reset_in_pix_n),
     .level_start(level_start),
     .level_first(level_first),
--- a/rtl/ldim_config_sync.sv
+++ b/rtl/ldim_config_sync.sv
@@ -12,6 +12,7 @@
 );
 
   localparam config_t CONFIG_RESET = '{
+    hold: 1'b0,
     enable: 1'b0,
     blend: 8'h80,
     spatial_center: 8'h40,
--- a/rtl/ldim_pkg.sv
+++ b/rtl/ldim_pkg.sv
@@ -16,6 +16,7 @@
 
   // configuration taken by the pixel domain at each vertical sync
   typedef struct packed {
+    logic        hold;
     logic        enable;
     logic [7:0]  blend;
     logic [7:0]  spatial_center;
--- a/rtl/ldim_register_file.sv
+++ b/rtl/ldim_register_file.sv
@@ -29,7 +29,7 @@
   input  logic [31:0] curve_rdata
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C44_4D01;
+  localparam logic [31:0] BLOCK_ID = 32'h4C44_4D02;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h001;
@@ -105,6 +105,7 @@
   // configuration registers
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      config_registers.hold <= 1'b0;
       config_registers.enable <= 1'b0;
       config_registers.blend <= 8'h80;
       config_registers.spatial_center <= 8'h40;
@@ -119,6 +120,7 @@
     end else if (register_write) begin
       case (cfg_addr)
         ADDR_CTRL: begin
+          config_registers.hold <= cfg_wdata[1];
           config_registers.enable <= cfg_wdata[0];
         end
         ADDR_BLEND: begin
@@ -181,7 +183,7 @@
   always_comb begin
     case (cfg_addr)
       ADDR_ID: register_data = BLOCK_ID;
-      ADDR_CTRL: register_data = {31'd0, config_registers.enable};
+      ADDR_CTRL: register_data = {30'd0, config_registers.hold, config_registers.enable};
       ADDR_STATUS: register_data = {28'd0, status_bits};
       ADDR_IRQ_ENABLE: register_data = {28'd0, irq_enable};
       ADDR_BLEND: register_data = {24'd0, config_registers.blend};
--- a/rtl/ldim_sequencer.sv
+++ b/rtl/ldim_sequencer.sv
@@ -10,6 +10,7 @@
   input  logic        pos_line_start,
   input  logic [10:0] pos_y,
   input  logic        enable,
+  input  logic        hold,
   input  logic        link_reset_n,
 
   output logic        level_start,
@@ -108,12 +109,13 @@
             state <= DECIDE;
           end
         end
+        // while held, a good frame keeps the newest set and only rebuilds its grid rows, as a bad frame does
         DECIDE: begin
           if (!enable) begin
             levels_valid <= 1'b0;
             grid_valid <= 1'b0;
             state <= IDLE;
-          end else if (frame_was_good) begin
+          end else if (frame_was_good && !(hold && levels_valid)) begin
             level_start <= 1'b1;
             level_first <= !levels_valid;
             level_target <= streamer_holds_older ? newest_bank : !newest_bank;
--- a/tb/ldim_model_pkg.sv
+++ b/tb/ldim_model_pkg.sv
@@ -31,7 +31,8 @@
   localparam bit [11:0] REG_ROW_CYCLES = 12'h00D;
   localparam bit [11:0] CURVE_BASE = 12'h300;
   localparam bit [11:0] COEF_BASE = 12'h400;
-  localparam bit [31:0] ID_VALUE = 32'h4C44_4D01;
+  // revision 0x02 in the low byte, was 0x4C44_4D01
+  localparam bit [31:0] ID_VALUE = 32'h4C44_4D02;
 
   localparam int ERROR_EARLY = 0;
   localparam int ERROR_LATE = 1;
@@ -40,6 +41,7 @@
 
   typedef struct {
     bit enable;
+    bit hold;
     int blend;
     int spatial_center;
     int spatial_edge;
@@ -65,7 +67,8 @@
 
   function automatic word_t register_mask(bit [11:0] address);
     case (address)
-      REG_CTRL: return 32'h0000_0001;
+      // bit 1 is hold from revision 0x02 on, no longer an unused bit that reads 0
+      REG_CTRL: return 32'h0000_0003;
       REG_STATUS: return 32'h0000_000F;
       REG_IRQ_ENABLE: return 32'h0000_000F;
       REG_BLEND: return 32'h0000_00FF;
@@ -93,15 +96,22 @@
   endfunction
 
   function automatic bit settings_equal(settings_t a, settings_t b);
-    return a.enable == b.enable && a.blend == b.blend && a.spatial_center == b.spatial_center && a.spatial_edge == b.spatial_edge
-      && a.spatial_corner == b.spatial_corner && a.temporal == b.temporal && a.level_min == b.level_min
-      && a.spread_shift == b.spread_shift && a.gain_max == b.gain_max && a.knee == b.knee
+    return a.enable == b.enable && a.hold == b.hold && a.blend == b.blend && a.spatial_center == b.spatial_center
+      && a.spatial_edge == b.spatial_edge && a.spatial_corner == b.spatial_corner && a.temporal == b.temporal
+      && a.level_min == b.level_min && a.spread_shift == b.spread_shift && a.gain_max == b.gain_max && a.knee == b.knee
       && a.slope == b.slope;
   endfunction
 
   function automatic bit level_settings_equal(settings_t a, settings_t b);
-    return a.enable == b.enable && a.blend == b.blend && a.spatial_center == b.spatial_center && a.spatial_edge == b.spatial_edge
-      && a.spatial_corner == b.spatial_corner && a.temporal == b.temporal && a.level_min == b.level_min;
+    return a.enable == b.enable && a.hold == b.hold && a.blend == b.blend && a.spatial_center == b.spatial_center
+      && a.spatial_edge == b.spatial_edge && a.spatial_corner == b.spatial_corner && a.temporal == b.temporal
+      && a.level_min == b.level_min;
+  endfunction
+
+  function automatic bit control_only_differs(settings_t a, settings_t b);
+    a.enable = b.enable;
+    a.hold = b.hold;
+    return level_settings_equal(a, b);
   endfunction
 
   // arithmetic
@@ -293,6 +303,7 @@
     bit enable_taken;
     int level_runs;
     int first_runs;
+    int held_frames;
     int grids_built;
 
     // grid and pixel path
@@ -301,6 +312,10 @@
     bit ambiguous;
     settings_t taken;
     int edges_ambiguous;
+    bit capture_open;
+    bit capture_good;
+    settings_t capture_older;
+    settings_t capture_newer;
     int sequence_delay;
     bit sequence_good;
     real sequence_time;
@@ -310,7 +325,9 @@
       events = 0;
       level_runs = 0;
       first_runs = 0;
+      held_frames = 0;
       edges_ambiguous = 0;
+      capture_open = 0;
       link_held = 0;
       context_main = new();
       context_other = new();
@@ -327,6 +344,7 @@
     function settings_t settings_now();
       settings_t s;
       s.enable = registers[REG_CTRL][0];
+      s.hold = registers[REG_CTRL][1];
       s.blend = registers[REG_BLEND][7:0];
       s.spatial_center = registers[REG_SPATIAL][7:0];
       s.spatial_edge = registers[REG_SPATIAL][15:8];
@@ -447,6 +465,7 @@
         end
       end
 
+      if (de && capture_open) $fatal(1, "model: the capture of a CTRL write was not settled before the frame's first line");
       if (de && !previous_de) begin
         column = 0;
         line_y = line_count;
@@ -507,13 +526,31 @@
       settings_t latest;
       certain = settings_at(sequence_time - CAPTURE_CYCLES * CFG_PERIOD_NS);
       latest = settings_at(sequence_time);
-      if (!level_settings_equal(certain, latest))
-        $fatal(1, "model: level settings change inside the capture window at %0t", sequence_time);
+      if (!level_settings_equal(certain, latest)) begin
+        if (!control_only_differs(certain, latest))
+          $fatal(1, "model: level settings change inside the capture window at %0t", sequence_time);
+        capture_open = 1;
+        capture_good = sequence_good;
+        capture_older = certain;
+        capture_newer = latest;
+        return;
+      end
       taken = certain;
       blanking_sequence(sequence_good, certain, latest);
       clear_statistics();
     endfunction
 
+    // A CTRL write inside the capture window leaves the edge's enable and hold open. The bench reads
+    // which enable the block took, and both fields of the write go together.
+    function void settle_capture(bit newer);
+      settings_t s;
+      s = newer ? capture_newer : capture_older;
+      capture_open = 0;
+      taken = s;
+      blanking_sequence(capture_good, s, s);
+      clear_statistics();
+    endfunction
+
     function void blanking_sequence(bit good, settings_t s, settings_t other);
       enable_taken = s.enable;
       if (good) good_frames = (good_frames + 1) & 16'hFFFF;
@@ -528,7 +565,9 @@
         return;
       end
 
-      if (good) level_run(s);
+      // a held good frame keeps the newest set, and the grid rows are rebuilt from it below
+      if (good && s.hold && levels_valid) held_frames++;
+      else if (good) level_run(s);
 
       if (levels_valid) begin
         build_grid(context_main, s);
--- a/tb/ldim_tb.sv
+++ b/tb/ldim_tb.sv
@@ -730,8 +730,8 @@
     reg_write(REG_IRQ_ENABLE, 32'hF);
   endtask
 
-  task automatic enable(bit on);
-    reg_write(REG_CTRL, {31'd0, on});
+  task automatic enable(bit on, bit hold = 1'b0);
+    reg_write(REG_CTRL, {30'd0, hold, on});
   endtask
 
   // driver link
@@ -739,6 +739,7 @@
   int ready_after = 0;
   bit ready_random = 0;
   longint words_received = 0;
+  longint link_offers = 0;
   bit hold_pending = 0;
   bit [9:0] held_zone = 0;
   bit [11:0] held_level = 0;
@@ -764,6 +765,7 @@
         fail($sformatf("offered word changed before it was taken: zone %0d level %0d, then valid %b zone %0d level %0d",
                        held_zone, held_level, led_valid, led_zone, led_level));
       hold_pending = 0;
+      if (led_valid) link_offers++;
       if (led_valid && led_ready) begin
         string problem;
         problem = model.receive(led_zone, led_level);
@@ -894,6 +896,26 @@
     else $display("[%0t] cfg_ack %0.1f ns before the leading edge", $realtime, edge_at - ack_at);
   endtask
 
+  // a register write whose cfg_ack rises in the cfg_clk cycle that ends the given number of cycles before
+  // the edge
+  task automatic write_before_edge(bit [11:0] address, bit [31:0] data, int cycles);
+    realtime edge_at;
+    realtime drive_at;
+    realtime ack_at;
+    realtime limit_at;
+    wait_cycle(next_edge_cycle - 400);
+    edge_at = next_edge_time();
+    limit_at = edge_at - (cycles - 1) * CFG_PERIOD_NS;
+    forever begin
+      @(negedge cfg_clk);
+      drive_at = $realtime + 40.0;
+      ack_at = drive_at + 60.0;
+      if (ack_at < limit_at - 1.0 && ack_at + 40.0 >= limit_at) break;
+    end
+    reg_write(address, data);
+    $display("[%0t] cfg_ack %0.1f ns before the leading edge", $realtime, edge_at - ack_at);
+  endtask
+
   // end of run
   task automatic finish_run();
     video_idle(LATENCY + 8);
@@ -907,8 +929,8 @@
       fail($sformatf("output frames %0d, input frames %0d", output_frames, input_frames));
     $display("output: %0d frames, %0d lines, %0d pixels, %0d compensated", output_frames, output_lines,
              output_pixels, compensated_pixels);
-    $display("link: %0d words in %0d sets, %0d skipped; model: %0d first runs, %0d filtered runs",
-             words_received, model.sets.size(), model.skips, model.first_runs, model.level_runs);
+    $display("link: %0d words in %0d sets, %0d skipped; model: %0d first runs, %0d filtered runs, %0d held frames",
+             words_received, model.sets.size(), model.skips, model.first_runs, model.level_runs, model.held_frames);
     if (loose_pixels > 0) $display("%0d pixels not compared in the frame of a table write", loose_pixels);
     $display("gains: %0d above 1, %0d below 1, %0d at gain_max, %0d clipped", model.context_main.gains_above,
              model.context_main.gains_below, model.context_main.gains_limited, model.context_main.pixels_clipped);
@@ -1047,6 +1069,12 @@
     check_state();
     if (model.taken.gain_max != early_gain) fail("model: the write 30 cycles before the edge was not taken");
 
+    // Set 1 is filtered with temporal above 256, which the filter limits to 256, and set 2 with the
+    // setting before. Set 2 is the only run that reads its previous levels from bank 0, so it must
+    // depend on them.
+    wait_video(1, 500);
+    reg_write(REG_TEMPORAL, 32'h1FF);
+
     // one write a cycle after the edge that ends frame 1
     wait_video(1, 1079);
     write_at_edge(REG_GAIN_MAX, 32'h1C00, 1'b1);
@@ -1054,6 +1082,9 @@
     check_state();
     if (model.taken.gain_max != early_gain) fail("model: the write after the edge was taken");
 
+    wait_video(2, 500);
+    reg_write(REG_TEMPORAL, 32'h60);
+
     wait_video(3, 10);
     check_state();
     if (model.skips != 1) fail($sformatf("model: %0d skipped sets, expected 1", model.skips));
@@ -1074,15 +1105,25 @@
     $display("FIGURE latency_cycles %0d", latency_measured);
   endtask
 
-  // line-length and frame-marker errors, with the link stalled across the early, duplicate and late edges
+  // line-length and frame-marker errors, with the link stalled across the early, duplicate and late edges.
+  // Then a frame that is late at its 1,081st line and ends there, and enable cleared with hold set while
+  // the held set goes out again after a link reset. Last, enable and hold set together and a good frame,
+  // whose set is the first after enable came back.
   task automatic run_frame_errors();
+    int good_frames;
+    longint offers;
+    longint words;
     ready_mode = READY_HIGH;
     video_idle(64);
     video_frame(0);
     video_frame(1, 60, LEADING_BLANK, 5, 958, 15, 1030);
     video_frame(2, 0, 23000);
     video_frame(3, 3050, .short_first(1100), .short_last(1100 + 2 * (STATUS_TRIALS - 1)));
-    video_frame(4, 40);
+    video_frame(4, 1081);
+    video_frame(5, 40);
+    video_frame(6, 40);
+    video_frame(7);
+    video_frame(8, 40);
     power_on();
 
     // strong spatial weights and a small shift saturate the filter and the engine, the split curve
@@ -1090,7 +1131,7 @@
     load_tables(CURVE_SPLIT);
     configure(.spatial(32'h0030_60C0), .temporal(32'h100), .spread(32'd10), .gain_max(32'hFFFF),
               .clip(32'h00FF_0040));
-    enable(1);
+    enable(1, 1);
     wait_video(0, 1000);
     ready_mode = READY_LOW;
 
@@ -1145,18 +1186,86 @@
     expect_link_idle("after the error frames");
     if (model.sets.size() != 1) fail($sformatf("%0d level sets, expected 1", model.sets.size()));
     if (words_received != ZONES) fail($sformatf("%0d words received, expected %0d", words_received, ZONES));
+    good_frames = model.good_frames;
+
+    // The link reset sends the held set again. The driver takes 300 words and stalls, so the set is
+    // still on the link at the edge that clears enable.
+    wait_video(5, 2);
+    ready_mode = READY_UNTIL;
+    ready_after = ZONES + 300;
+    link_reset(5, 1'b0);
+
+    // late at its 1,081st line, then a leading edge and no missing error
+    wait_video(5, 20);
+    check_status(4'b0010);
+    clear_status(4'b0010);
+    check_state();
+    if (model.good_frames != good_frames || model.level_runs != 0 || model.sets.size() != 1)
+      fail("model: a level update after the late frame");
+    if (!model.context_main.grid_valid) fail("model: no compensation after the late frame");
+    if (words_received != ZONES + 300 || model.sending < 0)
+      fail($sformatf("%0d words of the resent set before enable was cleared, expected 300 and the set on the link",
+                     words_received - ZONES));
+
+    // enable cleared with hold set, then an early edge
+    enable(0, 1);
+    check_register(REG_CTRL);
+    wait_video(6, 20);
+    check_status(4'b0001);
+    clear_status(4'b0001);
+    check_state();
+    if (model.levels_valid || model.context_main.grid_valid) fail("model: levels or grid still valid after enable was cleared");
+    if (model.sets.size() != 1 || words_received != ZONES + 300) fail("a level set after enable was cleared");
+
+    // the set that was on the link when enable cleared goes out whole, and nothing after it
+    ready_mode = READY_HIGH;
+    wait_video(6, 30);
+    expect_link_idle("after enable was cleared in mid-set");
+    if (words_received != 2 * ZONES)
+      fail($sformatf("%0d words of the set on the link when enable was cleared, expected %0d", words_received - ZONES, ZONES));
+    offers = link_offers;
+
+    // enable set again together with hold, taken at the early edge that ends frame 6
+    enable(1, 1);
+    check_register(REG_CTRL);
+    wait_video(7, 20);
+    check_status(4'b0001);
+    clear_status(4'b0001);
+    check_state();
+    if (link_offers != offers) fail($sformatf("%0d link cycles with a word offered while enable was clear", link_offers - offers));
+
+    // The good frame 7 gives the first set since enable came back, hold or not. The link is checked in the
+    // blanking, before frame 8 shows the grid built from the set.
+    words = words_received;
+    wait_video(8, -1);
+    wait_pix(20000);
+    expect_link_idle("after the first set since enable was set again");
+    if (model.first_runs != 2 || model.sets.size() != 2)
+      fail($sformatf("model: %0d first runs and %0d sets after enable was set again with hold, expected 2 and 2",
+                     model.first_runs, model.sets.size()));
+    if (words_received != words + ZONES)
+      fail($sformatf("%0d words of the first set since enable was set again with hold, expected %0d",
+                     words_received - words, ZONES));
+    wait_video(8, 30);
+    check_state();
+    check_status(0);
+    if (!model.context_main.grid_valid) fail("model: no compensation from the first set since enable was set again");
   endtask
 
-  // each domain's reset alone in mid-traffic. The link reset comes with the FIFO full, the register reset
-  // with a request held across the release, and the pixel reset with the video running through it and
-  // the link stalled on an offered word. Then a table write while the grid is computed, a link reset
-  // released in the clock in which the level unit starts, two link resets across the next level runs,
-  // and a late frame of 1,081 lines.
+  // each domain's reset alone in mid-traffic, all with hold set. The link reset comes with the FIFO full,
+  // the register reset with a request held across the release, and the pixel reset with the video running
+  // through it and the link stalled on an offered word. Then a table write while the grid is computed, two
+  // held frames, a link reset that drops an offered word of the held set and sends the set again, hold
+  // cleared, a link reset released in the clock in which the level unit starts, and two link resets across
+  // the next level runs. Last, CTRL cleared inside the capture window of a good frame's edge while the set
+  // is held.
   task automatic run_resets();
     bit [31:0] value;
     realtime acked;
     int ack_edge;
     int good_frames;
+    longint offers;
+    longint words;
     address_list_t addresses;
     ready_mode = READY_UNTIL;
     ready_after = 100;
@@ -1167,12 +1276,15 @@
     video_frame(3);
     video_frame(4);
     video_frame(5);
-    video_frame(6, 1081);
-    video_frame(7, 40);
+    video_frame(6);
+    video_frame(7);
+    video_frame(8, 40);
+    video_frame(9);
+    video_frame(10, 40);
     power_on();
     load_tables();
     configure(.blend(32'h60), .spread(32'd11));
-    enable(1);
+    enable(1, 1);
 
     // driver link, stalled again after 300 words of the resent set
     wait_video(1, 20);
@@ -1210,23 +1322,27 @@
     for (int a = 0; a < 1792; a += 61) check_register(CURVE_BASE + 12'(a));
     check_status(0);
 
-    // the register reset cleared enable, so set it again with other settings before the pixel resets,
-    // which must not bring back the reset values. The tables stay, because the engine still runs.
-    configure(.blend(32'hFF), .temporal(32'h1FF), .level_min(32'h400), .spread(32'd13),
+    // the register reset cleared enable and hold, so set them again with other settings before the pixel
+    // resets, which must not bring back the reset values. The tables stay, because the engine still runs.
+    // Temporal stays below 256, so that the set after the hold shows its previous levels.
+    configure(.blend(32'hFF), .spatial(32'h0010_1E4C), .temporal(32'h0C0), .level_min(32'h400), .spread(32'd13),
               .gain_max(32'h1800), .clip(32'h0080_0380));
-    enable(1);
+    enable(1, 1);
     if (video_frame_index != 1 || video_line >= 100) fail("the settings were not written again before line 100");
 
-    // pixel domain, once long and once for two clocks in mid-line, shorter than the pixel pipeline
+    // pixel domain, once long and once for two clocks in mid-line, shorter than the pixel pipeline,
+    // each followed at once by a register read
     wait_video(1, 100);
     pixel_reset(37);
     ready_mode = READY_HIGH;
+    check_register(REG_CTRL);
     wait_video(1, 110);
     check_state();
     check_status(0);
     wait_video(1, 112);
     while (!(phase == PHASE_ACTIVE && phase_count > 100 && phase_count < 800)) @(negedge pix_clk);
     pixel_reset(2);
+    check_register(REG_CTRL);
     wait_video(1, 120);
     check_state();
     check_status(0);
@@ -1248,33 +1364,88 @@
     wait_video(3, 1000);
     expect_link_idle("before the link reset");
 
+    // frames 3 and 4 good and held, with no level run and nothing offered on the link
+    offers = link_offers;
+    words = words_received;
+    good_frames = model.good_frames;
+    wait_video(4, 20);
+    check_state();
+    check_status(0);
+    wait_video(5, 20);
+    check_state();
+    check_status(0);
+    if (link_offers != offers) fail($sformatf("%0d link cycles with a word offered over the held frames", link_offers - offers));
+    if (model.held_frames != 2) fail($sformatf("model: %0d held frames, expected 2", model.held_frames));
+    if (model.level_runs != 0 || model.sets.size() != 2) fail("model: a level run in a held frame");
+    if (model.good_frames != good_frames + 2) fail("model: the held frames were not counted as good");
+
+    // a first link reset with the driver stalled, so that the held set is offered again from zone 0 and
+    // fills the FIFO
+    ready_mode = READY_LOW;
+    link_reset(5, 1'b0);
+    repeat (40) @(posedge led_clk);
+    if (!led_valid || words_received != words || model.sending < 0)
+      fail($sformatf("no word of the held set in flight before the link reset: valid %b, %0d words taken",
+                     led_valid, words_received - words));
+
+    // link reset while held, which drops the offered word, after which the held set is sent again from zone 0
+    link_reset(5, 1'b1);
+    wait_video(5, 40);
+    expect_link_idle("after the link reset with hold set");
+    if (words_received != words + ZONES)
+      fail($sformatf("%0d words after the link reset with hold set, expected %0d", words_received - words, ZONES));
+
+    // hold cleared, so the next set is filtered against the held one
+    enable(1, 0);
+    check_register(REG_CTRL);
+
     // link held across the leading edge and released as the level unit starts. The set it holds had
     // been received whole, so the new set replaces it without a skip.
-    wait_video(3, 1070);
+    wait_video(5, 1070);
     link_hold();
-    link_release_at_level_start(4);
-    wait_video(4, 30);
+    link_release_at_level_start(6);
+    wait_video(6, 30);
     check_state();
     check_status(0);
     expect_link_idle("after the release at the level start");
     if (model.skips != 0) fail($sformatf("model: %0d skipped sets, expected 0", model.skips));
     if (model.level_runs != 1) fail($sformatf("model: %0d filtered level runs, expected 1", model.level_runs));
-    if (words_received != 400 + 2 * ZONES) fail($sformatf("%0d words received, expected %0d", words_received, 400 + 2 * ZONES));
+    if (words_received != 400 + 3 * ZONES) fail($sformatf("%0d words received, expected %0d", words_received, 400 + 3 * ZONES));
 
     // link resets from before the edge to after the level run, and to inside it
-    link_reset_across_level_run(4, -993, 6362);
-    link_reset_across_level_run(5, -1470, 3412);
-    if (words_received != 400 + 4 * ZONES) fail($sformatf("%0d words received, expected %0d", words_received, 400 + 4 * ZONES));
-    good_frames = model.good_frames;
+    link_reset_across_level_run(6, -993, 6362);
+    link_reset_across_level_run(7, -1470, 3412);
+    if (words_received != 400 + 5 * ZONES) fail($sformatf("%0d words received, expected %0d", words_received, 400 + 5 * ZONES));
+
+    // hold set again and taken at the early edge that ends frame 8
+    enable(1, 1);
+    wait_video(9, 20);
+    check_status(4'b0001);
+    clear_status(4'b0001);
+    check_state();
 
-    // late at its 1,081st line, then a leading edge and no missing error
-    wait_video(7, 20);
-    check_status(4'b0010);
-    clear_status(4'b0010);
+    // CTRL cleared 4 cycles before the edge that ends the good frame 9, inside the span of about 2 to 7
+    // cycles in which the phase of the configuration handshake decides whether that edge takes a write.
+    // The edge takes both fields or neither, so the set is held or the levels are cleared, and no set is
+    // sent either way.
+    wait_video(9, 1079);
+    offers = link_offers;
+    good_frames = model.good_frames;
+    write_before_edge(REG_CTRL, 32'h0, 4);
+    wait_video(10, -1);
+    wait_pix(3000);
+    reg_read(REG_STATE, value);
+    if (!model.capture_open) fail("model: the CTRL write was not inside the capture window");
+    else model.settle_capture(value[0] == 1'b0);
+    $display("[%0t] the edge that ends frame 9 took CTRL %s", $realtime, value[0] ? "set, held" : "cleared");
     check_state();
-    if (model.good_frames != good_frames || model.level_runs != 3 || model.sets.size() != 5)
-      fail("model: a level update after the late frame");
-    if (!model.context_main.grid_valid) fail("model: no compensation after the late frame");
+    check_status(0);
+    wait_video(10, 30);
+    check_state();
+    if (link_offers != offers)
+      fail($sformatf("%0d link cycles with a word offered after CTRL was cleared at the edge", link_offers - offers));
+    if (model.good_frames != good_frames + 1) fail("model: frame 9 was not counted as good");
+    if (model.sets.size() != 5) fail($sformatf("model: %0d level sets after CTRL was cleared at the edge, expected 5", model.sets.size()));
   endtask
 
   // every register and table word, back-to-back transfers, write-one-to-clear
@@ -1282,6 +1453,7 @@
     int table_errors;
     address_list_t addresses;
     bit [31:0] patterns[$];
+    bit [31:0] controls[$];
     bit [31:0] table_data[1792];
     bit [31:0] value;
     addresses = register_span(REG_ID, 12'h00F);
@@ -1297,6 +1469,13 @@
     end
     reg_write(REG_CTRL, 0);
 
+    // enable and hold alone and together
+    controls = {32'h1, 32'h2, 32'h3, 32'h0};
+    foreach (controls[i]) begin
+      reg_write(REG_CTRL, controls[i]);
+      check_register(REG_CTRL);
+    end
+
     // every table word, written and read back with the request held high
     for (int i = 0; i < 1792; i++) begin
       table_data[i] = $urandom;
@@ -1393,14 +1572,18 @@
     finish_run();
   end
 
-  // watchdog, about 1.3 times the run's length
+  // watchdog, about 1.3 times the run's end at 75 MHz, and 2 ms for register_port, which ends near 0.8 ms.
+  // resets and frame_errors were given 120 ms instead of 80 ms when each gained a good frame for the hold
+  // cases and came to end near 92 and 89 ms.
+  // resets was given 160 ms when the two link resets across level runs added two good frames, which
+  // brought its end near 122 ms.
   initial begin
     string name;
     realtime limit;
-    limit = 80ms;
+    limit = 120ms;
     if ($value$plusargs("test=%s", name)) begin
       if (name == "workload") limit = 60ms;
-      if (name == "resets") limit = 120ms;
+      if (name == "resets") limit = 160ms;
       if (name == "register_port") limit = 2ms;
     end
     #(limit);
