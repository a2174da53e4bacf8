module ldim_mac_lane (
  input  logic        clk,
  input  logic [11:0] level,
  input  logic [15:0] coefficient,
  input  logic        restart,
  input  logic        load,
  input  logic [35:0] hold_in,
  output logic [35:0] hold_out
);

  logic [19:0] partial_low;
  logic [19:0] partial_high;
  logic [27:0] product;
  logic [35:0] accumulator;
  logic [35:0] carried;

  // multiply by each coefficient byte
  always_ff @(posedge clk) begin
    partial_low <= {8'b0, level} * {12'b0, coefficient[7:0]};
    partial_high <= {8'b0, level} * {12'b0, coefficient[15:8]};
  end

  // join the halves
  always_ff @(posedge clk) begin
    product <= {8'b0, partial_low} + {partial_high, 8'b0};
  end

  // accumulate
  // a column restarts by masking the fed-back sum, the one gate in the loop besides the adder
  assign carried = accumulator & {36{~restart}};

  always_ff @(posedge clk) begin
    accumulator <= carried + {8'b0, product};
  end

  // hold the column, then shift towards lane 0
  always_ff @(posedge clk) begin
    hold_out <= load ? accumulator : hold_in;
  end

endmodule
