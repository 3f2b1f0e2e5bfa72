// Migration broadcast tree and the slices' fence status return. Every path
// to a slice has exactly two stations: one beside the copy engine and one
// below each slice. The stations hold no reset and behave as if reloaded
// every cycle, but each opens its clock gate only for an edge at which its
// input may differ from what it holds, so an idle tree does not toggle.
module atu_broadcast
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Copy engine and control block
  input  logic bc_active,
  input  logic bc_fence,
  input  logic bc_invalidate,
  input  logic [1:0] bc_block_slice,
  input  logic [16:0] bc_block,
  input  logic [13:0] bc_old_media_block,
  input  logic [13:0] bc_new_media_block,
  input  logic [15:0] bc_watermark,
  input  logic [15:0] bc_read_pointer,
  input  logic [11:0] window_base,

  // Slices
  output logic [SLICES-1:0][BROADCAST_W-1:0] bc_data,
  input  logic [SLICES-1:0] mig_clear,

  // Fence status to the copy engine
  output logic [SLICES-1:0] slice_clear
);

  broadcast_t source;
  broadcast_t first_stage;
  logic source_changed;
  logic first_stage_loaded;
  logic first_clk;
  logic [SLICES-1:0] clear_first_stage;

  // Broadcast word
  always_comb begin
    source.active = bc_active;
    source.fence = bc_fence;
    source.invalidate = bc_invalidate;
    source.block_slice = bc_block_slice;
    source.block = bc_block;
    source.old_media_block = bc_old_media_block;
    source.new_media_block = bc_new_media_block;
    source.watermark = bc_watermark;
    source.read_pointer = bc_read_pointer;
    source.window_base = window_base;
  end

  // First station, beside the engine
  assign source_changed = source != first_stage;

  atu_clock_gate u_first_gate (
    .clk(clk),
    .enable(source_changed | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_stage <= source;
  end

  always_ff @(posedge clk) begin
    first_stage_loaded <= source_changed;
  end

  // Second station, below each slice
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic second_clk;
    broadcast_t second_stage;

    atu_clock_gate u_second_gate (
      .clk(clk),
      .enable(first_stage_loaded | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge second_clk) begin
      second_stage <= first_stage;
    end

    assign bc_data[slice] = second_stage;
  end

  // Fence status return, below each slice and then beside the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_first_stage <= '0;
      slice_clear <= '0;
    end else begin
      clear_first_stage <= mig_clear;
      slice_clear <= clear_first_stage;
    end
  end

endmodule
