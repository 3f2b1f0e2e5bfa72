// Waits until the commands in flight in a given cycle have been accepted at
// their media ports. A start marks a cycle whose requests in S1 to S5 must
// all be counted, and after the pipeline depth, when the last of them has
// written the output queue, the in-flight counts are copied. Each copy counts
// down on the acceptances of its channel, which come in order, and drained
// stays set until stop.
module atu_slice_drain #(
  parameter int COUNTERS = 4,
  parameter int WIDTH = 6,
  parameter int DEPTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  input  logic stop,
  input  logic [COUNTERS-1:0][WIDTH-1:0] count_next,
  input  logic [COUNTERS-1:0] done,
  output logic active,
  output logic drained
);

  logic waiting;
  logic counting;
  logic [2:0] delay;
  logic snapshot;
  logic [COUNTERS-1:0][WIDTH-1:0] remaining;
  logic remaining_clk;

  assign snapshot = waiting & (delay == 3'd1);
  assign active = waiting | counting;
  assign drained = counting & (remaining == '0);

  // Delay to the pipeline depth
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      counting <= 1'b0;
      delay <= '0;
    end else if (stop) begin
      waiting <= 1'b0;
      counting <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
      counting <= 1'b0;
      delay <= 3'(DEPTH - 1);
    end else if (waiting) begin
      waiting <= ~snapshot;
      counting <= snapshot;
      delay <= delay - 1'b1;
    end
  end

  // Counts still owed
  atu_clock_gate u_remaining_gate (
    .clk(clk),
    .enable(snapshot | (counting & (|done)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(remaining_clk)
  );

  always_ff @(posedge remaining_clk) begin
    for (int c = 0; c < COUNTERS; c++) begin
      if (!rst_n) begin
        remaining[c] <= '0;
      end else if (snapshot) begin
        remaining[c] <= count_next[c];
      end else if (counting && done[c] && remaining[c] != '0) begin
        remaining[c] <= remaining[c] - 1'b1;
      end
    end
  end

endmodule
