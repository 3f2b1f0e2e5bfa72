// Translation slice: feedthrough stations for the fabric port above it, and
// the translation pipeline for the segments it owns.
module atu_slice
  import atu_pkg::*;
#(
  parameter int CACHE_ENTRIES = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,

  // Feedthrough, north edge
  input  logic ft_req_in_valid,
  output logic ft_req_in_ready,
  input  logic [HDR_W-1:0] ft_req_in_hdr,
  output logic ft_rsp_out_valid,
  input  logic ft_rsp_out_ready,
  output logic [FAULT_W-1:0] ft_rsp_out_data,

  // Feedthrough, south edge; one ready for each destination slice
  output logic ft_req_out_valid,
  input  logic [SLICES-1:0] ft_req_out_ready,
  output logic [HDR_W-1:0] ft_req_out_hdr,
  input  logic ft_rsp_in_valid,
  output logic ft_rsp_in_ready,
  input  logic [FAULT_W-1:0] ft_rsp_in_data,

  // Requests from the request crossbar: ingress port and header
  input  logic req_valid,
  output logic req_ready,
  input  logic [HDR_W+1:0] req_data,

  // Commands to the egress crossbar; one ready for each channel
  output logic cmd_valid,
  input  logic [CHANNELS-1:0] cmd_ready,
  output logic [CMD_W-1:0] cmd_data,

  // Faults to the response crossbar: ingress port and fault; one ready for each port
  output logic flt_valid,
  input  logic [PORTS-1:0] flt_ready,
  output logic [FAULT_W+1:0] flt_data,

  // Media acceptance of this slice's commands, one pulse for each channel
  input  logic [CHANNELS-1:0] cmd_done,
  input  logic [CHANNELS-1:0] cmd_done_write,

  // Table port
  input  logic tbl_valid,
  input  logic [2:0] tbl_op,
  input  logic [11:0] tbl_index,
  input  logic [55:0] tbl_data,
  input  logic [15:0] tbl_inject,
  output logic tbl_done,
  output logic tbl_error,
  output logic [31:0] tbl_rdata,

  // Migration broadcast and status
  input  logic [BROADCAST_W-1:0] bc_data,
  output logic mig_clear,

  // Error events
  output logic ecc_corrected,
  output logic ecc_double
);

endmodule
