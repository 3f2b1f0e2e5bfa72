// Control registers of the 0x20000 page, on axi_clk. WINDOW, the WORD_WRITE
// operands, ECC_INJECT, TABLE_ERROR and the MIG_* operands are stored here and
// return to their reset values with axi_rst_n. The clk side reads the operands
// directly when it takes an operation, and the slave guarantees that none of
// them is written while an operation waits to be taken.
module atu_regs
  import atu_pkg::*;
(
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic scan_en,

  // Register access from the slave, offset = address bits 7:2
  input  logic register_write,
  input  logic [5:0] register_write_offset,
  input  logic [27:0] register_write_data,
  input  logic [5:0] register_read_offset,
  output logic [31:0] register_read_data,
  input  logic inject_clear,
  input  logic [SLICES-1:0] table_error_set,

  // Status of the clk domain, read as it stands
  input  logic clk_in_reset,
  input  logic [SLICES-1:0][31:0] corrected_count,
  input  logic [SLICES-1:0][31:0] uncorrectable_count,
  input  logic status_active,
  input  logic status_copying,
  input  logic status_ecc_stop,
  input  logic status_done,
  input  logic [15:0] status_watermark,

  // Operands for the clk side
  output logic [11:0] window,
  output logic window_toggle,
  output logic [27:0] word_even,
  output logic [27:0] word_odd,
  output logic [15:0] ecc_inject,
  output logic [18:0] mig_block,
  output logic [13:0] mig_old,
  output logic [13:0] mig_new,
  output logic [11:0] mig_entry
);

  localparam logic [31:0] ID_VALUE = 32'h4154_5501;

  // Offsets, address bits 7:2
  localparam logic [5:0] OFFSET_ID = 6'h00;
  localparam logic [5:0] OFFSET_WINDOW = 6'h01;
  localparam logic [5:0] OFFSET_STATUS = 6'h02;
  localparam logic [5:0] OFFSET_WORD_EVEN = 6'h04;
  localparam logic [5:0] OFFSET_WORD_ODD = 6'h05;
  localparam logic [5:0] OFFSET_ECC_INJECT = 6'h07;
  localparam logic [5:0] OFFSET_TABLE_ERROR = 6'h10;
  localparam logic [5:0] OFFSET_MIG_BLOCK = 6'h14;
  localparam logic [5:0] OFFSET_MIG_OLD = 6'h15;
  localparam logic [5:0] OFFSET_MIG_NEW = 6'h16;
  localparam logic [5:0] OFFSET_MIG_ENTRY = 6'h17;
  localparam logic [5:0] OFFSET_MIG_STATUS = 6'h19;

  logic write_window;
  logic write_word_even;
  logic write_word_odd;
  logic write_ecc_inject;
  logic write_table_error;
  logic write_mig_block;
  logic write_mig_old;
  logic write_mig_new;
  logic write_mig_entry;
  logic window_clk;
  logic word_even_clk;
  logic word_odd_clk;
  logic ecc_inject_clk;
  logic mig_block_clk;
  logic mig_old_clk;
  logic mig_new_clk;
  logic mig_entry_clk;
  logic [6:0] inject_first;
  logic [6:0] inject_second;
  logic [SLICES-1:0] table_error;
  logic [SLICES-1:0] table_error_clear;

  // Write decode
  assign write_window = register_write & (register_write_offset == OFFSET_WINDOW);
  assign write_word_even = register_write & (register_write_offset == OFFSET_WORD_EVEN);
  assign write_word_odd = register_write & (register_write_offset == OFFSET_WORD_ODD);
  assign write_ecc_inject = register_write & (register_write_offset == OFFSET_ECC_INJECT);
  assign write_table_error = register_write & (register_write_offset == OFFSET_TABLE_ERROR);
  assign write_mig_block = register_write & (register_write_offset == OFFSET_MIG_BLOCK);
  assign write_mig_old = register_write & (register_write_offset == OFFSET_MIG_OLD);
  assign write_mig_new = register_write & (register_write_offset == OFFSET_MIG_NEW);
  assign write_mig_entry = register_write & (register_write_offset == OFFSET_MIG_ENTRY);

  // WINDOW and its write toggle
  atu_clock_gate u_window_gate (
    .clk(axi_clk),
    .enable(write_window | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!axi_rst_n) begin
      window <= '0;
      window_toggle <= 1'b0;
    end else begin
      window <= register_write_data[11:0];
      window_toggle <= ~window_toggle;
    end
  end

  // WORD_WRITE operands
  atu_clock_gate u_word_even_gate (
    .clk(axi_clk),
    .enable(write_word_even | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(word_even_clk)
  );

  always_ff @(posedge word_even_clk) begin
    if (!axi_rst_n) begin
      word_even <= '0;
    end else begin
      word_even <= register_write_data[27:0];
    end
  end

  atu_clock_gate u_word_odd_gate (
    .clk(axi_clk),
    .enable(write_word_odd | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(word_odd_clk)
  );

  always_ff @(posedge word_odd_clk) begin
    if (!axi_rst_n) begin
      word_odd <= '0;
    end else begin
      word_odd <= register_write_data[27:0];
    end
  end

  // ECC_INJECT, cleared when a block table write takes it
  atu_clock_gate u_ecc_inject_gate (
    .clk(axi_clk),
    .enable(write_ecc_inject | inject_clear | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(ecc_inject_clk)
  );

  always_ff @(posedge ecc_inject_clk) begin
    if (!axi_rst_n) begin
      inject_first <= '0;
      inject_second <= '0;
    end else if (write_ecc_inject) begin
      inject_first <= register_write_data[6:0];
      inject_second <= register_write_data[14:8];
    end else begin
      inject_first <= '0;
      inject_second <= '0;
    end
  end

  assign ecc_inject = {1'b0, inject_second, 1'b0, inject_first};

  // TABLE_ERROR, write one to clear
  assign table_error_clear = write_table_error ? register_write_data[SLICES-1:0] : '0;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      table_error <= '0;
    end else begin
      table_error <= (table_error & ~table_error_clear) | table_error_set;
    end
  end

  // Migration operands
  atu_clock_gate u_mig_block_gate (
    .clk(axi_clk),
    .enable(write_mig_block | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(mig_block_clk)
  );

  always_ff @(posedge mig_block_clk) begin
    if (!axi_rst_n) begin
      mig_block <= '0;
    end else begin
      mig_block <= register_write_data[18:0];
    end
  end

  atu_clock_gate u_mig_old_gate (
    .clk(axi_clk),
    .enable(write_mig_old | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(mig_old_clk)
  );

  always_ff @(posedge mig_old_clk) begin
    if (!axi_rst_n) begin
      mig_old <= '0;
    end else begin
      mig_old <= register_write_data[13:0];
    end
  end

  atu_clock_gate u_mig_new_gate (
    .clk(axi_clk),
    .enable(write_mig_new | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(mig_new_clk)
  );

  always_ff @(posedge mig_new_clk) begin
    if (!axi_rst_n) begin
      mig_new <= '0;
    end else begin
      mig_new <= register_write_data[13:0];
    end
  end

  atu_clock_gate u_mig_entry_gate (
    .clk(axi_clk),
    .enable(write_mig_entry | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(mig_entry_clk)
  );

  always_ff @(posedge mig_entry_clk) begin
    if (!axi_rst_n) begin
      mig_entry <= '0;
    end else begin
      mig_entry <= register_write_data[11:0];
    end
  end

  // Read mux. The counters and the engine status are clk registers, sampled
  // on a single-cycle path.
  always_comb begin
    register_read_data = '0;
    case (register_read_offset)
      OFFSET_ID: register_read_data = ID_VALUE;
      OFFSET_WINDOW: register_read_data[11:0] = window;
      OFFSET_STATUS: register_read_data[0] = clk_in_reset;
      OFFSET_WORD_EVEN: register_read_data[27:0] = word_even;
      OFFSET_WORD_ODD: register_read_data[27:0] = word_odd;
      OFFSET_ECC_INJECT: register_read_data[15:0] = ecc_inject;
      6'h08, 6'h09, 6'h0A, 6'h0B: register_read_data = corrected_count[register_read_offset[1:0]];
      6'h0C, 6'h0D, 6'h0E, 6'h0F: register_read_data = uncorrectable_count[register_read_offset[1:0]];
      OFFSET_TABLE_ERROR: register_read_data[SLICES-1:0] = table_error;
      OFFSET_MIG_BLOCK: register_read_data[18:0] = mig_block;
      OFFSET_MIG_OLD: register_read_data[13:0] = mig_old;
      OFFSET_MIG_NEW: register_read_data[13:0] = mig_new;
      OFFSET_MIG_ENTRY: register_read_data[11:0] = mig_entry;
      OFFSET_MIG_STATUS: register_read_data = {status_watermark, 12'd0, status_done, status_ecc_stop, status_copying, status_active};
      default: register_read_data = '0;
    endcase
  end

endmodule
