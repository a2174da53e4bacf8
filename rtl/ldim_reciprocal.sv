module ldim_reciprocal (
  input  logic        clk,
  input  logic [15:0] luminance,
  input  logic [15:0] gain_max,
  input  logic        unity,
  output logic [15:0] gain
);

  localparam int TABLE_SCALE = 1 << 21;
  localparam logic [15:0] UNITY_GAIN = 16'd4096;

  // table of 2^21 / (64 + i) and the step to the next entry
  logic [15:0] table_value [64];
  logic [8:0]  table_step [64];

  for (genvar index = 0; index < 64; index++) begin : g_table
    assign table_value[index] = 16'(TABLE_SCALE / (64 + index));
    assign table_step[index] = 9'(TABLE_SCALE / (64 + index) - TABLE_SCALE / (65 + index));
  end

  // normalize: below 256 every gain is above any limit, so only the
  // leading one in bits 15 to 8 is looked for
  logic [2:0]  exponent;
  logic        below_range;
  logic [15:0] normalized;

  always_comb begin
    exponent = '0;
    for (int bit_index = 9; bit_index <= 15; bit_index++) begin
      if (luminance[bit_index]) begin
        exponent = 3'(bit_index - 8);
      end
    end
  end

  assign below_range = luminance[15:8] == 8'd0;
  assign normalized = luminance << (3'd7 - exponent);

  logic [14:0] mantissa;
  logic [2:0]  mantissa_exponent;
  logic        mantissa_small;

  always_ff @(posedge clk) begin
    mantissa <= normalized[14:0];
    mantissa_exponent <= exponent;
    mantissa_small <= below_range;
  end

  // table lookup
  logic [15:0] lookup_value;
  logic [8:0]  lookup_step;
  logic [8:0]  lookup_fraction;
  logic [2:0]  lookup_exponent;
  logic        lookup_small;

  always_ff @(posedge clk) begin
    lookup_value <= table_value[mantissa[14:9]];
    lookup_step <= table_step[mantissa[14:9]];
    lookup_fraction <= mantissa[8:0];
    lookup_exponent <= mantissa_exponent;
    lookup_small <= mantissa_small;
  end

  // linear interpolation between entries
  logic [17:0] correction;
  logic [15:0] reciprocal;
  logic [2:0]  reciprocal_exponent;
  logic        reciprocal_small;

  assign correction = lookup_step * lookup_fraction;

  always_ff @(posedge clk) begin
    reciprocal <= lookup_value - {7'd0, correction[17:9]};
    reciprocal_exponent <= lookup_exponent;
    reciprocal_small <= lookup_small;
  end

  // scale back and limit
  logic [16:0] scaled;
  logic        limited;

  assign scaled = {reciprocal, 1'b0} >> reciprocal_exponent;
  assign limited = reciprocal_small | (scaled > {1'b0, gain_max});

  always_ff @(posedge clk) begin
    if (unity) begin
      gain <= UNITY_GAIN;
    end else if (limited) begin
      gain <= gain_max;
    end else begin
      gain <= scaled[15:0];
    end
  end

endmodule
