// Migration copy engine
module atu_copy_engine
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic power_on_rst_n,
  input  logic scan_en,

  // Configuration from the control block, captured at start
  input  logic cfg_start,
  input  logic cfg_retry,
  input  logic [1:0] cfg_slice,
  input  logic [16:0] cfg_block,
  input  logic [13:0] cfg_old,
  input  logic [13:0] cfg_new,
  input  logic [11:0] cfg_entry,

  // Status
  output logic status_active,
  output logic status_copying,
  output logic status_ecc_stop,
  output logic status_done,
  output logic [15:0] status_watermark,

  // Entry rewrite through the control block's table port
  output logic rewrite_valid,
  input  logic rewrite_ready,
  output logic [1:0] rewrite_slice,
  output logic [11:0] rewrite_index,
  output logic [13:0] rewrite_media,
  input  logic rewrite_done,
  input  logic rewrite_error,

  // Broadcast source, without the window base
  output logic bc_active,
  output logic bc_fence,
  output logic bc_invalidate,
  output logic [1:0] bc_block_slice,
  output logic [16:0] bc_block,
  output logic [13:0] bc_old_media_block,
  output logic [13:0] bc_new_media_block,
  output logic [15:0] bc_watermark,
  output logic [15:0] bc_read_pointer,

  // Fence status of each slice, after the return stations
  input  logic [SLICES-1:0] slice_clear,

  // Copy commands into the egress crossbar; one ready for each channel
  output logic cmd_valid,
  input  logic [CHANNELS-1:0] cmd_ready,
  output logic [CMD_W-1:0] cmd_data,
  input  logic [CHANNELS-1:0] cmd_done,
  input  logic [CHANNELS-1:0] cmd_done_write,

  // Copy data at the media pins
  output logic [CHANNELS-1:0] med_wr_valid,
  input  logic [CHANNELS-1:0] med_wr_ready,
  output logic [CHANNELS-1:0][LINE_W-1:0] med_wr_data,
  input  logic [CHANNELS-1:0] med_rd_valid,
  output logic [CHANNELS-1:0] med_rd_ready,
  input  logic [CHANNELS-1:0][LINE_W-1:0] med_rd_data
);

endmodule
