module ldim_spread_engine
  import ldim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        row_start,
  input  logic [6:0]  row_index,
  input  logic [1:0]  row_slot,
  input  logic [4:0]  spread_shift,
  output logic        busy,
  output logic        done,

  output logic        level_en,
  output logic [8:0]  level_addr,
  input  logic [31:0] level_data,

  output logic        coef_en,
  output logic [8:0]  coef_addr,
  input  logic [31:0] coef_data0,
  input  logic [31:0] coef_data1,
  input  logic [31:0] coef_data2,

  output logic        curve_en,
  output logic [7:0]  curve_addr,
  input  logic [31:0] curve_data,

  output logic        grid_en,
  output logic [3:0]  grid_wmask,
  output logic [8:0]  grid_addr,
  output logic [31:0] grid_data
);

  localparam int TAPS = 13;
  localparam int LAST_TAP = TAPS - 1;
  localparam int LAST_SAMPLE = GRID_COLUMNS - 1;

  // row constants
  logic [4:0] zone_origin;
  logic [2:0] row_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_origin <= '0;
      row_phase <= '0;
    end else if (row_start) begin
      zone_origin <= 5'(row_index / 7'd6);
      row_phase <= 3'(row_index % 7'd6);
    end
  end

  // tap walk
  // the counters wrap to zero after the last tap, so a new row needs no clear
  logic       walking;
  logic [4:0] column;
  logic [3:0] tap_row;
  logic [3:0] tap_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      column <= '0;
      tap_row <= '0;
      tap_column <= '0;
    end else if (row_start) begin
      walking <= 1'b1;
    end else if (walking) begin
      if (tap_column == 4'(LAST_TAP)) begin
        tap_column <= '0;
        if (tap_row == 4'(LAST_TAP)) begin
          tap_row <= '0;
          column <= column + 5'd1;
          if (column == 5'(ZONE_COLUMNS - 1)) begin
            walking <= 1'b0;
          end
        end else begin
          tap_row <= tap_row + 4'd1;
        end
      end else begin
        tap_column <= tap_column + 4'd1;
      end
    end
  end

  // zone of the tap
  logic [5:0] zone_row;
  logic [6:0] zone_column;
  logic       zone_inside;
  logic       column_first;
  logic       column_last;

  assign zone_row = {1'b0, zone_origin} + {2'b0, tap_row} - 6'd6;
  assign zone_column = {2'b0, column} + {3'b0, tap_column} - 7'd6;
  assign zone_inside = !zone_row[5] && (zone_row[4:0] < 5'(ZONE_ROWS)) && (zone_column[6:5] == 2'b00);
  assign column_first = (tap_row == 4'd0) && (tap_column == 4'd0);
  assign column_last = (tap_row == 4'(LAST_TAP)) && (tap_column == 4'(LAST_TAP));

  // coefficient line of the tap row
  logic [6:0] distance;
  logic [5:0] vertical;
  logic [8:0] line_base;

  assign distance = {4'b0, row_phase} + 7'd36 - ({3'b0, tap_row} * 7'd6);
  assign vertical = (!distance[6] && (distance >= 7'd3)) ? 6'(distance - 7'd3) : 6'(7'd2 - distance);
  assign line_base = {3'b0, vertical} * 9'd13;

  // level read
  // the level is read a clock ahead of the coefficient, so the selected half is
  // registered when the coefficient word arrives and no lane needs a coefficient register
  logic       level_odd;
  logic       reading;
  logic [8:0] coef_line;
  logic [3:0] coef_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_en <= 1'b0;
      level_addr <= '0;
      level_odd <= 1'b0;
      reading <= 1'b0;
    end else begin
      level_en <= walking && zone_inside;
      level_addr <= {zone_row[4:0], zone_column[4:1]};
      level_odd <= zone_column[0];
      reading <= walking;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_line <= '0;
      coef_column <= '0;
    end else begin
      coef_line <= line_base;
      coef_column <= tap_column;
    end
  end

  // coefficient read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_en <= 1'b0;
      coef_addr <= '0;
    end else begin
      coef_en <= reading;
      coef_addr <= coef_line + {5'b0, coef_column};
    end
  end

  // tap flags down to the lanes
  logic [3:2] level_valid;
  logic [3:2] level_half;
  logic [6:1] first_tap;
  logic [7:1] last_tap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_valid <= '0;
      level_half <= '0;
      first_tap <= '0;
      last_tap <= '0;
    end else begin
      level_valid <= {level_valid[2], level_en};
      level_half <= {level_half[2], level_odd};
      first_tap <= {first_tap[5:1], walking && column_first};
      last_tap <= {last_tap[6:1], walking && column_last};
    end
  end

  // level broadcast
  logic [11:0] level;

  always_ff @(posedge clk) begin
    if (!level_valid[3]) begin
      level <= '0;
    end else if (level_half[3]) begin
      level <= level_data[27:16];
    end else begin
      level <= level_data[11:0];
    end
  end

  // mac lanes
  logic [31:0] coef_word [3];
  logic [35:0] hold [LANES + 1];

  assign coef_word[0] = coef_data0;
  assign coef_word[1] = coef_data1;
  assign coef_word[2] = coef_data2;
  assign hold[LANES] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ldim_mac_lane u_lane (
      .clk(clk),
      .level(level),
      .coefficient(coef_word[lane / 2][16 * (lane % 2) +: 16]),
      .restart(first_tap[6]),
      .load(last_tap[7]),
      .hold_in(hold[lane + 1]),
      .hold_out(hold[lane])
    );
  end

  // drain the holding stage
  logic       draining;
  logic [2:0] drain_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_lane <= '0;
    end else if (last_tap[7]) begin
      draining <= 1'b1;
      drain_lane <= '0;
    end else if (draining) begin
      drain_lane <= drain_lane + 3'd1;
      if (drain_lane == 3'(LANES - 1)) begin
        draining <= 1'b0;
      end
    end
  end

  // shift and saturate
  logic [35:0] shifted;
  logic        spread_valid;
  logic [15:0] spread_value;

  assign shifted = hold[0] >> spread_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spread_valid <= 1'b0;
    end else begin
      spread_valid <= draining;
    end
  end

  always_ff @(posedge clk) begin
    spread_value <= (|shifted[35:16]) ? 16'hffff : shifted[15:0];
  end

  // gamma curve
  logic        sample_valid;
  logic [15:0] sample;

  ldim_curve_lookup u_curve_lookup (
    .clk(clk),
    .rst_n(rst_n),
    .value_valid(spread_valid),
    .value(spread_value),
    .curve_en(curve_en),
    .curve_addr(curve_addr),
    .curve_data(curve_data),
    .sample_valid(sample_valid),
    .sample(sample)
  );

  // grid write
  // the sample is placed in both halves and the mask picks one
  logic [7:0]  sample_index;
  logic [8:0]  slot_base;
  logic        sample_last;
  logic [15:0] grid_sample;

  assign slot_base = {7'b0, row_slot} * 9'(GRID_COLUMNS / 2);
  assign grid_data = {grid_sample, grid_sample};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_en <= 1'b0;
      grid_wmask <= '0;
      grid_addr <= '0;
      grid_sample <= '0;
      sample_index <= '0;
      sample_last <= 1'b0;
    end else begin
      grid_en <= sample_valid;
      if (row_start) begin
        sample_index <= '0;
      end else if (sample_valid) begin
        grid_wmask <= sample_index[0] ? 4'b1100 : 4'b0011;
        grid_addr <= slot_base + {2'b0, sample_index[7:1]};
        grid_sample <= sample;
        sample_index <= sample_index + 8'd1;
        sample_last <= sample_index == 8'(LAST_SAMPLE);
      end
    end
  end

  // row handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= grid_en && sample_last;
      if (row_start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
