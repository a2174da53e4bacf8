module ldim_sram_2k (
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic        clk0,
  input  logic        en0,
  input  logic        we0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,

  input  logic        clk1,
  input  logic        en1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] dout0;
  logic [31:0] dout1;
  logic        sram_clk0;
  logic        sram_clk1;

  // each port is clocked only in the cycles where it is selected: the enable is the select that the
  // macro samples at that edge, from the domain of the port's clock. A port without an edge keeps its
  // read data, and the capture registers below use read data only in the cycle after a selected read.
  // Scan shift opens both gates.
  ldim_clock_gate u_clock_gate0 (
    .clk(clk0),
    .enable(en0),
    .test_enable(scan_en),
    .gated_clk(sram_clk0)
  );

  ldim_clock_gate u_clock_gate1 (
    .clk(clk1),
    .enable(en1),
    .test_enable(scan_en),
    .gated_clk(sram_clk1)
  );

  // chip selects are held inactive while the chains shift
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0(sram_clk0),
    .csb0(~en0 | scan_mode),
    .web0(~we0),
    .wmask0(wmask0),
    .addr0(addr0),
    .din0(wdata0),
    .dout0(dout0),
    .clk1(sram_clk1),
    .csb1(~en1 | scan_mode),
    .addr1(addr1),
    .dout1(dout1)
  );

  // read data arrives after the falling edge: capture it at the macro with nothing in front
  always_ff @(posedge clk0) begin
    rdata0 <= dout0;
  end

  always_ff @(posedge clk1) begin
    rdata1 <= dout1;
  end

endmodule
