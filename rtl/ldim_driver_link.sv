module ldim_driver_link (
  input  logic        clk,
  input  logic        rst_n,

  // level FIFO
  input  logic        fifo_empty,
  input  logic [21:0] fifo_data,
  output logic        fifo_pop,

  // driver link
  output logic        led_valid,
  input  logic        led_ready,
  output logic [9:0]  led_zone,
  output logic [11:0] led_level
);

  assign fifo_pop = !fifo_empty && (!led_valid || led_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      led_valid <= 1'b0;
      led_zone <= 10'd0;
      led_level <= 12'd0;
    end else if (fifo_pop) begin
      led_valid <= 1'b1;
      led_zone <= fifo_data[21:12];
      led_level <= fifo_data[11:0];
    end else if (led_ready) begin
      led_valid <= 1'b0;
    end
  end

endmodule
