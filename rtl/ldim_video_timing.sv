module ldim_video_timing
  import ldim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vin_de,
  input  logic        vin_hsync,
  input  logic        vin_vsync,
  input  logic [59:0] vin_data,

  output logic        pos_de,
  output logic        pos_line_start,
  output logic        pos_line_end,
  output logic [9:0]  pos_x,
  output logic [10:0] pos_y,
  output logic [59:0] pos_data,

  output logic        frame_start,
  output logic        frame_good,
  output logic [3:0]  frame_errors,

  output logic        vout_de,
  output logic        vout_hsync,
  output logic        vout_vsync
);

  localparam int LAST_CLOCK = ACTIVE_CLOCKS - 1;
  localparam int DELAY_STAGES = LATENCY - 1;

  logic hsync_stage;
  logic vsync_stage;

  // events seen between the input and stage 1
  logic leading_edge;
  logic line_begins;
  logic line_ends;

  assign leading_edge = vin_vsync & ~vsync_stage;
  assign line_begins = vin_de & ~pos_de;
  assign line_ends = ~vin_de & pos_de;

  // stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_de <= 1'b0;
      hsync_stage <= 1'b0;
      vsync_stage <= 1'b0;
      pos_line_start <= 1'b0;
      pos_line_end <= 1'b0;
    end else begin
      pos_de <= vin_de;
      hsync_stage <= vin_hsync;
      vsync_stage <= vin_vsync;
      pos_line_start <= line_begins;
      pos_line_end <= line_ends;
    end
  end

  always_ff @(posedge clk) begin
    pos_data <= vin_data;
  end

  // positions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_x <= '0;
    end else if (vin_de && pos_de) begin
      if (pos_x != '1) begin
        pos_x <= pos_x + 10'd1;
      end
    end else begin
      pos_x <= '0;
    end
  end

  // a line that ends in the leading-edge cycle counts for the new frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_y <= '0;
    end else if (leading_edge) begin
      pos_y <= {10'b0, line_ends};
    end else if (line_ends && pos_y != '1) begin
      pos_y <= pos_y + 11'd1;
    end
  end

  // frame checks
  logic        armed;
  logic        frame_bad;
  logic [20:0] frame_clocks;
  logic        early;
  logic        late;
  logic        missing;
  logic        wrong_length;
  logic [3:0]  errors;

  assign early = armed && leading_edge && pos_y < 11'(ACTIVE_LINES);
  assign late = armed && line_begins && !leading_edge && pos_y == 11'(ACTIVE_LINES);
  assign missing = armed && !leading_edge && frame_clocks == 21'(MISSING_CLOCKS - 1);
  assign wrong_length = (armed || leading_edge) && line_ends && pos_x != 10'(LAST_CLOCK);
  assign errors = {wrong_length, missing, late, early};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      frame_bad <= 1'b0;
      frame_clocks <= '0;
      frame_start <= 1'b0;
      frame_good <= 1'b0;
      frame_errors <= '0;
    end else begin
      frame_start <= leading_edge;
      frame_good <= leading_edge && armed && !frame_bad && !early;
      frame_errors <= errors;
      if (leading_edge) begin
        armed <= 1'b1;
        frame_bad <= wrong_length;
      end else if (errors != '0) begin
        frame_bad <= 1'b1;
      end
      if (leading_edge || missing) begin
        frame_clocks <= '0;
      end else begin
        frame_clocks <= frame_clocks + 21'd1;
      end
    end
  end

  // matched delay of DE and syncs, stage 2 onwards
  logic [DELAY_STAGES-1:0] de_delay;
  logic [DELAY_STAGES-1:0] hsync_delay;
  logic [DELAY_STAGES-1:0] vsync_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_delay <= '0;
      hsync_delay <= '0;
      vsync_delay <= '0;
    end else begin
      de_delay <= {de_delay[DELAY_STAGES-2:0], pos_de};
      hsync_delay <= {hsync_delay[DELAY_STAGES-2:0], hsync_stage};
      vsync_delay <= {vsync_delay[DELAY_STAGES-2:0], vsync_stage};
    end
  end

  assign vout_de = de_delay[DELAY_STAGES-1];
  assign vout_hsync = hsync_delay[DELAY_STAGES-1];
  assign vout_vsync = vsync_delay[DELAY_STAGES-1];

endmodule
