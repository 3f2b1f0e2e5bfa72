// Response queue of the table port. Each operation leaves one entry here when
// it has made its memory accesses, and the entries leave in operation order as
// tbl_done pulses. A write's entry waits at the head until its drain tracker
// reports drained, and every entry behind it waits too.
module atu_slice_response #(
  parameter int DEPTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Entries from the operation sequence
  input  logic push,
  input  logic push_drain,
  input  logic push_tracker,
  input  logic push_read,
  input  logic push_error,
  input  logic [31:0] push_rdata,
  output logic room,

  // Drain trackers
  input  logic [1:0] drained,
  output logic [1:0] release_tracker,

  // Port
  output logic tbl_done,
  output logic tbl_error,
  output logic [31:0] tbl_rdata,
  output logic busy
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = $clog2(DEPTH + 1);

  typedef struct packed {
    logic drain;
    logic tracker;
    logic read;
    logic error;
    logic [31:0] rdata;
  } response_t;

  response_t push_entry;
  response_t [DEPTH-1:0] storage;
  response_t head;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] count;
  logic head_valid;
  logic pop;
  logic rdata_load;
  logic rdata_clk;

  assign push_entry.drain = push_drain;
  assign push_entry.tracker = push_tracker;
  assign push_entry.read = push_read;
  assign push_entry.error = push_error;
  assign push_entry.rdata = push_rdata;

  // Head
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_W'(i)) begin
        head = storage[i];
      end
    end
  end

  assign head_valid = count != '0;
  assign room = count != COUNT_W'(DEPTH);
  assign pop = head_valid & (~head.drain | drained[head.tracker]);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      release_tracker[t] = pop & head.drain & (head.tracker == 1'(t));
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_W'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_W'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    response_t entry_data;

    atu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((push & (write_pointer == POINTER_W'(i))) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_entry;
    end

    assign storage[i] = entry_data;
  end

  // Port registers. The read data changes only on a read's response.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_done <= 1'b0;
      tbl_error <= 1'b0;
    end else begin
      tbl_done <= pop;
      tbl_error <= pop & head.error;
    end
  end

  assign rdata_load = pop & head.read;

  atu_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= head.rdata;
    end
  end

  assign busy = head_valid | tbl_done;

endmodule
