// Control block: AXI4-Lite slave and registers on axi_clk, table port and
// migration control on clk
module atu_ctrl
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic power_on_rst_n,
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
  input  logic [SLICES-1:0] tbl_accept,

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

  // Outstanding AXI writes. An entry is held about nine clk cycles longer
  // than its slice takes to answer, so at four table writes in 16 cycles the
  // 16 entries keep the full rate for answers up to 55 cycles after tbl_valid.
  localparam int WRITE_ENTRIES = 16;
  localparam int TAG_W = $clog2(WRITE_ENTRIES);

  logic clk_in_reset;
  logic axi_in_reset;
  logic register_write;
  logic [5:0] register_write_offset;
  logic [27:0] register_write_data;
  logic [5:0] register_read_offset;
  logic [31:0] register_read_data;
  logic inject_clear;
  logic [SLICES-1:0] table_error_set;
  logic op_toggle;
  logic [2:0] op_code;
  logic op_control;
  logic [1:0] op_slice;
  logic [11:0] op_index;
  logic [31:0] op_data;
  logic [TAG_W-1:0] op_tag;
  logic op_taken;
  logic [WRITE_ENTRIES:0] result_toggle;
  logic [WRITE_ENTRIES:0] result_error;
  logic [WRITE_ENTRIES-1:0] result_table_error;
  logic [31:0] result_read_data;
  logic [11:0] window;
  logic window_toggle;
  logic window_seen;
  logic window_load;
  logic window_clk;
  logic [27:0] word_even;
  logic [27:0] word_odd;
  logic [15:0] ecc_inject;
  logic [18:0] mig_block;
  logic [13:0] mig_old;
  logic [13:0] mig_new;
  logic [11:0] mig_entry;
  logic [SLICES-1:0][31:0] corrected_count;
  logic [SLICES-1:0][31:0] uncorrectable_count;
  logic unused_inputs;

  // Reset state of each domain, registered in its own clock and read by the
  // other domain on a single-cycle path. A reset lasts at least 16 cycles of
  // its clock, so the other side always sees it.
  always_ff @(posedge clk) begin
    clk_in_reset <= ~rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_in_reset <= ~axi_rst_n;
  end

  // Accepted and ignored: protection, strobes and the byte offset
  assign unused_inputs = ^{s_axil_awprot, s_axil_arprot, s_axil_wstrb, s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // AXI side
  atu_axil_slave #(
    .ENTRIES(WRITE_ENTRIES)
  ) u_axil_slave (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr[17:2]),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr[17:2]),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .clk_in_reset(clk_in_reset),
    .register_write(register_write),
    .register_write_offset(register_write_offset),
    .register_write_data(register_write_data),
    .register_read_offset(register_read_offset),
    .register_read_data(register_read_data),
    .inject_clear(inject_clear),
    .table_error_set(table_error_set),
    .op_toggle(op_toggle),
    .op_code(op_code),
    .op_control(op_control),
    .op_slice(op_slice),
    .op_index(op_index),
    .op_data(op_data),
    .op_tag(op_tag),
    .op_taken(op_taken),
    .result_toggle(result_toggle),
    .result_error(result_error),
    .result_table_error(result_table_error),
    .result_read_data(result_read_data)
  );

  atu_regs u_regs (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .register_write(register_write),
    .register_write_offset(register_write_offset),
    .register_write_data(register_write_data),
    .register_read_offset(register_read_offset),
    .register_read_data(register_read_data),
    .inject_clear(inject_clear),
    .table_error_set(table_error_set),
    .clk_in_reset(clk_in_reset),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .status_active(status_active),
    .status_copying(status_copying),
    .status_ecc_stop(status_ecc_stop),
    .status_done(status_done),
    .status_watermark(status_watermark),
    .window(window),
    .window_toggle(window_toggle),
    .word_even(word_even),
    .word_odd(word_odd),
    .ecc_inject(ecc_inject),
    .mig_block(mig_block),
    .mig_old(mig_old),
    .mig_new(mig_new),
    .mig_entry(mig_entry)
  );

  // clk side
  atu_table_port #(
    .ENTRIES(WRITE_ENTRIES)
  ) u_table_port (
    .clk(clk),
    .rst_n(rst_n),
    .power_on_rst_n(power_on_rst_n),
    .scan_en(scan_en),
    .axi_in_reset(axi_in_reset),
    .op_toggle(op_toggle),
    .op_code(op_code),
    .op_control(op_control),
    .op_slice(op_slice),
    .op_index(op_index),
    .op_data(op_data),
    .op_tag(op_tag),
    .op_taken(op_taken),
    .word_even(word_even),
    .word_odd(word_odd),
    .ecc_inject(ecc_inject),
    .mig_block(mig_block),
    .mig_old(mig_old),
    .mig_new(mig_new),
    .mig_entry(mig_entry),
    .result_toggle(result_toggle),
    .result_error(result_error),
    .result_table_error(result_table_error),
    .result_read_data(result_read_data),
    .tbl_valid(tbl_valid),
    .tbl_op(tbl_op),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .tbl_inject(tbl_inject),
    .tbl_done(tbl_done),
    .tbl_error(tbl_error),
    .tbl_rdata(tbl_rdata),
    .tbl_accept(tbl_accept),
    .cfg_start(cfg_start),
    .cfg_retry(cfg_retry),
    .cfg_slice(cfg_slice),
    .cfg_block(cfg_block),
    .cfg_old(cfg_old),
    .cfg_new(cfg_new),
    .cfg_entry(cfg_entry),
    .status_active(status_active),
    .status_ecc_stop(status_ecc_stop),
    .rewrite_valid(rewrite_valid),
    .rewrite_ready(rewrite_ready),
    .rewrite_slice(rewrite_slice),
    .rewrite_index(rewrite_index),
    .rewrite_media(rewrite_media),
    .rewrite_done(rewrite_done),
    .rewrite_error(rewrite_error)
  );

  // Window base. The clk copy is loaded only by a WINDOW write, seen as a
  // change of the write toggle, and is cleared only when both domains are in
  // reset. A reset of axi_clk alone returns the WINDOW register to 0 while
  // translation keeps the base it had, so a toggle change in that reset is
  // not taken as a write.
  always_ff @(posedge clk) begin
    window_seen <= window_toggle;
  end

  assign window_load = (window_toggle != window_seen) & ~axi_in_reset;

  atu_clock_gate u_window_gate (
    .clk(clk),
    .enable(window_load | ~rst_n | ~power_on_rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!power_on_rst_n) begin
      window_base <= '0;
    end else if (window_load) begin
      window_base <= window;
    end
  end

  // Error counters
  for (genvar s = 0; s < SLICES; s++) begin : g_counter
    atu_ctrl_error_counter u_corrected (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .error_pulse(ecc_corrected[s]),
      .count(corrected_count[s])
    );

    atu_ctrl_error_counter u_uncorrectable (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .error_pulse(ecc_double[s]),
      .count(uncorrectable_count[s])
    );
  end

endmodule
