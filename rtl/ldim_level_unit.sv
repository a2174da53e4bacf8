module ldim_level_unit
  import ldim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        first_run,
  input  logic [7:0]  blend,
  input  logic [7:0]  spatial_center,
  input  logic [7:0]  spatial_edge,
  input  logic [7:0]  spatial_corner,
  input  logic [8:0]  temporal,
  input  logic [11:0] level_min,
  output logic        busy,
  output logic        done,

  output logic        stats0_en,
  output logic [8:0]  stats0_addr,
  input  logic [31:0] stats0_rdata,
  output logic        stats1_en,
  output logic [8:0]  stats1_addr,
  input  logic [31:0] stats1_rdata,

  output logic        write_en,
  output logic [3:0]  write_wmask,
  output logic [8:0]  write_addr,
  output logic [31:0] write_data,
  output logic        read_en,
  output logic [8:0]  read_addr,
  input  logic [31:0] read_data
);

  localparam int RESULT_BASE = 32;
  localparam int LAST_ROW = ZONE_ROWS - 1;
  localparam int LAST_COLUMN = ZONE_COLUMNS - 1;

  typedef enum logic [1:0] {
    CENTER,
    EDGE,
    CORNER
  } tap_kind_t;

  // run control
  logic       scanning;
  logic       spatial_only;
  logic [8:0] rate;
  logic [9:0] result_zone;
  logic       all_written;

  assign all_written = result_zone == 10'(ZONES);

  // tap walk: zones in raster order, nine taps each, rows of the 3 x 3 outermost
  logic [4:0] zone_row;
  logic [4:0] zone_column;
  logic [1:0] tap_row;
  logic [1:0] tap_column;
  logic       tap_row_end;
  logic       tap_last;
  logic       zone_last;

  assign tap_row_end = tap_column == 2'd2;
  assign tap_last = tap_row_end && tap_row == 2'd2;
  assign zone_last = zone_row == 5'(LAST_ROW) && zone_column == 5'(LAST_COLUMN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      scanning <= 1'b0;
      spatial_only <= 1'b0;
      rate <= '0;
      zone_row <= '0;
      zone_column <= '0;
      tap_row <= '0;
      tap_column <= '0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      scanning <= 1'b1;
      spatial_only <= first_run;
      if (first_run || temporal[8]) begin
        rate <= 9'd256;
      end else begin
        rate <= {1'b0, temporal[7:0]};
      end
      zone_row <= '0;
      zone_column <= '0;
      tap_row <= '0;
      tap_column <= '0;
    end else begin
      done <= write_en && all_written;
      if (done) begin
        busy <= 1'b0;
      end
      if (scanning && tap_last) begin
        tap_row <= '0;
        tap_column <= '0;
        if (zone_last) begin
          scanning <= 1'b0;
          zone_row <= '0;
          zone_column <= '0;
        end else if (zone_column == 5'(LAST_COLUMN)) begin
          zone_row <= zone_row + 5'd1;
          zone_column <= '0;
        end else begin
          zone_column <= zone_column + 5'd1;
        end
      end else if (scanning && tap_row_end) begin
        tap_row <= tap_row + 2'd1;
        tap_column <= '0;
      end else if (scanning) begin
        tap_column <= tap_column + 2'd1;
      end
    end
  end

  // tap stage 0: neighbour zone with clamped coordinates
  logic      tap_valid;
  logic      tap_first;
  logic      tap_final;
  tap_kind_t tap_kind;
  logic [4:0] neighbour_row;
  logic [4:0] neighbour_column;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_final <= 1'b0;
      tap_kind <= CENTER;
      neighbour_row <= '0;
      neighbour_column <= '0;
    end else begin
      tap_valid <= scanning;
      tap_first <= tap_row == '0 && tap_column == '0;
      tap_final <= tap_last;
      if (tap_row == 2'd1 && tap_column == 2'd1) begin
        tap_kind <= CENTER;
      end else if (tap_row == 2'd1 || tap_column == 2'd1) begin
        tap_kind <= EDGE;
      end else begin
        tap_kind <= CORNER;
      end
      if (tap_row == 2'd0 && zone_row != '0) begin
        neighbour_row <= zone_row - 5'd1;
      end else if (tap_row == 2'd2 && zone_row != 5'(LAST_ROW)) begin
        neighbour_row <= zone_row + 5'd1;
      end else begin
        neighbour_row <= zone_row;
      end
      if (tap_column == 2'd0 && zone_column != '0) begin
        neighbour_column <= zone_column - 5'd1;
      end else if (tap_column == 2'd2 && zone_column != 5'(LAST_COLUMN)) begin
        neighbour_column <= zone_column + 5'd1;
      end else begin
        neighbour_column <= zone_column;
      end
    end
  end

  // tap stage 1: the two words that can hold the zone's 20 bits
  logic [7:0] column_bits;
  logic [8:0] result_word;

  assign column_bits = {neighbour_column, 2'b0} + {3'b0, neighbour_column};
  assign result_word = 9'(RESULT_BASE) + {neighbour_row, 4'b0} + {2'b0, neighbour_row, 2'b0} + {4'b0, column_bits[7:3]};

  // flags of the later tap stages: stage 1 drives the addresses, stage 3 meets the read data
  logic      [3:1] stage_valid;
  logic      [3:1] stage_first;
  logic      [3:1] stage_final;
  tap_kind_t       stage_kind [3:1];
  logic      [2:0] stage_offset [3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stats0_en <= 1'b0;
      stats1_en <= 1'b0;
      stats0_addr <= '0;
      stats1_addr <= '0;
      stage_valid <= '0;
      stage_first <= '0;
      stage_final <= '0;
      for (int stage = 1; stage <= 3; stage++) begin
        stage_kind[stage] <= CENTER;
        stage_offset[stage] <= '0;
      end
    end else begin
      stats0_en <= tap_valid;
      stats1_en <= tap_valid;
      if (tap_valid) begin
        stats0_addr <= result_word;
        stats1_addr <= result_word + 9'd1;
      end
      stage_valid <= {stage_valid[2:1], tap_valid};
      stage_first <= {stage_first[2:1], tap_first};
      stage_final <= {stage_final[2:1], tap_final};
      stage_kind[1] <= tap_kind;
      stage_offset[1] <= column_bits[2:0];
      for (int stage = 2; stage <= 3; stage++) begin
        stage_kind[stage] <= stage_kind[stage-1];
        stage_offset[stage] <= stage_offset[stage-1];
      end
    end
  end

  // tap stage 3: unpack {max, mean}
  logic [63:0] word_pair;
  logic [19:0] packed_zone;

  assign word_pair = {stats1_rdata, stats0_rdata};
  assign packed_zone = word_pair[{1'b0, stage_offset[3], 2'b0} +: 20];

  logic               unpack_valid;
  logic               unpack_first;
  logic               unpack_final;
  tap_kind_t          unpack_kind;
  logic [9:0]         zone_mean;
  logic signed [10:0] zone_spread;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_valid <= 1'b0;
      unpack_first <= 1'b0;
      unpack_final <= 1'b0;
      unpack_kind <= CENTER;
    end else begin
      unpack_valid <= stage_valid[3];
      unpack_first <= stage_first[3];
      unpack_final <= stage_final[3];
      unpack_kind <= stage_kind[3];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      zone_mean <= packed_zone[9:0];
      zone_spread <= signed'({1'b0, packed_zone[19:10]}) - signed'({1'b0, packed_zone[9:0]});
    end
  end

  // blend as mean x 256 + (max - mean) x blend, one multiplier
  logic               product_valid;
  logic               product_first;
  logic               product_final;
  tap_kind_t          product_kind;
  logic [9:0]         product_mean;
  logic signed [18:0] spread_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_final <= 1'b0;
      product_kind <= CENTER;
    end else begin
      product_valid <= unpack_valid;
      product_first <= unpack_first;
      product_final <= unpack_final;
      product_kind <= unpack_kind;
    end
  end

  always_ff @(posedge clk) begin
    if (unpack_valid) begin
      product_mean <= zone_mean;
      spread_product <= zone_spread * signed'({1'b0, blend});
    end
  end

  // blended value, with the tap weight picked alongside
  logic               blended_valid;
  logic               blended_first;
  logic               blended_final;
  logic signed [19:0] blended_sum;
  logic [11:0]        blended;
  logic [7:0]         weight;

  // the sum is at most 1023 x 256, so bits 17:6 hold the blended value
  assign blended_sum = signed'({2'b0, product_mean, 8'b0}) + 20'(spread_product);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blended_valid <= 1'b0;
      blended_first <= 1'b0;
      blended_final <= 1'b0;
    end else begin
      blended_valid <= product_valid;
      blended_first <= product_first;
      blended_final <= product_final;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      blended <= blended_sum[17:6];
      case (product_kind)
        CENTER: weight <= spatial_center;
        EDGE: weight <= spatial_edge;
        default: weight <= spatial_corner;
      endcase
    end
  end

  // previous level, timed to return with the spatial level
  // in place, the read of an odd zone lands four clocks after the write of its even partner and
  // five before its own write, so a read and a write of one word never share an edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_addr <= '0;
    end else begin
      read_en <= blended_valid && blended_final && !spatial_only;
      if (blended_valid && blended_final) begin
        read_addr <= result_zone[9:1];
      end
    end
  end

  // weighted tap
  logic        weighted_valid;
  logic        weighted_first;
  logic        weighted_final;
  logic [19:0] weighted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weighted_valid <= 1'b0;
      weighted_first <= 1'b0;
      weighted_final <= 1'b0;
    end else begin
      weighted_valid <= blended_valid;
      weighted_first <= blended_first;
      weighted_final <= blended_final;
    end
  end

  always_ff @(posedge clk) begin
    if (blended_valid) begin
      weighted <= blended * weight;
    end
  end

  // spatial sum over the nine taps
  logic        sum_done;
  logic [23:0] spatial_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_done <= 1'b0;
    end else begin
      sum_done <= weighted_valid && weighted_final;
    end
  end

  always_ff @(posedge clk) begin
    if (weighted_valid && weighted_first) begin
      spatial_sum <= {4'b0, weighted};
    end else if (weighted_valid) begin
      spatial_sum <= spatial_sum + {4'b0, weighted};
    end
  end

  // spatial level with floor
  logic [11:0] spatial_clipped;
  logic        target_ready;
  logic [11:0] target_level;

  assign spatial_clipped = (spatial_sum[23:20] != '0) ? 12'hfff : spatial_sum[19:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_ready <= 1'b0;
    end else begin
      target_ready <= sum_done;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_done) begin
      target_level <= (spatial_clipped > level_min) ? spatial_clipped : level_min;
    end
  end

  // temporal filter: a first run takes the spatial level, as a full step from zero
  logic [11:0]        previous_level;
  logic               step_ready;
  logic signed [12:0] step;
  logic [11:0]        step_base;

  always_comb begin
    if (spatial_only) begin
      previous_level = '0;
    end else if (result_zone[0]) begin
      previous_level = read_data[27:16];
    end else begin
      previous_level = read_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_ready <= 1'b0;
    end else begin
      step_ready <= target_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (target_ready) begin
      step <= signed'({1'b0, target_level}) - signed'({1'b0, previous_level});
      step_base <= previous_level;
    end
  end

  logic               scaled_ready;
  logic signed [22:0] scaled_step;
  logic [11:0]        scaled_base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_ready <= 1'b0;
    end else begin
      scaled_ready <= step_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (step_ready) begin
      scaled_step <= step * signed'({1'b0, rate});
      scaled_base <= step_base;
    end
  end

  // level write, even zones in bits 11:0 and odd zones in bits 27:16
  logic signed [14:0] level_step;
  logic [11:0]        level;

  assign level_step = 15'(scaled_step >>> 8);
  assign level = 12'(signed'({3'b0, scaled_base}) + level_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en <= 1'b0;
      write_addr <= '0;
      write_wmask <= '0;
      result_zone <= '0;
    end else if (start && !busy) begin
      result_zone <= '0;
    end else begin
      write_en <= scaled_ready;
      if (scaled_ready) begin
        write_addr <= result_zone[9:1];
        write_wmask <= result_zone[0] ? 4'b1100 : 4'b0011;
        result_zone <= result_zone + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scaled_ready && result_zone[0]) begin
      write_data <= {4'b0, level, 16'b0};
    end else if (scaled_ready) begin
      write_data <= {20'b0, level};
    end
  end

endmodule
