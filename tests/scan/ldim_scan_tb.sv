`timescale 1ns/1ps

module ldim_scan_tb;

  localparam int CHAINS = 8;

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
  logic        led_ready = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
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

  // the functional clocks run on: the clock muxes must keep them from the flops
  always #6.6665 pix_clk = ~pix_clk;
  always #20.0 cfg_clk = ~cfg_clk;
  always #16.6665 led_clk = ~led_clk;

  // pattern and what came out, one bit a shift
  int   block = 1024;
  int   shifts;
  int   seed = 1;
  string resets = "released";
  logic sent [CHAINS][];
  logic seen [CHAINS][];
  int   layout_length [CHAINS];
  int   failures = 0;

  task automatic fail(input string text);
    failures++;
    $error("%s", text);
  endtask

  initial begin
    void'($value$plusargs("block=%d", block));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%s", resets));
    void'($urandom(seed));
    shifts = 3 * block;
    for (int chain = 0; chain < CHAINS; chain++) begin
      layout_length[chain] = -1;
      void'($value$plusargs($sformatf("layout_length%0d=%%d", chain), layout_length[chain]));
      sent[chain] = new[shifts];
      seen[chain] = new[shifts];
    end

    // alternating bits, each chain in its own phase, then random bits, then a random flush
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < shifts; shift++) begin
        if (shift < block) begin
          sent[chain][shift] = logic'((shift + chain) % 2);
        end else begin
          sent[chain][shift] = logic'($urandom_range(1));
        end
      end
    end

    // reset pins high as a tester holds them, or low, where scan_mode alone must hold the resets inactive
    pix_rst_n = logic'(resets != "asserted");
    cfg_rst_n = logic'(resets != "asserted");
    led_rst_n = logic'(resets != "asserted");
    #20;

    // unknown bits first, so that every flop is unknown when the pattern starts and its first bit is the
    // first known bit out, even where a flop was reset at time 0
    for (int shift = -block; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= 0) begin
          seen[chain][shift] = scan_out[chain];
          scan_in[chain] = sent[chain][shift];
        end else begin
          scan_in[chain] = 1'bx;
        end
      end
      vin_de = logic'($urandom_range(1));
      vin_hsync = logic'($urandom_range(1));
      vin_vsync = logic'($urandom_range(1));
      vin_data = {$urandom(), $urandom()};
      cfg_req = logic'($urandom_range(1));
      cfg_we = logic'($urandom_range(1));
      cfg_addr = 12'($urandom());
      cfg_wdata = $urandom();
      led_ready = logic'($urandom_range(1));
      #20 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end

    // the length is the shift at which the first known bit leaves the chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int checked;
      int wrong;
      int unknown;

      length = -1;
      checked = 0;
      wrong = 0;
      unknown = 0;
      for (int shift = 0; shift < shifts; shift++) begin
        if (!$isunknown(seen[chain][shift])) begin
          length = shift;
          break;
        end
      end
      if (length == 0) begin
        fail($sformatf("chain %0d, resets %s: known bits before the pattern, so a flop of the chain holds a constant",
                       chain, resets));
        continue;
      end
      if (length < 0 || length >= block) begin
        fail($sformatf("chain %0d, resets %s: no known bit left the chain within %0d shifts", chain, resets, block));
        continue;
      end
      for (int shift = length; shift < shifts; shift++) begin
        checked++;
        if ($isunknown(seen[chain][shift])) begin
          unknown++;
          if (unknown <= 4) begin
            fail($sformatf("chain %0d: unknown bit at shift %0d", chain, shift));
          end
        end else if (seen[chain][shift] !== sent[chain][shift - length]) begin
          wrong++;
          if (wrong <= 4) begin
            fail($sformatf("chain %0d: shift %0d gave %b, bit %0d went in as %b", chain, shift,
                           seen[chain][shift], shift - length, sent[chain][shift - length]));
          end
        end
      end
      if (unknown > 4 || wrong > 4) begin
        fail($sformatf("chain %0d: %0d wrong and %0d unknown bits in all", chain, wrong, unknown));
      end
      $display("chain %0d, resets %s: %0d flops in the simulation, %0d in the layout, %0d bits checked, %0d wrong, %0d unknown",
               chain, resets, length, layout_length[chain], checked, wrong, unknown);
      if (length != layout_length[chain]) begin
        fail($sformatf("chain %0d: %0d flops in the simulation against %0d in the layout", chain, length,
                       layout_length[chain]));
      end
    end

    if (failures != 0) begin
      $display("SCAN SIM FAIL %0d", failures);
    end else begin
      $display("SCAN SIM PASS");
    end
    $finish;
  end

endmodule
