// Output queue of the slice. The head register drives the slice's command or
// fault outputs, and the other entries form a FIFO behind it. An entry
// written into an empty queue goes straight to the head, so it can leave in
// the next cycle. The top bit of an entry marks a fault.
module atu_slice_queue #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  output logic head_command,
  output logic head_fault,
  output logic [WIDTH-1:0] head_data,
  input  logic pop,
  output logic busy
);

  localparam int FIFO_DEPTH = DEPTH - 1;
  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = $clog2(DEPTH);

  logic [FIFO_DEPTH-1:0][WIDTH-1:0] storage;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic fifo_empty;
  logic head_free;
  logic take_fifo;
  logic take_push;
  logic head_load;
  logic fifo_write;
  logic [WIDTH-1:0] fifo_head;
  logic [WIDTH-1:0] head_next;
  logic head_clk;

  assign fifo_empty = count == '0;
  assign head_free = ~(head_command | head_fault) | pop;
  assign take_fifo = head_free & ~fifo_empty;
  assign take_push = head_free & fifo_empty & push;
  assign head_load = take_fifo | take_push;
  assign fifo_write = push & ~take_push;
  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        fifo_head = storage[i];
      end
    end
  end

  assign head_next = fifo_empty ? push_data : fifo_head;
  assign busy = head_command | head_fault | ~fifo_empty;

  // Head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_command <= 1'b0;
      head_fault <= 1'b0;
    end else if (head_free) begin
      head_command <= head_load & ~head_next[WIDTH-1];
      head_fault <= head_load & head_next[WIDTH-1];
    end
  end

  atu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (fifo_write) begin
        write_pointer <= (write_pointer == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (take_fifo) begin
        read_pointer <= (read_pointer == POINTER_W'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(fifo_write) - COUNT_W'(take_fifo);
    end
  end

  // Entries
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] entry_data;

    atu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((fifo_write & (write_pointer == POINTER_W'(i))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign storage[i] = entry_data;
  end

endmodule
