module ldim_horizontal_interp (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        restart,
  input  logic        pair_de,
  input  logic [9:0]  pair_x,

  input  logic        pair_write,
  input  logic [31:0] pair_values,
  output logic [6:0]  pair_limit,

  output logic [15:0] luminance_even,
  output logic [15:0] luminance_odd
);

  localparam logic [7:0] LAST_COLUMN = 8'd191;

  // column position: the pair uses columns column - 1 to column + 1
  logic [7:0] column;
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      phase <= '0;
    end else if (restart) begin
      column <= '0;
      phase <= '0;
    end else if (pair_de) begin
      if (phase == 3'd4) begin
        phase <= '0;
        if (column != LAST_COLUMN) begin
          column <= column + 8'd1;
        end
      end else begin
        phase <= phase + 3'd1;
      end
    end
  end

  // the fetch may fill the buffer up to three pairs past the oldest pair in use
  logic [7:0] limit_sum;

  assign limit_sum = column + 8'd7;
  assign pair_limit = limit_sum[7:1];

  // column buffer of four pairs
  logic [31:0] buffer [4];
  logic [1:0]  write_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (restart) begin
      write_slot <= '0;
    end else if (pair_write) begin
      write_slot <= write_slot + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_write) begin
      buffer[write_slot] <= pair_values;
    end
  end

  // window of three columns
  logic [1:0]  current_slot;
  logic [15:0] previous_high;
  logic [31:0] current_word;
  logic [15:0] next_low;
  logic [15:0] left;
  logic [15:0] middle;
  logic [15:0] right;

  assign current_slot = column[2:1];
  assign previous_high = buffer[current_slot - 2'd1][31:16];
  assign current_word = buffer[current_slot];
  assign next_low = buffer[current_slot + 2'd1][15:0];
  assign left = column[0] ? current_word[15:0] : previous_high;
  assign middle = column[0] ? current_word[31:16] : current_word[15:0];
  assign right = column[0] ? next_low : current_word[31:16];

  // per-pixel selection; pixels outside the sample span take the middle column alone
  logic       clamp_even;
  logic       clamp_odd;
  logic       left_even;
  logic       left_odd;
  logic [7:0] weight_even;
  logic [7:0] weight_odd;

  assign clamp_even = (pair_x <= 10'd2) | (pair_x >= 10'd958);
  assign clamp_odd = (pair_x <= 10'd1) | (pair_x >= 10'd957);
  assign left_even = (phase <= 3'd2) & ~clamp_even;
  assign left_odd = (phase <= 3'd1) & ~clamp_odd;

  always_comb begin
    case (phase)
      3'd0: weight_even = 8'd141;
      3'd1: weight_even = 8'd192;
      3'd2: weight_even = 8'd243;
      3'd3: weight_even = 8'd38;
      default: weight_even = 8'd90;
    endcase
    case (phase)
      3'd0: weight_odd = 8'd166;
      3'd1: weight_odd = 8'd218;
      3'd2: weight_odd = 8'd13;
      3'd3: weight_odd = 8'd64;
      default: weight_odd = 8'd115;
    endcase
    if (clamp_even) begin
      weight_even = '0;
    end
    if (clamp_odd) begin
      weight_odd = '0;
    end
  end

  logic [15:0] near_even;
  logic [15:0] near_odd;
  logic [15:0] far_even;
  logic [15:0] far_odd;
  logic [7:0]  select_weight_even;
  logic [7:0]  select_weight_odd;

  always_ff @(posedge clk) begin
    near_even <= left_even ? left : middle;
    near_odd <= left_odd ? left : middle;
    far_even <= (left_even | clamp_even) ? middle : right;
    far_odd <= (left_odd | clamp_odd) ? middle : right;
    select_weight_even <= weight_even;
    select_weight_odd <= weight_odd;
  end

  // step between the two columns
  logic        [15:0] base_even;
  logic        [15:0] base_odd;
  logic signed [16:0] step_even;
  logic signed [16:0] step_odd;
  logic        [7:0]  step_weight_even;
  logic        [7:0]  step_weight_odd;

  always_ff @(posedge clk) begin
    base_even <= near_even;
    base_odd <= near_odd;
    step_even <= $signed({1'b0, far_even}) - $signed({1'b0, near_even});
    step_odd <= $signed({1'b0, far_odd}) - $signed({1'b0, near_odd});
    step_weight_even <= select_weight_even;
    step_weight_odd <= select_weight_odd;
  end

  // weighted sum
  logic signed [25:0] sum_even;
  logic signed [25:0] sum_odd;

  assign sum_even = $signed({2'd0, base_even, 8'd0}) + step_even * $signed({1'b0, step_weight_even});
  assign sum_odd = $signed({2'd0, base_odd, 8'd0}) + step_odd * $signed({1'b0, step_weight_odd});

  always_ff @(posedge clk) begin
    luminance_even <= sum_even[23:8];
    luminance_odd <= sum_odd[23:8];
  end

endmodule
