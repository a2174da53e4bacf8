--- a/rtl/ldim_sequencer.sv
+++ b/rtl/ldim_sequencer.sv
@@ -53,6 +53,8 @@
   logic        levels_valid;
   logic        newest_bank;
   logic        set_pending;
+  logic        set_pending_next;
+  logic        set_unstarted;
   logic [15:0] good_frames;
   logic [15:0] skipped_sets;
 
@@ -203,9 +205,25 @@
   assign row_bank = newest_bank;
 
   // level sets and the streamer
+  always_comb begin
+    set_pending_next = set_pending;
+    if (state == DECIDE && !enable) begin
+      set_pending_next = 1'b0;
+    end else if (state == LEVEL && level_done) begin
+      set_pending_next = 1'b1;
+    end else if (!link_reset_n) begin
+      set_pending_next = levels_valid;
+    end else if (stream_go) begin
+      set_pending_next = 1'b0;
+    end
+  end
+
+  // A link reset makes the newest set pending again so that it is sent again, but leaves it started. Only
+  // a pending set that no stream has started is counted as skipped when a newer set replaces it.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       set_pending <= 1'b0;
+      set_unstarted <= 1'b0;
       skipped_sets <= '0;
       stream_start <= 1'b0;
       stream_bank <= 1'b0;
@@ -214,17 +232,10 @@
       if (stream_go) begin
         stream_bank <= newest_bank;
       end
-      if (state == DECIDE && !enable) begin
-        set_pending <= 1'b0;
-      end else if (state == LEVEL && level_done) begin
-        set_pending <= 1'b1;
-        if (set_pending) begin
-          skipped_sets <= skipped_sets + 16'd1;
-        end
-      end else if (!link_reset_n) begin
-        set_pending <= levels_valid;
-      end else if (stream_go) begin
-        set_pending <= 1'b0;
+      set_pending <= set_pending_next;
+      set_unstarted <= (state == LEVEL && level_done) || (set_pending_next && set_unstarted);
+      if (state == LEVEL && level_done && set_unstarted) begin
+        skipped_sets <= skipped_sets + 16'd1;
       end
     end
   end
--- a/tb/ldim_model_pkg.sv
+++ b/tb/ldim_model_pkg.sv
@@ -285,6 +285,7 @@
     level_set_t sets[$];
     int sending;
     int pending;
+    bit resend;
     int receive_position;
     bit link_held;
     int skips;
@@ -395,6 +396,7 @@
       newest_bank = 0;
       sending = -1;
       pending = -1;
+      resend = 0;
       receive_position = 0;
       skips = 0;
       good_frames = 0;
@@ -522,6 +524,7 @@
         context_main.grid_valid = 0;
         context_other.grid_valid = 0;
         if (pending >= 0) pending = -1;
+        resend = 0;
         return;
       end
 
@@ -612,9 +615,11 @@
       set_complete(sets.size() - 1);
     endfunction
 
+    // a set that a link reset made pending again had been started, so it is not counted when replaced
     function void set_complete(int index);
-      if (pending >= 0) skips = (skips + 1) & 16'hFFFF;
+      if (pending >= 0 && !resend) skips = (skips + 1) & 16'hFFFF;
       pending = index;
+      resend = 0;
       try_start();
     endfunction
 
@@ -622,6 +627,7 @@
       if (!link_held && sending < 0 && pending >= 0) begin
         sending = pending;
         pending = -1;
+        resend = 0;
         receive_position = 0;
       end
     endfunction
@@ -647,11 +653,13 @@
       link_held = 1;
       sending = -1;
       receive_position = 0;
+      resend = levels_valid && (resend || pending < 0);
       if (levels_valid) pending = sets.size() - 1;
     endfunction
 
     // No stream starts in a clock in which the level unit starts or runs. A release that reaches the
-    // sequencer in the clock of the level start leaves the set pending, and the new set supersedes it.
+    // sequencer in the clock of the level start leaves the resent set pending, and the new set replaces
+    // it without a skip.
     function void link_release(bit at_level_start);
       link_held = 0;
       if (!at_level_start) try_start();
--- a/tb/ldim_tb.sv
+++ b/tb/ldim_tb.sv
@@ -865,6 +865,11 @@
     wait_cycle(pix_cycle + cycles);
   endtask
 
+  task automatic wait_cycle_exact(longint target);
+    wait_cycle(target - 256);
+    while (pix_cycle < target) @(negedge pix_clk);
+  endtask
+
   // time of the pix_clk edge that samples the next vertical sync leading edge
   function automatic realtime next_edge_time();
     return pix_cycle_time + (next_edge_cycle - pix_cycle) * pix_period;
@@ -918,6 +923,44 @@
                      model.sending >= 0 ? model.sending : model.pending, model.receive_position));
   endtask
 
+  // A link reset from first to last clocks about the leading edge that ends the good frame, with the
+  // newest set received whole before it. FRAMES[31:16] is read through the register port before the
+  // reset and 300 clocks after the new set has been received whole, and must not change.
+  task automatic link_reset_across_level_run(int frame, int first, int last);
+    bit [31:0] frames_before;
+    bit [31:0] frames_after;
+    longint edge_cycle;
+    longint words;
+    int skips;
+    wait_video(frame, 1077);
+    edge_cycle = line_end_cycle + LINE_BLANK + 2 * (ACTIVE_CLOCKS + LINE_BLANK);
+    expect_link_idle($sformatf("before the link reset about the end of frame %0d", frame));
+    reg_read(REG_FRAMES, frames_before);
+    words = words_received;
+    skips = model.skips;
+
+    wait_cycle_exact(edge_cycle + first);
+    link_hold();
+    wait_cycle_exact(edge_cycle + last);
+    if (next_edge_cycle != edge_cycle) fail($sformatf("bench: the edge that ends frame %0d came at %0d, not %0d", frame, next_edge_cycle, edge_cycle));
+    #2.3;
+    led_rst_n = 1;
+    model.link_release(1'b0);
+    $display("[%0t] led_rst_n released %0d clocks after the leading edge of frame %0d", $realtime, last, frame + 1);
+
+    while (words_received < words + ZONES && pix_cycle < edge_cycle + last + 8000) @(video_tick);
+    wait_pix(300);
+    reg_read(REG_FRAMES, frames_after);
+    if (frames_after[31:16] != frames_before[31:16])
+      fail($sformatf("FRAMES[31:16] went from %0d to %0d over a link reset from %0d to %0d clocks about the edge that ends frame %0d",
+                     frames_before[31:16], frames_after[31:16], first, last, frame));
+    check_register(REG_FRAMES);
+    expect_link_idle($sformatf("after the link reset about the end of frame %0d", frame));
+    if (words_received != words + ZONES)
+      fail($sformatf("%0d words after the link reset about the end of frame %0d, expected %0d", words_received - words, frame, ZONES));
+    if (model.skips != skips) fail($sformatf("model: %0d skipped sets after the link reset, expected %0d", model.skips, skips));
+  endtask
+
   // Trials of a STATUS write of 1 against a line-length event. cfg_irq rises at the edge that sets the
   // bit, so a rise in the cfg_ack cycle of the write shows that the event and the clear met there, and
   // the bit must then stay set. The write moves one cycle later at each trial, over a range of offsets
@@ -1107,7 +1150,8 @@
   // each domain's reset alone in mid-traffic. The link reset comes with the FIFO full, the register reset
   // with a request held across the release, and the pixel reset with the video running through it and
   // the link stalled on an offered word. Then a table write while the grid is computed, a link reset
-  // released in the clock in which the level unit starts, and a late frame of 1,081 lines.
+  // released in the clock in which the level unit starts, two link resets across the next level runs,
+  // and a late frame of 1,081 lines.
   task automatic run_resets();
     bit [31:0] value;
     realtime acked;
@@ -1121,8 +1165,10 @@
     video_frame(1, 160);
     video_frame(2);
     video_frame(3);
-    video_frame(4, 1081);
-    video_frame(5, 40);
+    video_frame(4);
+    video_frame(5);
+    video_frame(6, 1081);
+    video_frame(7, 40);
     power_on();
     load_tables();
     configure(.blend(32'h60), .spread(32'd11));
@@ -1202,8 +1248,8 @@
     wait_video(3, 1000);
     expect_link_idle("before the link reset");
 
-    // link held across the leading edge and released as the level unit starts, so the set it held
-    // is superseded by the new one
+    // link held across the leading edge and released as the level unit starts. The set it holds had
+    // been received whole, so the new set replaces it without a skip.
     wait_video(3, 1070);
     link_hold();
     link_release_at_level_start(4);
@@ -1211,17 +1257,22 @@
     check_state();
     check_status(0);
     expect_link_idle("after the release at the level start");
-    if (model.skips != 1) fail($sformatf("model: %0d skipped sets, expected 1", model.skips));
+    if (model.skips != 0) fail($sformatf("model: %0d skipped sets, expected 0", model.skips));
     if (model.level_runs != 1) fail($sformatf("model: %0d filtered level runs, expected 1", model.level_runs));
     if (words_received != 400 + 2 * ZONES) fail($sformatf("%0d words received, expected %0d", words_received, 400 + 2 * ZONES));
+
+    // link resets from before the edge to after the level run, and to inside it
+    link_reset_across_level_run(4, -993, 6362);
+    link_reset_across_level_run(5, -1470, 3412);
+    if (words_received != 400 + 4 * ZONES) fail($sformatf("%0d words received, expected %0d", words_received, 400 + 4 * ZONES));
     good_frames = model.good_frames;
 
     // late at its 1,081st line, then a leading edge and no missing error
-    wait_video(5, 20);
+    wait_video(7, 20);
     check_status(4'b0010);
     clear_status(4'b0010);
     check_state();
-    if (model.good_frames != good_frames || model.level_runs != 1 || model.sets.size() != 3)
+    if (model.good_frames != good_frames || model.level_runs != 3 || model.sets.size() != 5)
       fail("model: a level update after the late frame");
     if (!model.context_main.grid_valid) fail("model: no compensation after the late frame");
   endtask
@@ -1349,6 +1400,7 @@
     limit = 80ms;
     if ($value$plusargs("test=%s", name)) begin
       if (name == "workload") limit = 60ms;
+      if (name == "resets") limit = 120ms;
       if (name == "register_port") limit = 2ms;
     end
     #(limit);
