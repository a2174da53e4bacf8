module ldim_statistics
  import ldim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic        pos_de,
  input  logic [9:0]  pos_x,
  input  logic [10:0] pos_y,
  input  logic [59:0] pos_data,

  output logic        ram0_en,
  output logic        ram0_we,
  output logic [3:0]  ram0_wmask,
  output logic [8:0]  ram0_addr,
  output logic [31:0] ram0_wdata,
  output logic        ram1_en,
  output logic [8:0]  ram1_addr,
  input  logic [31:0] ram1_rdata
);

  localparam int ZONE_CLOCKS = 30;
  localparam int ZONE_LINES = 60;
  localparam int RESULT_BASE = 32;
  localparam int RESULT_WORDS = 20;

  // port 0 only ever writes
  assign ram0_we = 1'b1;

  function automatic logic [9:0] brightest(input logic [29:0] pixel);
    logic [9:0] red_green;
    red_green = (pixel[29:20] > pixel[19:10]) ? pixel[29:20] : pixel[19:10];
    return (red_green > pixel[9:0]) ? red_green : pixel[9:0];
  endfunction

  // zone row tracking, updated at the first clock of each line
  logic       line_begins;
  logic [5:0] row_line;
  logic [8:0] row_base;
  logic [5:0] next_row_line;
  logic [8:0] next_row_base;
  logic       first_line;
  logic       last_line;

  assign line_begins = pos_de && pos_x == '0;
  assign first_line = row_line == '0;
  assign last_line = row_line == 6'(ZONE_LINES - 1);

  always_comb begin
    if (last_line) begin
      next_row_line = '0;
      next_row_base = row_base + 9'(RESULT_WORDS);
    end else begin
      next_row_line = row_line + 6'd1;
      next_row_base = row_base;
    end
  end

  // a leading edge parks the counters one zone row above row 0, so the next line opens row 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_line <= 6'(ZONE_LINES - 1);
      row_base <= 9'(RESULT_BASE - RESULT_WORDS);
    end else if (line_begins && frame_start) begin
      row_line <= '0;
      row_base <= 9'(RESULT_BASE);
    end else if (line_begins) begin
      row_line <= next_row_line;
      row_base <= next_row_base;
    end else if (frame_start) begin
      row_line <= 6'(ZONE_LINES - 1);
      row_base <= 9'(RESULT_BASE - RESULT_WORDS);
    end
  end

  // stage 2: brightest color of each pixel, place in the zone column
  logic       value_valid;
  logic [9:0] even_value;
  logic [9:0] odd_value;
  logic [4:0] phase;
  logic [4:0] column;
  logic       phase_last;

  assign phase_last = phase == 5'(ZONE_CLOCKS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      phase <= '0;
      column <= '0;
    end else begin
      value_valid <= pos_de && pos_x[9:6] != 4'hf && pos_y < 11'(ACTIVE_LINES);
      if (line_begins) begin
        phase <= '0;
        column <= '0;
      end else if (pos_de && phase_last) begin
        phase <= '0;
        column <= column + 5'd1;
      end else if (pos_de) begin
        phase <= phase + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    even_value <= brightest(pos_data[29:0]);
    odd_value <= brightest(pos_data[59:30]);
  end

  // stage 3: pair maximum and sum
  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [4:0]  pair_column;
  logic [9:0]  pair_max;
  logic [10:0] pair_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last <= 1'b0;
      pair_column <= '0;
    end else begin
      pair_valid <= value_valid;
      pair_first <= phase == '0;
      pair_last <= phase_last;
      pair_column <= column;
    end
  end

  always_ff @(posedge clk) begin
    pair_max <= (even_value > odd_value) ? even_value : odd_value;
    pair_sum <= {1'b0, even_value} + {1'b0, odd_value};
  end

  // stage 4: segment of one line in one zone column
  logic        segment_done;
  logic [4:0]  segment_column;
  logic [9:0]  segment_max;
  logic [15:0] segment_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_done <= 1'b0;
      segment_column <= '0;
    end else begin
      segment_done <= pair_valid && pair_last;
      if (pair_valid && pair_last) begin
        segment_column <= pair_column;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid && pair_first) begin
      segment_max <= pair_max;
      segment_sum <= 16'(pair_sum);
    end else if (pair_valid) begin
      segment_max <= (pair_max > segment_max) ? pair_max : segment_max;
      segment_sum <= segment_sum + 16'(pair_sum);
    end
  end

  // accumulator read, timed to return with the last pair of the segment
  logic read_due;

  assign read_due = value_valid && phase == 5'(ZONE_CLOCKS - 2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram1_en <= 1'b0;
      ram1_addr <= '0;
    end else begin
      ram1_en <= read_due && !first_line;
      if (read_due) begin
        ram1_addr <= {4'b0, column};
      end
    end
  end

  // accumulate into the zone
  logic [9:0]  total_max;
  logic [21:0] total_sum;

  always_comb begin
    if (first_line) begin
      total_max = segment_max;
      total_sum = 22'(segment_sum);
    end else begin
      total_max = (segment_max > ram1_rdata[31:22]) ? segment_max : ram1_rdata[31:22];
      total_sum = ram1_rdata[21:0] + 22'(segment_sum);
    end
  end

  // mean of a finished zone: sum x 4661 >> 24, from two partial products
  // a zone takes exactly 60 segments of at most 60 x 1023, so the mean never exceeds 1023 and needs no limit
  logic        finished;
  logic [4:0]  finished_column;
  logic [9:0]  finished_max;
  logic [21:0] finished_sum;
  logic        mean_valid;
  logic [4:0]  mean_column;
  logic [9:0]  mean_max;
  logic [33:0] mean_high;
  logic [27:0] mean_low;
  logic        result_valid;
  logic [4:0]  result_column;
  logic [9:0]  result_max;
  logic [9:0]  result_mean;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished <= 1'b0;
      mean_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      finished <= segment_done && last_line;
      mean_valid <= finished;
      result_valid <= mean_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (segment_done && last_line) begin
      finished_column <= segment_column;
      finished_max <= total_max;
      finished_sum <= total_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      mean_column <= finished_column;
      mean_max <= finished_max;
      mean_high <= {finished_sum, 12'b0} + {3'b0, finished_sum, 9'b0};
      mean_low <= {1'b0, finished_sum, 5'b0} + {2'b0, finished_sum, 4'b0} + {4'b0, finished_sum, 2'b0} + {6'b0, finished_sum};
    end
  end

  logic [33:0] mean_product;

  assign mean_product = mean_high + {6'b0, mean_low};

  always_ff @(posedge clk) begin
    if (mean_valid) begin
      result_column <= mean_column;
      result_max <= mean_max;
      result_mean <= mean_product[33:24];
    end
  end

  // pack two zones into five bytes of the row
  logic [19:0] zone_result;
  logic [19:0] even_result;
  logic [3:0]  pair;
  logic [1:0]  byte_shift;
  logic [63:0] pair_bytes;
  logic        second_word;

  assign zone_result = {result_max, result_mean};
  assign pair = result_column[4:1];
  assign byte_shift = pair[1:0];
  assign pair_bytes = {24'b0, zone_result, even_result} << {byte_shift, 3'b0};

  always_ff @(posedge clk) begin
    if (result_valid && !result_column[0]) begin
      even_result <= zone_result;
    end
  end

  // writes: accumulators on every line but the last, packed results on the last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram0_en <= 1'b0;
      ram0_addr <= '0;
      ram0_wmask <= '0;
      second_word <= 1'b0;
    end else begin
      second_word <= result_valid && result_column[0];
      if (segment_done && !last_line) begin
        ram0_en <= 1'b1;
        ram0_addr <= {4'b0, segment_column};
        ram0_wmask <= 4'b1111;
      end else if (result_valid && result_column[0]) begin
        ram0_en <= 1'b1;
        ram0_addr <= row_base + {5'b0, pair} + {7'b0, pair[3:2]};
        ram0_wmask <= 4'b1111 << byte_shift;
      end else if (second_word) begin
        ram0_en <= 1'b1;
        ram0_addr <= ram0_addr + 9'd1;
        ram0_wmask <= 4'b1111 >> (2'd3 - byte_shift);
      end else begin
        ram0_en <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (segment_done && !last_line) begin
      ram0_wdata <= {total_max, total_sum};
    end else if (result_valid && result_column[0]) begin
      ram0_wdata <= pair_bytes[31:0];
    end else if (second_word) begin
      ram0_wdata <= pair_bytes[63:32];
    end
  end

endmodule
