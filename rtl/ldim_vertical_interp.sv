module ldim_vertical_interp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic        grid_ready,
  input  logic        grid_valid,
  input  logic        line_start,
  input  logic        line_end,
  input  logic [10:0] line_index,
  input  logic [6:0]  pair_limit,

  output logic        grid_en,
  output logic [8:0]  grid_addr,
  input  logic [31:0] grid_data,

  output logic        pair_write,
  output logic [31:0] pair_values
);

  localparam logic [1:0] LAST_ROW_SLOT = 2'd2;
  localparam logic [6:0] LAST_PAIR = 7'd95;

  // weight of sample row b for each line phase
  function automatic logic [7:0] phase_weight(input logic [3:0] phase);
    case (phase)
      4'd0: phase_weight = 8'd13;
      4'd1: phase_weight = 8'd38;
      4'd2: phase_weight = 8'd64;
      4'd3: phase_weight = 8'd90;
      4'd4: phase_weight = 8'd115;
      4'd5: phase_weight = 8'd141;
      4'd6: phase_weight = 8'd166;
      4'd7: phase_weight = 8'd192;
      4'd8: phase_weight = 8'd218;
      default: phase_weight = 8'd243;
    endcase
  endfunction

  // where the next line falls, taken at the start of the current one
  // because the line number may already have moved on at the line end
  logic next_above;
  logic next_at_top;
  logic next_below;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_above <= 1'b1;
      next_at_top <= 1'b1;
      next_below <= 1'b0;
    end else if (line_start) begin
      next_above <= line_index < 11'd4;
      next_at_top <= line_index < 11'd5;
      next_below <= line_index >= 11'd1074;
    end
  end

  // sample rows of the line to fetch, by slot
  logic       row_clamp;
  logic [1:0] row_slot;
  logic [3:0] row_phase;
  logic [7:0] row_weight;
  logic [1:0] next_slot;

  assign next_slot = (row_slot == 2'd2) ? 2'd0 : row_slot + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_clamp <= 1'b1;
      row_slot <= '0;
      row_phase <= '0;
      row_weight <= '0;
    end else if (grid_ready) begin
      row_clamp <= 1'b1;
      row_slot <= '0;
      row_phase <= '0;
      row_weight <= '0;
    end else if (line_end) begin
      row_clamp <= next_above | next_below;
      if (next_at_top) begin
        row_slot <= '0;
        row_phase <= '0;
        row_weight <= next_above ? 8'd0 : phase_weight(4'd0);
      end else if (next_below) begin
        row_slot <= LAST_ROW_SLOT;
        row_weight <= '0;
      end else if (row_phase == 4'd9) begin
        row_slot <= next_slot;
        row_phase <= '0;
        row_weight <= phase_weight(4'd0);
      end else begin
        row_phase <= row_phase + 4'd1;
        row_weight <= phase_weight(row_phase + 4'd1);
      end
    end
  end

  // word addresses of both rows for the next pair
  logic [1:0] lower_slot;
  logic [8:0] upper_base;
  logic [8:0] lower_base;
  logic [8:0] upper_address;
  logic [8:0] lower_address;

  assign lower_slot = row_clamp ? row_slot : next_slot;
  assign upper_base = {2'd0, row_slot, 5'd0} + {1'b0, row_slot, 6'd0};
  assign lower_base = {2'd0, lower_slot, 5'd0} + {1'b0, lower_slot, 6'd0};

  // fetch sequencer: two reads a pair, row a then row b
  logic       fetch_active;
  logic       fetch_second;
  logic [6:0] fetch_pair;
  logic       read_first;
  logic       first_in_flight;
  logic       first_arrives;
  logic       second_arrives;

  assign upper_address = upper_base + {2'd0, fetch_pair};
  assign lower_address = lower_base + {2'd0, fetch_pair};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_second <= 1'b0;
      fetch_pair <= '0;
      grid_en <= 1'b0;
      grid_addr <= '0;
      read_first <= 1'b0;
    end else if (frame_start) begin
      fetch_active <= 1'b0;
      grid_en <= 1'b0;
      read_first <= 1'b0;
    end else if (grid_ready || line_end) begin
      fetch_active <= grid_ready | grid_valid;
      fetch_second <= 1'b0;
      fetch_pair <= '0;
      grid_en <= 1'b0;
      read_first <= 1'b0;
    end else if (fetch_active && fetch_second) begin
      fetch_active <= fetch_pair != LAST_PAIR;
      fetch_second <= 1'b0;
      fetch_pair <= fetch_pair + 7'd1;
      grid_en <= 1'b1;
      grid_addr <= lower_address;
      read_first <= 1'b0;
    end else if (fetch_active && fetch_pair < pair_limit) begin
      fetch_second <= 1'b1;
      grid_en <= 1'b1;
      grid_addr <= upper_address;
      read_first <= 1'b1;
    end else begin
      grid_en <= 1'b0;
      read_first <= 1'b0;
    end
  end

  // reads in flight are dropped when a line restarts
  logic flush;

  assign flush = frame_start | grid_ready | line_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_in_flight <= 1'b0;
      first_arrives <= 1'b0;
      second_arrives <= 1'b0;
      pair_write <= 1'b0;
    end else if (flush) begin
      first_in_flight <= 1'b0;
      first_arrives <= 1'b0;
      second_arrives <= 1'b0;
      pair_write <= 1'b0;
    end else begin
      first_in_flight <= read_first;
      first_arrives <= first_in_flight;
      second_arrives <= first_arrives;
      pair_write <= second_arrives;
    end
  end

  // row a word, then the row b step
  logic        [31:0] upper_word;
  logic        [15:0] upper_even;
  logic        [15:0] upper_odd;
  logic signed [16:0] step_even;
  logic signed [16:0] step_odd;

  always_ff @(posedge clk) begin
    if (first_arrives) begin
      upper_word <= grid_data;
    end
    if (second_arrives) begin
      upper_even <= upper_word[15:0];
      upper_odd <= upper_word[31:16];
      step_even <= $signed({1'b0, grid_data[15:0]}) - $signed({1'b0, upper_word[15:0]});
      step_odd <= $signed({1'b0, grid_data[31:16]}) - $signed({1'b0, upper_word[31:16]});
    end
  end

  // weighted sum, written straight into the column buffer
  logic signed [25:0] product_even;
  logic signed [25:0] product_odd;
  logic signed [25:0] sum_even;
  logic signed [25:0] sum_odd;

  assign product_even = step_even * $signed({1'b0, row_weight});
  assign product_odd = step_odd * $signed({1'b0, row_weight});
  assign sum_even = $signed({2'd0, upper_even, 8'd0}) + product_even;
  assign sum_odd = $signed({2'd0, upper_odd, 8'd0}) + product_odd;
  assign pair_values = {sum_odd[23:8], sum_even[23:8]};

endmodule
