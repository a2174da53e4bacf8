module ldim_level_streamer
  import ldim_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        bank,
  output logic        busy,

  // port 0 of the bank being sent
  output logic        level_en,
  output logic [8:0]  level_addr,
  input  logic [31:0] level_data,

  // level FIFO
  output logic        push,
  output logic [21:0] push_data,
  input  logic        full
);

  localparam int WORDS = ZONES / 2;
  localparam logic [8:0] LAST_WORD = 9'(WORDS - 1);
  localparam logic [9:0] LAST_ZONE = 10'(ZONES - 1);

  // the bank is routed to port 0 outside this unit, and the sequencer starts a set only while idle
  assert property (@(posedge clk) disable iff (!rst_n) !(start && busy));

  logic begin_set;
  logic pop_word;

  assign begin_set = start && !busy;

  // word reads
  // level_addr holds the word being read while level_en is high and the next word otherwise.
  // credit counts the words read or queued and stays at two or less, so the queue never overflows.
  logic       fetch1;
  logic       fetch2;
  logic [1:0] credit;
  logic       words_left;
  logic       issue;

  assign words_left = level_en ? (level_addr != LAST_WORD) : (level_addr <= LAST_WORD);
  assign issue = busy && words_left && ((credit != 2'd2) || pop_word);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_en <= 1'b0;
      level_addr <= 9'd0;
      fetch1 <= 1'b0;
      fetch2 <= 1'b0;
      credit <= 2'd0;
    end else begin
      level_en <= begin_set || issue;
      fetch1 <= level_en;
      fetch2 <= fetch1;
      if (begin_set) begin
        level_addr <= 9'd0;
      end else if (level_en) begin
        level_addr <= level_addr + 9'd1;
      end
      credit <= credit + {1'b0, begin_set || issue} - {1'b0, pop_word};
    end
  end

  // two-word queue, levels of the even zone in the low half
  logic        head_valid;
  logic        tail_valid;
  logic [23:0] head_levels;
  logic [23:0] tail_levels;
  logic [23:0] read_levels;

  assign read_levels = {level_data[27:16], level_data[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else if (pop_word) begin
      head_valid <= tail_valid || fetch2;
      tail_valid <= tail_valid && fetch2;
    end else if (fetch2) begin
      head_valid <= 1'b1;
      tail_valid <= head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_word) begin
      if (tail_valid) begin
        head_levels <= tail_levels;
      end else if (fetch2) begin
        head_levels <= read_levels;
      end
      if (tail_valid && fetch2) begin
        tail_levels <= read_levels;
      end
    end else if (fetch2) begin
      if (head_valid) begin
        tail_levels <= read_levels;
      end else begin
        head_levels <= read_levels;
      end
    end
  end

  // zone output
  logic [9:0] zone;

  assign push = head_valid && !full;
  assign pop_word = push && zone[0];
  assign push_data = {zone, zone[0] ? head_levels[23:12] : head_levels[11:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone <= 10'd0;
      busy <= 1'b0;
    end else if (begin_set) begin
      zone <= 10'd0;
      busy <= 1'b1;
    end else if (push) begin
      zone <= zone + 10'd1;
      busy <= zone != LAST_ZONE;
    end
  end

endmodule
