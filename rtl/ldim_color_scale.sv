module ldim_color_scale (
  input  logic        clk,
  input  logic [29:0] pixel,
  input  logic [15:0] gain,
  output logic [2:0][13:0] scaled
);

  // one multiplier a color
  for (genvar color = 0; color < 3; color++) begin : g_color
    logic [25:0] product;

    assign product = pixel[10 * color +: 10] * gain;

    always_ff @(posedge clk) begin
      scaled[color] <= product[25:12];
    end
  end

endmodule
