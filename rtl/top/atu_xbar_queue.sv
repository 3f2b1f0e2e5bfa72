// Two-entry crossbar queue: the common station behind a clock gate of its own.
// The gate is shut only while the station is empty, open to its input and
// offered nothing, the one state that a clock leaves unchanged, so its
// occupancy flops and inner gates stop too while the port is idle.
module atu_xbar_queue #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic queue_clk;

  atu_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid | out_valid | ~in_ready | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(queue_clk)
  );

  atu_skid #(
    .WIDTH(WIDTH)
  ) u_station (
    .clk(queue_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

endmodule
