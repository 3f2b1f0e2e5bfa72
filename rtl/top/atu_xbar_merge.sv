// One output of a 4x4 crossbar: a two-entry queue for each source and a
// round-robin arbiter that moves one entry per cycle to the sink. The queues
// take the long wires from the sources and answer with registered readies, and
// the arbiter sits next to the sink, so no handshake crosses the strip twice.
// With SOURCE_TAG set, the winning source's index is put above the data.
module atu_xbar_merge #(
  parameter int WIDTH = 32,
  parameter bit SOURCE_TAG = 1'b0,
  localparam int OUT_W = SOURCE_TAG ? WIDTH + 2 : WIDTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Sources
  input  logic [3:0] in_valid,
  output logic [3:0] in_ready,
  input  logic [3:0][WIDTH-1:0] in_data,

  // Sink
  output logic out_valid,
  input  logic out_ready,
  output logic [OUT_W-1:0] out_data
);

  logic [3:0] queue_valid;
  logic [3:0] queue_ready;
  logic [3:0][WIDTH-1:0] queue_data;
  logic [3:0] grant;
  logic transfer;
  logic [WIDTH-1:0] selected;

  // Source queues
  for (genvar source = 0; source < 4; source++) begin : g_queue
    atu_xbar_queue #(
      .WIDTH(WIDTH)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(in_valid[source]),
      .in_ready(in_ready[source]),
      .in_data(in_data[source]),
      .out_valid(queue_valid[source]),
      .out_ready(queue_ready[source]),
      .out_data(queue_data[source])
    );
  end

  // Arbiter
  assign out_valid = |queue_valid;
  assign transfer = out_valid & out_ready;

  atu_xbar_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(queue_valid),
    .advance(transfer),
    .grant(grant)
  );

  assign queue_ready = grant & {4{out_ready}};

  // Output select
  always_comb begin
    selected = '0;
    for (int source = 0; source < 4; source++) begin
      selected = selected | (queue_data[source] & {WIDTH{grant[source]}});
    end
  end

  if (SOURCE_TAG) begin : g_tag
    assign out_data = {grant[3] | grant[2], grant[3] | grant[1], selected};
  end else begin : g_plain
    assign out_data = selected;
  end

endmodule
