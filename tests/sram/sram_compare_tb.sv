`timescale 1ns/1ps

// one project model and one kit model on the same inputs, with a check of every read
module sram_pair #(
  parameter int    ADDR_WIDTH = 8,
  parameter string NAME = "",
  parameter int    SALT = 1
) (
  input logic clk0,
  input logic clk1
);

  localparam int WORDS = 1 << ADDR_WIDTH;
  localparam int SHOWN = 8;

  logic                  csb0 = 1'b1;
  logic                  web0 = 1'b1;
  logic [3:0]            wmask0 = '0;
  logic [ADDR_WIDTH-1:0] addr0 = '0;
  logic [31:0]           din0 = '0;
  logic                  csb1 = 1'b1;
  logic [ADDR_WIDTH-1:0] addr1 = '0;

  wire [31:0] project_dout0;
  wire [31:0] project_dout1;
  wire [31:0] kit_dout0;
  wire [31:0] kit_dout1;

  if (ADDR_WIDTH == 8) begin : memories
    sky130_sram_1kbyte_1rw1r_32x256_8 project (
      .clk0, .csb0, .web0, .wmask0, .addr0, .din0, .dout0(project_dout0),
      .clk1, .csb1, .addr1, .dout1(project_dout1)
    );
    kit_sky130_sram_1kbyte_1rw1r_32x256_8 #(.VERBOSE(0)) kit (
      .clk0, .csb0, .web0, .wmask0, .addr0, .din0, .dout0(kit_dout0),
      .clk1, .csb1, .addr1, .dout1(kit_dout1)
    );
  end else begin : memories
    sky130_sram_2kbyte_1rw1r_32x512_8 project (
      .clk0, .csb0, .web0, .wmask0, .addr0, .din0, .dout0(project_dout0),
      .clk1, .csb1, .addr1, .dout1(project_dout1)
    );
    kit_sky130_sram_2kbyte_1rw1r_32x512_8 #(.VERBOSE(0)) kit (
      .clk0, .csb0, .web0, .wmask0, .addr0, .din0, .dout0(kit_dout0),
      .clk1, .csb1, .addr1, .dout1(kit_dout1)
    );
  end

  // random draws
  int state;

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    state = seed * 7919 + SALT;
  end

  function automatic int unsigned draw(int unsigned range);
    return $unsigned($random(state)) % range;
  endfunction

  // a few hot words that both ports keep returning to
  logic [ADDR_WIDTH-1:0] hot [4];

  initial begin
    foreach (hot[i]) hot[i] = ADDR_WIDTH'(SALT * 37 + i * 101);
  end

  // port 0 traffic, after one pass that writes every word. The next address is drawn a cycle
  // ahead so that port 1 can aim at the word that port 0 takes at the same edge.
  longint                cycle0 = 0;
  logic [ADDR_WIDTH-1:0] next_addr0 = '0;
  logic [ADDR_WIDTH-1:0] last_write0 = '0;

  always @(posedge clk0) begin
    int unsigned pick;
    logic [ADDR_WIDTH-1:0] address;

    cycle0 <= cycle0 + 1;
    addr0 <= next_addr0;
    pick = draw(100);
    address = draw(2) ? hot[draw(4)] : ADDR_WIDTH'(draw(WORDS));
    if (cycle0 < WORDS) begin
      csb0 <= 1'b0;
      web0 <= 1'b0;
      wmask0 <= 4'b1111;
      din0 <= $random(state);
      next_addr0 <= ADDR_WIDTH'(cycle0 + 1);
    end else begin
      csb0 <= pick < 12;
      web0 <= pick >= 55;
      wmask0 <= draw(3) == 0 ? 4'b1111 : 4'(draw(16));
      din0 <= $random(state);
      next_addr0 <= address;
    end
    if (!csb0 && !web0) last_write0 <= addr0;
  end

  // port 1 traffic
  always @(posedge clk1) begin
    int unsigned pick;

    pick = draw(100);
    csb1 <= draw(5) == 0;
    if (pick < 25) addr1 <= next_addr0;
    else if (pick < 40) addr1 <= addr0;
    else if (pick < 50) addr1 <= last_write0;
    else if (pick < 70) addr1 <= hot[draw(4)];
    else addr1 <= ADDR_WIDTH'(draw(WORDS));
  end

  // every port 0 cycle, as the macro registers it
  logic                  read0_pending = 1'b0;
  logic                  write0_pending = 1'b0;
  logic [ADDR_WIDTH-1:0] read0_address = '0;
  logic [ADDR_WIDTH-1:0] write0_address = '0;
  logic [3:0]            write0_mask = '0;
  logic [31:0]           write0_data = '0;
  logic [31:0]           expected0 = 'x;
  longint                reads0 = 0;
  longint                known0 = 0;
  longint                writes0 = 0;
  longint                masked0 = 0;
  longint                after_write0 = 0;
  longint                during_write0 = 0;
  longint                mismatches0 = 0;
  longint                wrong0 = 0;

  always @(posedge clk0) begin
    if (project_dout0 !== kit_dout0) begin
      mismatches0++;
      if (mismatches0 <= SHOWN)
        $display("MISMATCH %s port 0 at %0.3f ns: %s of word %0d, project %h, kit %h", NAME, $realtime,
                 read0_pending ? "read" : write0_pending ? "write" : "idle", read0_address, project_dout0, kit_dout0);
    end
    if (read0_pending) begin
      reads0++;
      if (!$isunknown(project_dout0)) known0++;
      if (project_dout0 !== expected0) begin
        wrong0++;
        if (wrong0 <= SHOWN)
          $display("WRONG %s port 0 at %0.3f ns: read of word %0d, project %h, written %h", NAME, $realtime,
                   read0_address, project_dout0, expected0);
      end
    end
    if (write0_pending) during_write0++;

    read0_pending = !csb0 && web0;
    if (read0_pending && write0_pending && addr0 == write0_address) after_write0++;
    write0_pending = !csb0 && !web0;
    read0_address = addr0;
    if (write0_pending) begin
      writes0++;
      if (wmask0 != 4'b1111) masked0++;
      write0_address = addr0;
      write0_mask = wmask0;
      write0_data = din0;
    end
  end

  // every port 1 cycle. A read on the very falling edge of a write of its word gets the old or the
  // new word from the kit's model, by the order in which the simulator runs its blocks. Either word
  // passes there, and a split between the models is counted.
  logic                  read1_pending = 1'b0;
  logic [ADDR_WIDTH-1:0] read1_address = '0;
  logic [31:0]           old1 = 'x;
  logic [31:0]           new1 = 'x;
  longint                read1_gap = -1;
  longint                reads1 = 0;
  longint                known1 = 0;
  longint                mismatches1 = 0;
  longint                wrong1 = 0;
  longint                ties_apart = 0;
  longint                project_old = 0;
  longint                project_new = 0;
  longint                kit_old = 0;
  longint                kit_new = 0;
  realtime               fall1 = 0;
  realtime               project_change1 = 0;
  realtime               kit_change1 = 0;
  realtime               project_delay = -1;
  realtime               kit_delay = -1;
  realtime               rise1 = 0;
  realtime               project_drop1 = -1;
  realtime               kit_drop1 = -1;
  realtime               project_hold = -1;
  realtime               kit_hold = -1;

  always @(project_dout1) begin
    project_change1 = $realtime;
    if ($isunknown(project_dout1)) project_drop1 = $realtime;
  end

  always @(kit_dout1) begin
    kit_change1 = $realtime;
    if ($isunknown(kit_dout1)) kit_drop1 = $realtime;
  end

  always @(posedge clk1) begin
    if (project_dout1 !== kit_dout1) begin
      if (read1_pending && read1_gap == 0 && (project_dout1 === old1 || project_dout1 === new1) &&
          (kit_dout1 === old1 || kit_dout1 === new1)) begin
        ties_apart++;
        if (ties_apart <= SHOWN)
          $display("TIE %s port 1 at %0.3f ns: read of word %0d at the falling edge of its write, old %h, new %h, project %h, kit %h",
                   NAME, $realtime, read1_address, old1, new1, project_dout1, kit_dout1);
      end else begin
        mismatches1++;
        if (mismatches1 <= SHOWN)
          $display("MISMATCH %s port 1 at %0.3f ns: %s of word %0d, nearest write %0d ps away, old %h, new %h, project %h, kit %h",
                   NAME, $realtime, read1_pending ? "read" : "idle", read1_address, read1_gap, old1, new1,
                   project_dout1, kit_dout1);
      end
    end
    if (read1_pending) begin
      reads1++;
      if (!$isunknown(project_dout1) && !$isunknown(kit_dout1)) begin
        known1++;
        project_delay = project_change1 - fall1;
        kit_delay = kit_change1 - fall1;
      end
      if (read1_gap == 0 && old1 !== new1) begin
        if (project_dout1 === old1) project_old++;
        if (project_dout1 === new1) project_new++;
        if (kit_dout1 === old1) kit_old++;
        if (kit_dout1 === new1) kit_new++;
      end
      if (project_dout1 !== old1 && project_dout1 !== new1) begin
        wrong1++;
        if (wrong1 <= SHOWN)
          $display("WRONG %s port 1 at %0.3f ns: read of word %0d, project %h, written %h", NAME, $realtime,
                   read1_address, project_dout1, old1);
      end
    end

    read1_pending = !csb1;
    read1_address = addr1;
    rise1 = $realtime;
  end

  // the written words, and same-word collisions of a port 0 write and a port 1 read, timed at the
  // falling edges where both models act
  localparam longint NEAR = 13333;
  logic [31:0] words [WORDS];
  logic [31:0] previous [WORDS];
  longint      write_time [WORDS];
  longint      read_time [WORDS];
  longint      same_edge = 0;
  longint      within_delay = 0;
  longint      within_period = 0;

  initial begin
    foreach (words[i]) words[i] = 'x;
    foreach (write_time[i]) write_time[i] = -1_000_000;
    foreach (read_time[i]) read_time[i] = -1_000_000;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void count(longint gap);
    if (gap == 0) same_edge++;
    else if (gap <= 3000) within_delay++;
    else if (gap <= NEAR) within_period++;
  endfunction

  always @(negedge clk0) begin
    if (read0_pending) expected0 = words[read0_address];
    if (write0_pending) begin
      previous[write0_address] = words[write0_address];
      for (int i = 0; i < 4; i++)
        if (write0_mask[i]) words[write0_address][8*i +: 8] = write0_data[8*i +: 8];
      write_time[write0_address] = now_ps();
      if (now_ps() - read_time[write0_address] <= NEAR) count(now_ps() - read_time[write0_address]);
      if (read1_pending && read1_address == write0_address && read_time[write0_address] == now_ps()) begin
        read1_gap = 0;
        new1 = words[write0_address];
      end
    end
  end

  always @(negedge clk1) begin
    fall1 = $realtime;
    if (project_drop1 >= rise1) project_hold = project_drop1 - rise1;
    if (kit_drop1 >= rise1) kit_hold = kit_drop1 - rise1;
    if (read1_pending) begin
      read_time[read1_address] = now_ps();
      read1_gap = now_ps() - write_time[read1_address];
      if (read1_gap <= NEAR) count(read1_gap);
      old1 = read1_gap == 0 ? previous[read1_address] : words[read1_address];
      new1 = words[read1_address];
    end
  end

  function automatic longint summary(bit crossing);
    longint failures;

    $display("pair %s: port 0 %0d reads (%0d known), %0d writes (%0d masked), %0d reads right after a write of the word, %0d write cycles",
             NAME, reads0, known0, writes0, masked0, after_write0, during_write0);
    $display("pair %s: port 1 %0d reads (%0d known), read data from %0.3f ns after the falling edge to %0.3f ns after the next rising edge in the project's model, %0.3f and %0.3f ns in the kit's",
             NAME, reads1, known1, project_delay, project_hold, kit_delay, kit_hold);
    $display("pair %s: collisions %0d at the same edge, %0d more within 3 ns, %0d more within 13.333 ns",
             NAME, same_edge, within_delay, within_period);
    $display("pair %s: reads at the falling edge of a write of their word, old word in project %0d and kit %0d, new word in project %0d and kit %0d, split %0d",
             NAME, project_old, kit_old, project_new, kit_new, ties_apart);
    $display("pair %s: mismatches %0d on port 0 and %0d on port 1, wrong reads %0d on port 0 and %0d on port 1",
             NAME, mismatches0, mismatches1, wrong0, wrong1);
    failures = mismatches0 + mismatches1 + wrong0 + wrong1;
    if (known0 == 0 || known1 == 0 || masked0 == 0 || after_write0 == 0 || same_edge == 0 ||
        (crossing && (within_delay == 0 || within_period == 0))) begin
      $display("pair %s: the traffic missed a case", NAME);
      failures++;
    end
    return failures;
  endfunction

endmodule

module sram_compare_tb;

  // cfg_clk at 40 ns and pix_clk at 13.333 ns, which drifts 1 ps a cfg_clk cycle against it
  logic   cfg_clk = 1'b0;
  logic   pix_clk = 1'b0;
  longint cycles = 200000;
  longint pix_cycles = 0;
  int     segment = 500;
  int     state = 1;

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    state = seed;
  end

  always #20.0 cfg_clk = ~cfg_clk;

  // every segment the high phase of pix_clk is stretched to put its next falling edge at a drawn
  // distance from a falling edge of cfg_clk: exactly on it, up to 150 ps after it so that the drift
  // brings the two together within the segment, within the kit's read delay, or anywhere
  initial begin
    longint now;
    longint target;
    longint offset;
    int unsigned pick;

    #3.1;
    forever begin
      pix_clk = 1'b1;
      if (pix_cycles % segment == segment - 1) begin
        now = longint'($realtime * 1000.0);
        target = (now + 66666) / 40000 * 40000;
        pick = $unsigned($random(state)) % 5;
        if (pick == 0) offset = 0;
        else if (pick == 1) offset = longint'($unsigned($random(state)) % 150) + 1;
        else if (pick == 2) offset = longint'($unsigned($random(state)) % 6001) - 3000;
        else offset = longint'($unsigned($random(state)) % 40000) - 20000;
        #((target + offset - now) / 1000.0);
      end else begin
        #6.666;
      end
      pix_clk = 1'b0;
      #6.667;
      pix_cycles++;
      if (pix_cycles == cycles) finish_run();
    end
  end

  // either size on the clocks of the table memories, and on pix_clk alone as the others
  sram_pair #(.ADDR_WIDTH(8), .NAME("1k cfg/pix"), .SALT(11)) small_crossing (.clk0(cfg_clk), .clk1(pix_clk));
  sram_pair #(.ADDR_WIDTH(8), .NAME("1k pix/pix"), .SALT(12)) small_shared (.clk0(pix_clk), .clk1(pix_clk));
  sram_pair #(.ADDR_WIDTH(9), .NAME("2k cfg/pix"), .SALT(21)) large_crossing (.clk0(cfg_clk), .clk1(pix_clk));
  sram_pair #(.ADDR_WIDTH(9), .NAME("2k pix/pix"), .SALT(22)) large_shared (.clk0(pix_clk), .clk1(pix_clk));

  task automatic finish_run();
    longint failures;

    failures = small_crossing.summary(1) + small_shared.summary(0) + large_crossing.summary(1) +
        large_shared.summary(0);
    if (failures == 0) $display("SRAM MODEL PASS %0d pix_clk cycles", cycles);
    else $error("SRAM MODEL FAIL %0d mismatches, wrong reads or missed cases in %0d pix_clk cycles", failures, cycles);
    $finish;
  endtask

endmodule
