`timescale 1ns/1ps

module ldim_reset_tb;

  logic        pix_clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        led_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        led_rst_n = 1'b0;
  logic        vin_de = 1'b0;
  logic        vin_hsync = 1'b0;
  logic        vin_vsync = 1'b0;
  logic [59:0] vin_data = '0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        led_ready = 1'b1;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;

  logic        vout_de;
  logic        vout_hsync;
  logic        vout_vsync;
  logic [59:0] vout_data;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic        led_valid;
  logic [9:0]  led_zone;
  logic [11:0] led_level;
  logic [7:0]  scan_out;

  ldim dut (.*);

  always #6.6665 pix_clk = ~pix_clk;
  always #20.0 cfg_clk = ~cfg_clk;
  always #16.6665 led_clk = ~led_clk;

  // outputs that must be known once the resets have been released
  logic checking = 1'b0;
  int   unknown = 0;

  always @(posedge pix_clk) begin
    if (checking && $isunknown({vout_de, vout_hsync, vout_vsync, vout_data})) begin
      unknown++;
      $error("unknown video output at %0t: de %b hs %b vs %b", $time, vout_de, vout_hsync, vout_vsync);
    end
  end

  always @(posedge cfg_clk) begin
    if (checking && $isunknown({cfg_ack, cfg_rdata, cfg_irq})) begin
      unknown++;
      $error("unknown register port output at %0t: ack %b irq %b", $time, cfg_ack, cfg_irq);
    end
  end

  // scan_out is left out: in the netlist it carries the last flop of a chain, which may be a data
  // register without a reset
  always @(posedge led_clk) begin
    if (checking && $isunknown(led_valid)) begin
      unknown++;
      $error("unknown link output at %0t: valid %b", $time, led_valid);
    end
  end

  // a few short lines and a vertical sync with the resets released
  task automatic video_line(input int active);
    repeat (active) begin
      @(negedge pix_clk);
      vin_de = 1'b1;
      vin_data = {2{30'h2aa_5555}};
    end
    @(negedge pix_clk);
    vin_de = 1'b0;
    vin_data = '0;
    repeat (40) @(negedge pix_clk);
  endtask

  task automatic register_read(input logic [11:0] address);
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    cfg_we = 1'b0;
    cfg_addr = address;
    do @(posedge cfg_clk); while (!cfg_ack);
    @(negedge cfg_clk);
    cfg_req = 1'b0;
  endtask

  initial begin
    repeat (20) @(negedge cfg_clk);
    pix_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    led_rst_n = 1'b1;

    // synchronizers are two stages deep in every domain
    repeat (4) @(negedge cfg_clk);
    checking = 1'b1;

    register_read(12'h000);
    register_read(12'h002);
    register_read(12'h00c);
    repeat (3) video_line(64);
    @(negedge pix_clk);
    vin_vsync = 1'b1;
    repeat (4) @(negedge pix_clk);
    vin_vsync = 1'b0;
    repeat (2) video_line(64);
    repeat (200) @(negedge pix_clk);

    if (unknown != 0) begin
      $error("%0d unknown outputs after reset", unknown);
    end else begin
      $display("RESET SIM PASS");
    end
    $finish;
  end

endmodule
