// Control block: AXI4-Lite slave and registers on axi_clk, table port and
// migration control on clk
module atu_ctrl
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic scan_en,

  // AXI4-Lite slave
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [17:0] s_axil_awaddr,
  input  logic [2:0] s_axil_awprot,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [17:0] s_axil_araddr,
  input  logic [2:0] s_axil_arprot,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,

  // Table port, one valid for each slice
  output logic [SLICES-1:0] tbl_valid,
  output logic [2:0] tbl_op,
  output logic [11:0] tbl_index,
  output logic [55:0] tbl_data,
  output logic [15:0] tbl_inject,
  input  logic [SLICES-1:0] tbl_done,
  input  logic [SLICES-1:0] tbl_error,
  input  logic [SLICES-1:0][31:0] tbl_rdata,

  // Error events of each slice
  input  logic [SLICES-1:0] ecc_corrected,
  input  logic [SLICES-1:0] ecc_double,

  // Window base, clk domain
  output logic [11:0] window_base,

  // Copy engine configuration and status, clk domain
  output logic cfg_start,
  output logic cfg_retry,
  output logic [1:0] cfg_slice,
  output logic [16:0] cfg_block,
  output logic [13:0] cfg_old,
  output logic [13:0] cfg_new,
  output logic [11:0] cfg_entry,
  input  logic status_active,
  input  logic status_copying,
  input  logic status_ecc_stop,
  input  logic status_done,
  input  logic [15:0] status_watermark,

  // Entry rewrite from the copy engine
  input  logic rewrite_valid,
  output logic rewrite_ready,
  input  logic [1:0] rewrite_slice,
  input  logic [11:0] rewrite_index,
  input  logic [13:0] rewrite_media,
  output logic rewrite_done,
  output logic rewrite_error
);

endmodule
