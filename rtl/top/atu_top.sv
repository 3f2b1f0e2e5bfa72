// Manduria-ATU address translator: four slices, crossbars, copy engine and control
module atu_top
  import atu_pkg::*;
(
  // Fabric port 0
  input  logic fab0_req_valid,
  output logic fab0_req_ready,
  input  logic [HDR_W-1:0] fab0_req_hdr,
  output logic fab0_rsp_valid,
  input  logic fab0_rsp_ready,
  output logic [FAULT_W-1:0] fab0_rsp_data,

  // Fabric port 1
  input  logic fab1_req_valid,
  output logic fab1_req_ready,
  input  logic [HDR_W-1:0] fab1_req_hdr,
  output logic fab1_rsp_valid,
  input  logic fab1_rsp_ready,
  output logic [FAULT_W-1:0] fab1_rsp_data,

  // Fabric port 2
  input  logic fab2_req_valid,
  output logic fab2_req_ready,
  input  logic [HDR_W-1:0] fab2_req_hdr,
  output logic fab2_rsp_valid,
  input  logic fab2_rsp_ready,
  output logic [FAULT_W-1:0] fab2_rsp_data,

  // Fabric port 3
  input  logic fab3_req_valid,
  output logic fab3_req_ready,
  input  logic [HDR_W-1:0] fab3_req_hdr,
  output logic fab3_rsp_valid,
  input  logic fab3_rsp_ready,
  output logic [FAULT_W-1:0] fab3_rsp_data,

  // Media port 0
  output logic med0_cmd_valid,
  input  logic med0_cmd_ready,
  output logic [CMD_W-1:0] med0_cmd_data,
  output logic med0_wr_valid,
  input  logic med0_wr_ready,
  output logic [LINE_W-1:0] med0_wr_data,
  input  logic med0_rd_valid,
  output logic med0_rd_ready,
  input  logic [LINE_W-1:0] med0_rd_data,

  // Media port 1
  output logic med1_cmd_valid,
  input  logic med1_cmd_ready,
  output logic [CMD_W-1:0] med1_cmd_data,
  output logic med1_wr_valid,
  input  logic med1_wr_ready,
  output logic [LINE_W-1:0] med1_wr_data,
  input  logic med1_rd_valid,
  output logic med1_rd_ready,
  input  logic [LINE_W-1:0] med1_rd_data,

  // Media port 2
  output logic med2_cmd_valid,
  input  logic med2_cmd_ready,
  output logic [CMD_W-1:0] med2_cmd_data,
  output logic med2_wr_valid,
  input  logic med2_wr_ready,
  output logic [LINE_W-1:0] med2_wr_data,
  input  logic med2_rd_valid,
  output logic med2_rd_ready,
  input  logic [LINE_W-1:0] med2_rd_data,

  // Media port 3
  output logic med3_cmd_valid,
  input  logic med3_cmd_ready,
  output logic [CMD_W-1:0] med3_cmd_data,
  output logic med3_wr_valid,
  input  logic med3_wr_ready,
  output logic [LINE_W-1:0] med3_wr_data,
  input  logic med3_rd_valid,
  output logic med3_rd_ready,
  input  logic [LINE_W-1:0] med3_rd_data,

  // Control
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

  // Clocks, resets and scan
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  logic core_rst_n;
  logic axi_side_rst_n;
  logic power_on_rst_n;

  // Slice feedthrough and crossbar links
  logic [SLICES-1:0] ft_req_out_valid;
  logic [SLICES-1:0][SLICES-1:0] ft_req_out_ready;
  logic [SLICES-1:0][HDR_W-1:0] ft_req_out_hdr;
  logic [SLICES-1:0] ft_rsp_in_valid;
  logic [SLICES-1:0] ft_rsp_in_ready;
  logic [SLICES-1:0][FAULT_W-1:0] ft_rsp_in_data;
  logic [SLICES-1:0] req_valid;
  logic [SLICES-1:0] req_ready;
  logic [SLICES-1:0][HDR_W+1:0] req_data;
  logic [SLICES-1:0] slice_cmd_valid;
  logic [SLICES-1:0][CHANNELS-1:0] slice_cmd_ready;
  logic [SLICES-1:0][CMD_W-1:0] slice_cmd_data;
  logic [SLICES-1:0][CHANNELS-1:0] slice_cmd_done;
  logic [SLICES-1:0][CHANNELS-1:0] slice_cmd_done_write;
  logic [SLICES-1:0] flt_valid;
  logic [SLICES-1:0][PORTS-1:0] flt_ready;
  logic [SLICES-1:0][FAULT_W+1:0] flt_data;

  // Table port and error events
  logic [SLICES-1:0] tbl_valid;
  logic [2:0] tbl_op;
  logic [11:0] tbl_index;
  logic [55:0] tbl_data;
  logic [15:0] tbl_inject;
  logic [SLICES-1:0] tbl_done;
  logic [SLICES-1:0] tbl_error;
  logic [SLICES-1:0][31:0] tbl_rdata;
  logic [SLICES-1:0] tbl_accept;
  logic [SLICES-1:0] ecc_corrected;
  logic [SLICES-1:0] ecc_double;

  // Migration control and broadcast
  logic [11:0] window_base;
  logic cfg_start;
  logic cfg_retry;
  logic [1:0] cfg_slice;
  logic [16:0] cfg_block;
  logic [13:0] cfg_old;
  logic [13:0] cfg_new;
  logic [11:0] cfg_entry;
  logic status_active;
  logic status_copying;
  logic status_ecc_stop;
  logic status_done;
  logic [15:0] status_watermark;
  logic rewrite_valid;
  logic rewrite_ready;
  logic [1:0] rewrite_slice;
  logic [11:0] rewrite_index;
  logic [13:0] rewrite_media;
  logic rewrite_done;
  logic rewrite_error;
  logic bc_active;
  logic bc_fence;
  logic bc_invalidate;
  logic [1:0] bc_block_slice;
  logic [16:0] bc_block;
  logic [13:0] bc_old_media_block;
  logic [13:0] bc_new_media_block;
  logic [15:0] bc_watermark;
  logic [15:0] bc_read_pointer;
  logic [SLICES-1:0][BROADCAST_W-1:0] bc_data;
  logic [SLICES-1:0] mig_clear;
  logic [SLICES-1:0] slice_clear;

  // Copy engine commands and media ports
  logic engine_cmd_valid;
  logic [CHANNELS-1:0] engine_cmd_ready;
  logic [CMD_W-1:0] engine_cmd_data;
  logic [CHANNELS-1:0] engine_cmd_done;
  logic [CHANNELS-1:0] engine_cmd_done_write;
  logic [CHANNELS-1:0] med_cmd_valid;
  logic [CHANNELS-1:0] med_cmd_ready;
  logic [CHANNELS-1:0][CMD_W-1:0] med_cmd_data;
  logic [CHANNELS-1:0] med_wr_valid;
  logic [CHANNELS-1:0] med_wr_ready;
  logic [CHANNELS-1:0][LINE_W-1:0] med_wr_data;
  logic [CHANNELS-1:0] med_rd_valid;
  logic [CHANNELS-1:0] med_rd_ready;
  logic [CHANNELS-1:0][LINE_W-1:0] med_rd_data;

  // Resets
  atu_reset u_reset (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .core_rst_n(core_rst_n),
    .axi_side_rst_n(axi_side_rst_n),
    .power_on_rst_n(power_on_rst_n)
  );

  // Slices, west to east. Fabric port p enters at slice p.
  atu_slice u_slice0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .ft_req_in_valid(fab0_req_valid),
    .ft_req_in_ready(fab0_req_ready),
    .ft_req_in_hdr(fab0_req_hdr),
    .ft_rsp_out_valid(fab0_rsp_valid),
    .ft_rsp_out_ready(fab0_rsp_ready),
    .ft_rsp_out_data(fab0_rsp_data),
    .ft_req_out_valid(ft_req_out_valid[0]),
    .ft_req_out_ready(ft_req_out_ready[0]),
    .ft_req_out_hdr(ft_req_out_hdr[0]),
    .ft_rsp_in_valid(ft_rsp_in_valid[0]),
    .ft_rsp_in_ready(ft_rsp_in_ready[0]),
    .ft_rsp_in_data(ft_rsp_in_data[0]),
    .req_valid(req_valid[0]),
    .req_ready(req_ready[0]),
    .req_data(req_data[0]),
    .cmd_valid(slice_cmd_valid[0]),
    .cmd_ready(slice_cmd_ready[0]),
    .cmd_data(slice_cmd_data[0]),
    .flt_valid(flt_valid[0]),
    .flt_ready(flt_ready[0]),
    .flt_data(flt_data[0]),
    .cmd_done(slice_cmd_done[0]),
    .cmd_done_write(slice_cmd_done_write[0]),
    .tbl_valid(tbl_valid[0]),
    .tbl_op(tbl_op),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .tbl_inject(tbl_inject),
    .tbl_done(tbl_done[0]),
    .tbl_error(tbl_error[0]),
    .tbl_rdata(tbl_rdata[0]),
    .tbl_accept(tbl_accept[0]),
    .bc_data(bc_data[0]),
    .mig_clear(mig_clear[0]),
    .ecc_corrected(ecc_corrected[0]),
    .ecc_double(ecc_double[0])
  );

  atu_slice u_slice1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .ft_req_in_valid(fab1_req_valid),
    .ft_req_in_ready(fab1_req_ready),
    .ft_req_in_hdr(fab1_req_hdr),
    .ft_rsp_out_valid(fab1_rsp_valid),
    .ft_rsp_out_ready(fab1_rsp_ready),
    .ft_rsp_out_data(fab1_rsp_data),
    .ft_req_out_valid(ft_req_out_valid[1]),
    .ft_req_out_ready(ft_req_out_ready[1]),
    .ft_req_out_hdr(ft_req_out_hdr[1]),
    .ft_rsp_in_valid(ft_rsp_in_valid[1]),
    .ft_rsp_in_ready(ft_rsp_in_ready[1]),
    .ft_rsp_in_data(ft_rsp_in_data[1]),
    .req_valid(req_valid[1]),
    .req_ready(req_ready[1]),
    .req_data(req_data[1]),
    .cmd_valid(slice_cmd_valid[1]),
    .cmd_ready(slice_cmd_ready[1]),
    .cmd_data(slice_cmd_data[1]),
    .flt_valid(flt_valid[1]),
    .flt_ready(flt_ready[1]),
    .flt_data(flt_data[1]),
    .cmd_done(slice_cmd_done[1]),
    .cmd_done_write(slice_cmd_done_write[1]),
    .tbl_valid(tbl_valid[1]),
    .tbl_op(tbl_op),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .tbl_inject(tbl_inject),
    .tbl_done(tbl_done[1]),
    .tbl_error(tbl_error[1]),
    .tbl_rdata(tbl_rdata[1]),
    .tbl_accept(tbl_accept[1]),
    .bc_data(bc_data[1]),
    .mig_clear(mig_clear[1]),
    .ecc_corrected(ecc_corrected[1]),
    .ecc_double(ecc_double[1])
  );

  atu_slice u_slice2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .ft_req_in_valid(fab2_req_valid),
    .ft_req_in_ready(fab2_req_ready),
    .ft_req_in_hdr(fab2_req_hdr),
    .ft_rsp_out_valid(fab2_rsp_valid),
    .ft_rsp_out_ready(fab2_rsp_ready),
    .ft_rsp_out_data(fab2_rsp_data),
    .ft_req_out_valid(ft_req_out_valid[2]),
    .ft_req_out_ready(ft_req_out_ready[2]),
    .ft_req_out_hdr(ft_req_out_hdr[2]),
    .ft_rsp_in_valid(ft_rsp_in_valid[2]),
    .ft_rsp_in_ready(ft_rsp_in_ready[2]),
    .ft_rsp_in_data(ft_rsp_in_data[2]),
    .req_valid(req_valid[2]),
    .req_ready(req_ready[2]),
    .req_data(req_data[2]),
    .cmd_valid(slice_cmd_valid[2]),
    .cmd_ready(slice_cmd_ready[2]),
    .cmd_data(slice_cmd_data[2]),
    .flt_valid(flt_valid[2]),
    .flt_ready(flt_ready[2]),
    .flt_data(flt_data[2]),
    .cmd_done(slice_cmd_done[2]),
    .cmd_done_write(slice_cmd_done_write[2]),
    .tbl_valid(tbl_valid[2]),
    .tbl_op(tbl_op),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .tbl_inject(tbl_inject),
    .tbl_done(tbl_done[2]),
    .tbl_error(tbl_error[2]),
    .tbl_rdata(tbl_rdata[2]),
    .tbl_accept(tbl_accept[2]),
    .bc_data(bc_data[2]),
    .mig_clear(mig_clear[2]),
    .ecc_corrected(ecc_corrected[2]),
    .ecc_double(ecc_double[2])
  );

  atu_slice u_slice3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .ft_req_in_valid(fab3_req_valid),
    .ft_req_in_ready(fab3_req_ready),
    .ft_req_in_hdr(fab3_req_hdr),
    .ft_rsp_out_valid(fab3_rsp_valid),
    .ft_rsp_out_ready(fab3_rsp_ready),
    .ft_rsp_out_data(fab3_rsp_data),
    .ft_req_out_valid(ft_req_out_valid[3]),
    .ft_req_out_ready(ft_req_out_ready[3]),
    .ft_req_out_hdr(ft_req_out_hdr[3]),
    .ft_rsp_in_valid(ft_rsp_in_valid[3]),
    .ft_rsp_in_ready(ft_rsp_in_ready[3]),
    .ft_rsp_in_data(ft_rsp_in_data[3]),
    .req_valid(req_valid[3]),
    .req_ready(req_ready[3]),
    .req_data(req_data[3]),
    .cmd_valid(slice_cmd_valid[3]),
    .cmd_ready(slice_cmd_ready[3]),
    .cmd_data(slice_cmd_data[3]),
    .flt_valid(flt_valid[3]),
    .flt_ready(flt_ready[3]),
    .flt_data(flt_data[3]),
    .cmd_done(slice_cmd_done[3]),
    .cmd_done_write(slice_cmd_done_write[3]),
    .tbl_valid(tbl_valid[3]),
    .tbl_op(tbl_op),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .tbl_inject(tbl_inject),
    .tbl_done(tbl_done[3]),
    .tbl_error(tbl_error[3]),
    .tbl_rdata(tbl_rdata[3]),
    .tbl_accept(tbl_accept[3]),
    .bc_data(bc_data[3]),
    .mig_clear(mig_clear[3]),
    .ecc_corrected(ecc_corrected[3]),
    .ecc_double(ecc_double[3])
  );

  // Request, response and egress crossbars
  atu_req_xbar u_req_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ft_req_out_valid(ft_req_out_valid),
    .ft_req_out_ready(ft_req_out_ready),
    .ft_req_out_hdr(ft_req_out_hdr),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data(req_data)
  );

  atu_rsp_xbar u_rsp_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .flt_valid(flt_valid),
    .flt_ready(flt_ready),
    .flt_data(flt_data),
    .ft_rsp_in_valid(ft_rsp_in_valid),
    .ft_rsp_in_ready(ft_rsp_in_ready),
    .ft_rsp_in_data(ft_rsp_in_data)
  );

  atu_egress_xbar u_egress_xbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .slice_cmd_valid(slice_cmd_valid),
    .slice_cmd_ready(slice_cmd_ready),
    .slice_cmd_data(slice_cmd_data),
    .slice_cmd_done(slice_cmd_done),
    .slice_cmd_done_write(slice_cmd_done_write),
    .engine_cmd_valid(engine_cmd_valid),
    .engine_cmd_ready(engine_cmd_ready),
    .engine_cmd_data(engine_cmd_data),
    .engine_cmd_done(engine_cmd_done),
    .engine_cmd_done_write(engine_cmd_done_write),
    .med_cmd_valid(med_cmd_valid),
    .med_cmd_ready(med_cmd_ready),
    .med_cmd_data(med_cmd_data)
  );

  // Control block
  atu_ctrl u_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_side_rst_n),
    .power_on_rst_n(power_on_rst_n),
    .scan_en(scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .tbl_valid(tbl_valid),
    .tbl_op(tbl_op),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .tbl_inject(tbl_inject),
    .tbl_done(tbl_done),
    .tbl_error(tbl_error),
    .tbl_rdata(tbl_rdata),
    .tbl_accept(tbl_accept),
    .ecc_corrected(ecc_corrected),
    .ecc_double(ecc_double),
    .window_base(window_base),
    .cfg_start(cfg_start),
    .cfg_retry(cfg_retry),
    .cfg_slice(cfg_slice),
    .cfg_block(cfg_block),
    .cfg_old(cfg_old),
    .cfg_new(cfg_new),
    .cfg_entry(cfg_entry),
    .status_active(status_active),
    .status_copying(status_copying),
    .status_ecc_stop(status_ecc_stop),
    .status_done(status_done),
    .status_watermark(status_watermark),
    .rewrite_valid(rewrite_valid),
    .rewrite_ready(rewrite_ready),
    .rewrite_slice(rewrite_slice),
    .rewrite_index(rewrite_index),
    .rewrite_media(rewrite_media),
    .rewrite_done(rewrite_done),
    .rewrite_error(rewrite_error)
  );

  // Copy engine with its staging buffer
  atu_copy_engine u_copy_engine (
    .clk(clk),
    .rst_n(core_rst_n),
    .power_on_rst_n(power_on_rst_n),
    .scan_en(scan_en),
    .cfg_start(cfg_start),
    .cfg_retry(cfg_retry),
    .cfg_slice(cfg_slice),
    .cfg_block(cfg_block),
    .cfg_old(cfg_old),
    .cfg_new(cfg_new),
    .cfg_entry(cfg_entry),
    .status_active(status_active),
    .status_copying(status_copying),
    .status_ecc_stop(status_ecc_stop),
    .status_done(status_done),
    .status_watermark(status_watermark),
    .rewrite_valid(rewrite_valid),
    .rewrite_ready(rewrite_ready),
    .rewrite_slice(rewrite_slice),
    .rewrite_index(rewrite_index),
    .rewrite_media(rewrite_media),
    .rewrite_done(rewrite_done),
    .rewrite_error(rewrite_error),
    .bc_active(bc_active),
    .bc_fence(bc_fence),
    .bc_invalidate(bc_invalidate),
    .bc_block_slice(bc_block_slice),
    .bc_block(bc_block),
    .bc_old_media_block(bc_old_media_block),
    .bc_new_media_block(bc_new_media_block),
    .bc_watermark(bc_watermark),
    .bc_read_pointer(bc_read_pointer),
    .slice_clear(slice_clear),
    .cmd_valid(engine_cmd_valid),
    .cmd_ready(engine_cmd_ready),
    .cmd_data(engine_cmd_data),
    .cmd_done(engine_cmd_done),
    .cmd_done_write(engine_cmd_done_write),
    .med_wr_valid(med_wr_valid),
    .med_wr_ready(med_wr_ready),
    .med_wr_data(med_wr_data),
    .med_rd_valid(med_rd_valid),
    .med_rd_ready(med_rd_ready),
    .med_rd_data(med_rd_data)
  );

  // Migration broadcast and fence status
  atu_broadcast u_broadcast (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .bc_active(bc_active),
    .bc_fence(bc_fence),
    .bc_invalidate(bc_invalidate),
    .bc_block_slice(bc_block_slice),
    .bc_block(bc_block),
    .bc_old_media_block(bc_old_media_block),
    .bc_new_media_block(bc_new_media_block),
    .bc_watermark(bc_watermark),
    .bc_read_pointer(bc_read_pointer),
    .window_base(window_base),
    .bc_data(bc_data),
    .mig_clear(mig_clear),
    .slice_clear(slice_clear)
  );

  // Media pins
  assign med0_cmd_valid = med_cmd_valid[0];
  assign med_cmd_ready[0] = med0_cmd_ready;
  assign med0_cmd_data = med_cmd_data[0];
  assign med0_wr_valid = med_wr_valid[0];
  assign med_wr_ready[0] = med0_wr_ready;
  assign med0_wr_data = med_wr_data[0];
  assign med_rd_valid[0] = med0_rd_valid;
  assign med0_rd_ready = med_rd_ready[0];
  assign med_rd_data[0] = med0_rd_data;

  assign med1_cmd_valid = med_cmd_valid[1];
  assign med_cmd_ready[1] = med1_cmd_ready;
  assign med1_cmd_data = med_cmd_data[1];
  assign med1_wr_valid = med_wr_valid[1];
  assign med_wr_ready[1] = med1_wr_ready;
  assign med1_wr_data = med_wr_data[1];
  assign med_rd_valid[1] = med1_rd_valid;
  assign med1_rd_ready = med_rd_ready[1];
  assign med_rd_data[1] = med1_rd_data;

  assign med2_cmd_valid = med_cmd_valid[2];
  assign med_cmd_ready[2] = med2_cmd_ready;
  assign med2_cmd_data = med_cmd_data[2];
  assign med2_wr_valid = med_wr_valid[2];
  assign med_wr_ready[2] = med2_wr_ready;
  assign med2_wr_data = med_wr_data[2];
  assign med_rd_valid[2] = med2_rd_valid;
  assign med2_rd_ready = med_rd_ready[2];
  assign med_rd_data[2] = med2_rd_data;

  assign med3_cmd_valid = med_cmd_valid[3];
  assign med_cmd_ready[3] = med3_cmd_ready;
  assign med3_cmd_data = med_cmd_data[3];
  assign med3_wr_valid = med_wr_valid[3];
  assign med_wr_ready[3] = med3_wr_ready;
  assign med3_wr_data = med_wr_data[3];
  assign med_rd_valid[3] = med3_rd_valid;
  assign med3_rd_ready = med_rd_ready[3];
  assign med_rd_data[3] = med3_rd_data;

  // Scan insertion stitches the top's own flops later, so chain 8 is tied off here
  assign scan_out[8] = 1'b0;

endmodule
