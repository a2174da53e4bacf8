module ldim_curve_lookup (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        value_valid,
  input  logic [15:0] value,

  output logic        curve_en,
  output logic [7:0]  curve_addr,
  input  logic [31:0] curve_data,

  output logic        sample_valid,
  output logic [15:0] sample
);

  logic [7:0]  fraction [3];
  logic [1:0]  reading;
  logic [15:0] base;
  logic [15:0] offset;
  logic [16:0] sum;

  // segment read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      curve_en <= 1'b0;
      curve_addr <= '0;
    end else begin
      curve_en <= value_valid;
      if (value_valid) begin
        curve_addr <= value[15:8];
      end
    end
  end

  // fraction waits for the segment
  always_ff @(posedge clk) begin
    fraction[0] <= value[7:0];
    fraction[1] <= fraction[0];
    fraction[2] <= fraction[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= '0;
      sample_valid <= 1'b0;
    end else begin
      reading <= {reading[0], curve_en};
      sample_valid <= reading[1];
    end
  end

  // interpolate
  always_ff @(posedge clk) begin
    base <= curve_data[15:0];
    offset <= 16'(({8'b0, curve_data[31:16]} * {16'b0, fraction[2]}) >> 8);
  end

  // saturate
  assign sum = {1'b0, base} + {1'b0, offset};
  assign sample = sum[16] ? 16'hffff : sum[15:0];

endmodule
