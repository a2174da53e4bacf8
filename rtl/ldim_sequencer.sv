module ldim_sequencer
  import ldim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        frame_start,
  input  logic        frame_good,
  input  logic [3:0]  frame_errors,
  input  logic        pos_line_start,
  input  logic [10:0] pos_y,
  input  logic        enable,
  input  logic        link_reset_n,

  output logic        level_start,
  output logic        level_first,
  output logic        level_target,
  output logic        level_prev,
  input  logic        level_busy,
  input  logic        level_done,

  output logic        row_start,
  output logic [6:0]  row_index,
  output logic [1:0]  row_slot,
  output logic        row_bank,
  input  logic        row_busy,
  input  logic        row_done,

  output logic        grid_valid,
  output logic        grid_ready,

  output logic        stream_start,
  output logic        stream_bank,
  input  logic        stream_busy,

  output status_t     status
);

  localparam int FIRST_FRAME_ROW = 3;
  localparam int FIRST_FRAME_LINE = 10 * FIRST_FRAME_ROW - 15;
  localparam int ROW_LINES = 10;

  typedef enum logic [1:0] {
    IDLE,
    DECIDE,
    LEVEL,
    ROWS
  } state_t;

  state_t      state;
  logic        restart;
  logic        frame_was_good;
  logic        levels_valid;
  logic        newest_bank;
  logic        set_pending;
  logic [15:0] good_frames;
  logic [15:0] skipped_sets;

  // blanking rows 0 to 2
  logic [1:0]  blank_row;
  logic        blank_row_started;

  // rows 3 to 107 during the frame
  logic [6:0]  frame_row;
  logic [10:0] frame_row_line;
  logic [1:0]  frame_row_slot;
  logic        frame_row_due;

  assign frame_row_due = pos_line_start && pos_y == frame_row_line && frame_row != 7'(GRID_ROWS);

  // bank choice for a level run
  // a stream that is only just starting holds the newest bank, so busy alone decides
  logic streamer_holds_older;
  logic stream_go;

  assign streamer_holds_older = stream_busy && stream_bank != newest_bank;

  // no stream starts while the level unit runs, because it may be rewriting the newest bank in place
  assign stream_go = set_pending && !stream_busy && link_reset_n && !level_start && !level_busy;

  // vertical blanking sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      restart <= 1'b0;
      frame_was_good <= 1'b0;
      levels_valid <= 1'b0;
      grid_valid <= 1'b0;
      grid_ready <= 1'b0;
      newest_bank <= 1'b0;
      level_start <= 1'b0;
      level_first <= 1'b0;
      level_target <= 1'b0;
      level_prev <= 1'b0;
      blank_row <= '0;
      blank_row_started <= 1'b0;
    end else begin
      level_start <= 1'b0;
      grid_ready <= 1'b0;
      if (frame_start) begin
        frame_was_good <= frame_good;
      end
      case (state)
        IDLE: begin
          if (frame_start) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!enable) begin
            levels_valid <= 1'b0;
            grid_valid <= 1'b0;
            state <= IDLE;
          end else if (frame_was_good) begin
            level_start <= 1'b1;
            level_first <= !levels_valid;
            level_target <= streamer_holds_older ? newest_bank : !newest_bank;
            level_prev <= newest_bank;
            state <= LEVEL;
          end else if (levels_valid) begin
            blank_row <= '0;
            blank_row_started <= 1'b0;
            state <= ROWS;
          end else begin
            grid_valid <= 1'b0;
            state <= IDLE;
          end
        end
        LEVEL: begin
          if (frame_start) begin
            restart <= 1'b1;
          end
          if (level_done) begin
            levels_valid <= 1'b1;
            newest_bank <= level_target;
            blank_row <= '0;
            blank_row_started <= 1'b0;
            restart <= 1'b0;
            if (restart || frame_start) begin
              state <= DECIDE;
            end else begin
              state <= ROWS;
            end
          end
        end
        default: begin
          if (frame_start) begin
            restart <= 1'b1;
          end
          if (!blank_row_started && (restart || frame_start)) begin
            state <= DECIDE;
            restart <= 1'b0;
          end else if (!blank_row_started && !row_busy) begin
            blank_row_started <= 1'b1;
          end else if (blank_row_started && row_done && (restart || frame_start)) begin
            state <= DECIDE;
            restart <= 1'b0;
          end else if (blank_row_started && row_done && blank_row == 2'd2) begin
            grid_valid <= 1'b1;
            grid_ready <= 1'b1;
            state <= IDLE;
          end else if (blank_row_started && row_done) begin
            blank_row <= blank_row + 2'd1;
            blank_row_started <= 1'b0;
          end
        end
      endcase
    end
  end

  // grid rows: blanking rows first, then one row every ten lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start <= 1'b0;
      row_index <= '0;
      row_slot <= '0;
      frame_row <= 7'(FIRST_FRAME_ROW);
      frame_row_line <= 11'(FIRST_FRAME_LINE);
      frame_row_slot <= '0;
    end else begin
      row_start <= 1'b0;
      if (state == ROWS && !blank_row_started && !row_busy && !restart && !frame_start) begin
        row_start <= 1'b1;
        row_index <= {5'b0, blank_row};
        row_slot <= blank_row;
      end else if (state == IDLE && frame_row_due && grid_valid && !row_busy) begin
        row_start <= 1'b1;
        row_index <= frame_row;
        row_slot <= frame_row_slot;
      end
      if (frame_start) begin
        frame_row <= 7'(FIRST_FRAME_ROW);
        frame_row_line <= 11'(FIRST_FRAME_LINE);
        frame_row_slot <= '0;
      end else if (frame_row_due) begin
        frame_row <= frame_row + 7'd1;
        frame_row_line <= frame_row_line + 11'(ROW_LINES);
        frame_row_slot <= (frame_row_slot == 2'd2) ? 2'd0 : frame_row_slot + 2'd1;
      end
    end
  end

  assign row_bank = newest_bank;

  // level sets and the streamer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_pending <= 1'b0;
      skipped_sets <= '0;
      stream_start <= 1'b0;
      stream_bank <= 1'b0;
    end else begin
      stream_start <= stream_go;
      if (stream_go) begin
        stream_bank <= newest_bank;
      end
      if (state == DECIDE && !enable) begin
        set_pending <= 1'b0;
      end else if (state == LEVEL && level_done) begin
        set_pending <= 1'b1;
        if (set_pending) begin
          skipped_sets <= skipped_sets + 16'd1;
        end
      end else if (!link_reset_n) begin
        set_pending <= levels_valid;
      end else if (stream_go) begin
        set_pending <= 1'b0;
      end
    end
  end

  // status
  logic        row_timing;
  logic [13:0] row_timer;
  logic [13:0] row_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_frames <= '0;
      row_timing <= 1'b0;
      row_timer <= '0;
      row_cycles <= '0;
    end else begin
      if (frame_start && frame_good) begin
        good_frames <= good_frames + 16'd1;
      end
      if (row_start) begin
        row_timing <= 1'b1;
        row_timer <= 14'd1;
      end else if (row_timing && row_done) begin
        row_timing <= 1'b0;
      end else if (row_timing && row_timer != '1) begin
        row_timer <= row_timer + 14'd1;
      end
      if (row_timing && row_done && row_timer > row_cycles) begin
        row_cycles <= row_timer;
      end
    end
  end

  assign status.good_frames = good_frames;
  assign status.skipped_sets = skipped_sets;
  assign status.enable_taken = enable;
  assign status.levels_valid = levels_valid;
  assign status.grid_valid = grid_valid;
  assign status.newest_bank = newest_bank;
  assign status.stream_busy = stream_busy;
  assign status.row_cycles = row_cycles;

endmodule
