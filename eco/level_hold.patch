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
@@ -106,12 +107,13 @@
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
