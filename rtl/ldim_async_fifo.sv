module ldim_async_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        push,
  input  logic [21:0] write_data,
  output logic        full,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        pop,
  output logic [21:0] read_data,
  output logic        empty
);

  assert property (@(posedge write_clk) disable iff (!write_rst_n) !(push && full));
  assert property (@(posedge read_clk) disable iff (!read_rst_n) !(pop && empty));

  // storage, written on the write clock and read through the pointer on the read clock
  logic [21:0] entries [8];

  // binary counts and their Gray codes
  logic [3:0] write_count;
  logic [3:0] write_count_next;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer_write;
  logic [3:0] read_count;
  logic [3:0] read_count_next;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer_read;

  // write side
  assign write_count_next = write_count + 4'd1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_count <= 4'd0;
      write_pointer <= 4'd0;
    end else if (push) begin
      write_count <= write_count_next;
      write_pointer <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      entries[write_count[2:0]] <= write_data;
    end
  end

  ldim_sync #(
    .WIDTH(4)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .d(read_pointer),
    .q(read_pointer_write)
  );

  assign full = write_pointer == {~read_pointer_write[3:2], read_pointer_write[1:0]};

  // read side
  assign read_count_next = read_count + 4'd1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_count <= 4'd0;
      read_pointer <= 4'd0;
    end else if (pop) begin
      read_count <= read_count_next;
      read_pointer <= read_count_next ^ (read_count_next >> 1);
    end
  end

  ldim_sync #(
    .WIDTH(4)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .d(write_pointer),
    .q(write_pointer_read)
  );

  assign empty = read_pointer == write_pointer_read;
  assign read_data = entries[read_count[2:0]];

endmodule
