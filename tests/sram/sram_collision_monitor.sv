`timescale 1ns/1ps

// counts, at one SRAM of the design, port 0 writes and port 1 reads of one word whose falling
// edges are at most a pix_clk period apart, and those on the very same edge, and keeps the closest
// approach of the two
module sram_collision_monitor #(
  parameter int ADDR_WIDTH = 9
) (
  input logic                  clk0,
  input logic                  csb0,
  input logic                  web0,
  input logic [ADDR_WIDTH-1:0] addr0,
  input logic                  clk1,
  input logic                  csb1,
  input logic [ADDR_WIDTH-1:0] addr1
);

  localparam longint NEAR = 13333;

  logic                  write0 = 1'b0;
  logic [ADDR_WIDTH-1:0] write0_address;
  logic                  read1 = 1'b0;
  logic [ADDR_WIDTH-1:0] read1_address;
  longint                write_time [1 << ADDR_WIDTH];
  longint                read_time [1 << ADDR_WIDTH];
  longint                writes = 0;
  longint                reads = 0;
  longint                closest = -1;
  longint                same_edge = 0;
  longint                near = 0;

  initial begin
    foreach (write_time[i]) write_time[i] = -1_000_000;
    foreach (read_time[i]) read_time[i] = -1_000_000;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic void count(longint gap);
    if (gap == 0) same_edge++;
    else if (gap <= NEAR) near++;
    if (closest < 0 || gap < closest) closest = gap;
  endfunction

  always @(posedge clk0) begin
    write0 <= csb0 === 1'b0 && web0 === 1'b0;
    write0_address <= addr0;
  end

  always @(posedge clk1) begin
    read1 <= csb1 === 1'b0;
    read1_address <= addr1;
  end

  always @(negedge clk0) begin
    if (write0) begin
      writes++;
      write_time[write0_address] = now_ps();
      if (read_time[write0_address] >= 0) count(now_ps() - read_time[write0_address]);
    end
  end

  always @(negedge clk1) begin
    if (read1) begin
      reads++;
      read_time[read1_address] = now_ps();
      if (write_time[read1_address] >= 0) count(now_ps() - write_time[read1_address]);
    end
  end

  final $display("COLLISIONS %m: %0d writes, %0d reads, same word %0d times on the same falling edge and %0d more within 13.333 ns, closest %0d ps",
                 writes, reads, same_edge, near, closest);

endmodule

bind ldim_sram_2k sram_collision_monitor #(.ADDR_WIDTH(9)) collision_monitor (
  .clk0, .csb0(u_sram.csb0), .web0(u_sram.web0), .addr0(u_sram.addr0),
  .clk1, .csb1(u_sram.csb1), .addr1(u_sram.addr1)
);

bind ldim_sram_1k sram_collision_monitor #(.ADDR_WIDTH(8)) collision_monitor (
  .clk0, .csb0(u_sram.csb0), .web0(u_sram.web0), .addr0(u_sram.addr0),
  .clk1, .csb1(u_sram.csb1), .addr1(u_sram.addr1)
);
