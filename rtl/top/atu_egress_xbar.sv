// Egress crossbar: commands of the four slices and the copy engine to the
// media channel named by command bits 43:42
module atu_egress_xbar
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Slice commands
  input  logic [SLICES-1:0] slice_cmd_valid,
  output logic [SLICES-1:0][CHANNELS-1:0] slice_cmd_ready,
  input  logic [SLICES-1:0][CMD_W-1:0] slice_cmd_data,
  output logic [SLICES-1:0][CHANNELS-1:0] slice_cmd_done,
  output logic [SLICES-1:0][CHANNELS-1:0] slice_cmd_done_write,

  // Copy engine commands
  input  logic engine_cmd_valid,
  output logic [CHANNELS-1:0] engine_cmd_ready,
  input  logic [CMD_W-1:0] engine_cmd_data,
  output logic [CHANNELS-1:0] engine_cmd_done,
  output logic [CHANNELS-1:0] engine_cmd_done_write,

  // Media command ports
  output logic [CHANNELS-1:0] med_cmd_valid,
  input  logic [CHANNELS-1:0] med_cmd_ready,
  output logic [CHANNELS-1:0][CMD_W-1:0] med_cmd_data
);

  localparam int CHANNEL_LSB = 42;

  logic [SLICES:0] source_valid;
  logic [SLICES:0][CMD_W-1:0] source_data;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_source
    assign source_valid[slice] = slice_cmd_valid[slice];
    assign source_data[slice] = slice_cmd_data[slice];
  end

  assign source_valid[SLICES] = engine_cmd_valid;
  assign source_data[SLICES] = engine_cmd_data;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [SLICES:0] queue_in_valid;
    logic [SLICES:0] queue_in_ready;
    logic [SLICES:0] done;
    logic [SLICES:0] done_write;

    // Channel decode
    for (genvar source = 0; source <= SLICES; source++) begin : g_source
      assign queue_in_valid[source] = source_valid[source] & (source_data[source][CHANNEL_LSB+1:CHANNEL_LSB] == 2'(channel));
    end

    atu_xbar_channel u_channel (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(queue_in_valid),
      .in_ready(queue_in_ready),
      .in_data(source_data),
      .med_cmd_valid(med_cmd_valid[channel]),
      .med_cmd_ready(med_cmd_ready[channel]),
      .med_cmd_data(med_cmd_data[channel]),
      .cmd_done(done),
      .cmd_done_write(done_write)
    );

    // Readies and acceptance pulses back to the sources
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_return
      assign slice_cmd_ready[slice][channel] = queue_in_ready[slice];
      assign slice_cmd_done[slice][channel] = done[slice];
      assign slice_cmd_done_write[slice][channel] = done_write[slice];
    end

    assign engine_cmd_ready[channel] = queue_in_ready[SLICES];
    assign engine_cmd_done[channel] = done[SLICES];
    assign engine_cmd_done_write[channel] = done_write[SLICES];
  end

endmodule
