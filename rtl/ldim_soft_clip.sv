module ldim_soft_clip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [13:0] scaled,
  input  logic        bypass,
  input  logic        data_enable,
  input  logic [9:0]  knee,
  input  logic [7:0]  slope,
  output logic [9:0]  color
);

  localparam logic [14:0] COLOR_MAX = 15'd1023;

  // below the knee the value passes, above it the excess is compressed
  logic        passes;
  logic        below;
  logic [13:0] excess;

  assign passes = bypass | (scaled <= {4'd0, knee});

  always_ff @(posedge clk) begin
    below <= passes;
    excess <= passes ? scaled : scaled - {4'd0, knee};
  end

  logic [21:0] product;
  logic        product_below;
  logic [13:0] compressed;

  assign product = excess * slope;

  always_ff @(posedge clk) begin
    product_below <= below;
    compressed <= below ? excess : product[21:8];
  end

  // add the knee back and saturate
  logic [14:0] total;
  logic [9:0]  result;

  assign total = {5'd0, knee} + {1'b0, compressed};
  assign result = product_below ? compressed[9:0] : ((total > COLOR_MAX) ? COLOR_MAX[9:0] : total[9:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      color <= '0;
    end else begin
      color <= data_enable ? result : 10'd0;
    end
  end

endmodule
