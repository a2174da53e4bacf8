module ldim_pixel_path (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pos_de,
  input  logic        pos_line_start,
  input  logic        pos_line_end,
  input  logic [9:0]  pos_x,
  input  logic [10:0] pos_y,
  input  logic [59:0] pos_data,

  input  logic        frame_start,
  input  logic        grid_valid,
  input  logic        grid_ready,
  input  logic [15:0] gain_max,
  input  logic [9:0]  clip_knee,
  input  logic [7:0]  clip_slope,

  output logic        grid_en,
  output logic [8:0]  grid_addr,
  input  logic [31:0] grid_data,

  output logic [59:0] vout_data
);

  // vertical interpolation ahead of use
  logic        pair_write;
  logic [31:0] pair_values;
  logic [6:0]  pair_limit;

  ldim_vertical_interp u_vertical_interp (
    .clk(clk),
    .rst_n(rst_n),
    .frame_start(frame_start),
    .grid_ready(grid_ready),
    .grid_valid(grid_valid),
    .line_start(pos_line_start),
    .line_end(pos_line_end),
    .line_index(pos_y),
    .pair_limit(pair_limit),
    .grid_en(grid_en),
    .grid_addr(grid_addr),
    .grid_data(grid_data),
    .pair_write(pair_write),
    .pair_values(pair_values)
  );

  // horizontal interpolation, stages 1 to 3
  logic [15:0] luminance [2];

  ldim_horizontal_interp u_horizontal_interp (
    .clk(clk),
    .rst_n(rst_n),
    .restart(frame_start | grid_ready | pos_line_end),
    .pair_de(pos_de),
    .pair_x(pos_x),
    .pair_write(pair_write),
    .pair_values(pair_values),
    .pair_limit(pair_limit),
    .luminance_even(luminance[0]),
    .luminance_odd(luminance[1])
  );

  // pixels and data enable in step with the arithmetic
  logic [59:0] data_stage [2:8];
  logic [11:2] active_stage;
  logic [9:8]  unity_stage;

  always_ff @(posedge clk) begin
    data_stage[2] <= pos_data;
    for (int stage = 3; stage <= 8; stage++) begin
      data_stage[stage] <= data_stage[stage - 1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_stage <= '0;
      unity_stage <= '0;
    end else begin
      active_stage <= {active_stage[10:2], pos_de};
      unity_stage <= {unity_stage[8], ~grid_valid};
    end
  end

  // reciprocal in stages 4 to 7, color scaling in stage 8, soft clip in stages 9 to 11
  for (genvar pixel = 0; pixel < 2; pixel++) begin : g_pixel
    logic [15:0]      gain;
    logic [2:0][13:0] scaled;

    ldim_reciprocal u_reciprocal (
      .clk(clk),
      .luminance(luminance[pixel]),
      .gain_max(gain_max),
      .unity(~grid_valid),
      .gain(gain)
    );

    ldim_color_scale u_color_scale (
      .clk(clk),
      .pixel(data_stage[8][30 * pixel +: 30]),
      .gain(gain),
      .scaled(scaled)
    );

    for (genvar color = 0; color < 3; color++) begin : g_color
      ldim_soft_clip u_soft_clip (
        .clk(clk),
        .rst_n(rst_n),
        .scaled(scaled[color]),
        .bypass(unity_stage[9]),
        .data_enable(active_stage[11]),
        .knee(clip_knee),
        .slope(clip_slope),
        .color(vout_data[30 * pixel + 10 * color +: 10])
      );
    end
  end

endmodule
