// One media channel of the egress crossbar. Every slice and the copy engine
// has a two-entry queue here, and a 5:1 arbiter loads the output station at
// the media pins: round robin over the slices, with the engine served when no
// slice waits or after three slice grants while it waits. The station carries
// each command's source, so the acceptance at the pins is pulsed back to it.
module atu_xbar_channel
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Sources: slices 0 to 3, then the copy engine
  input  logic [SLICES:0] in_valid,
  output logic [SLICES:0] in_ready,
  input  logic [SLICES:0][CMD_W-1:0] in_data,

  // Media port
  output logic med_cmd_valid,
  input  logic med_cmd_ready,
  output logic [CMD_W-1:0] med_cmd_data,

  // Acceptance pulses to each source
  output logic [SLICES:0] cmd_done,
  output logic [SLICES:0] cmd_done_write
);

  localparam int ENGINE = SLICES;
  localparam int CMD_WRITE_BIT = 72;

  logic [SLICES:0] queue_valid;
  logic [SLICES:0] queue_ready;
  logic [SLICES:0][CMD_W-1:0] queue_data;
  logic [SLICES-1:0] slice_grant;
  logic slice_waiting;
  logic engine_waiting;
  logic engine_turn;
  logic [SLICES:0] grant;
  logic [1:0] slice_grants;
  logic station_in_valid;
  logic station_in_ready;
  logic [SLICES:0][CMD_W-1:0] granted_data;
  logic [CMD_W-1:0] station_in_command;
  logic [2:0] station_in_source;
  logic [CMD_W-1:0] station_out_command;
  logic [2:0] station_out_source;
  logic accept;
  logic done_clk;
  logic done_pending;

  // Source queues
  for (genvar source = 0; source <= SLICES; source++) begin : g_queue
    atu_xbar_queue #(
      .WIDTH(CMD_W)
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

  // Arbitration
  assign slice_waiting = |queue_valid[SLICES-1:0];
  assign engine_waiting = queue_valid[ENGINE];
  assign engine_turn = engine_waiting & (~slice_waiting | (slice_grants == 2'd3));

  atu_xbar_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(queue_valid[SLICES-1:0]),
    .advance(station_in_ready & slice_waiting & ~engine_turn),
    .grant(slice_grant)
  );

  assign grant = {engine_turn, slice_grant & {SLICES{~engine_turn}}};
  assign queue_ready = grant & {(SLICES + 1){station_in_ready}};
  assign station_in_valid = |queue_valid;

  // Slice grants while the engine waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_grants <= 2'd0;
    end else if (station_in_ready) begin
      if (engine_turn) begin
        slice_grants <= 2'd0;
      end else if (engine_waiting) begin
        slice_grants <= slice_grants + 2'd1;
      end
    end
  end

  // Command and source select
  for (genvar source = 0; source <= SLICES; source++) begin : g_select
    assign granted_data[source] = queue_data[source] & {CMD_W{grant[source]}};
  end

  always_comb begin
    station_in_command = '0;
    for (int source = 0; source <= SLICES; source++) begin
      station_in_command = station_in_command | granted_data[source];
    end
  end

  assign station_in_source = {grant[4], grant[3] | grant[2], grant[3] | grant[1]};

  // Output station at the media pins. It has no outer clock gate, since the
  // extra gate delay on its clock would come straight out of the output budget.
  atu_pin_station #(
    .WIDTH(CMD_W + 3)
  ) u_station (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(station_in_valid),
    .in_ready(station_in_ready),
    .in_data({station_in_source, station_in_command}),
    .out_valid(med_cmd_valid),
    .out_ready(med_cmd_ready),
    .out_data({station_out_source, station_out_command})
  );

  assign med_cmd_data = station_out_command;

  // Acceptance pulses, one cycle after the media handshake. These flops take
  // no reset, because a command can still be accepted at the first edge of a
  // reset and the engine keeps counting across a reset of clk alone. The gate
  // is open in reset, so they clear one edge after the station does. It opens
  // on the offered command rather than on its acceptance, to keep the late
  // med_cmd_ready off its enable.
  assign accept = med_cmd_valid & med_cmd_ready;
  assign done_pending = |cmd_done;

  atu_clock_gate u_done_gate (
    .clk(clk),
    .enable(med_cmd_valid | done_pending | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(done_clk)
  );

  always_ff @(posedge done_clk) begin
    for (int source = 0; source <= SLICES; source++) begin
      cmd_done[source] <= accept & (station_out_source == source[2:0]);
      cmd_done_write[source] <= accept & (station_out_source == source[2:0]) & station_out_command[CMD_WRITE_BIT];
    end
  end

endmodule
