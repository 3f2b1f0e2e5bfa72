// Table port and migration control on clk. An operation offered by the AXI
// side is taken when its slice is free, or at once when it is refused or is a
// MIG_CONTROL write, and the engine's entry rewrite goes ahead of it. Each
// slice holds one operation until its tbl_done, and its writes are issued at
// least 16 cycles apart. Results go back on a toggle for each write entry and
// one for the read.
module atu_table_port
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic axi_in_reset,

  // Operation channel, axi_clk registers that hold until taken
  input  logic op_toggle,
  input  logic [2:0] op_code,
  input  logic op_control,
  input  logic [1:0] op_slice,
  input  logic [11:0] op_index,
  input  logic [31:0] op_data,
  input  logic [1:0] op_tag,
  output logic op_taken,

  // Register operands, axi_clk registers held while an operation waits
  input  logic [27:0] word_even,
  input  logic [27:0] word_odd,
  input  logic [15:0] ecc_inject,
  input  logic [18:0] mig_block,
  input  logic [13:0] mig_old,
  input  logic [13:0] mig_new,
  input  logic [11:0] mig_entry,

  // Results, bit 4 for the read
  output logic [4:0] result_toggle,
  output logic [4:0] result_error,
  output logic [3:0] result_table_error,
  output logic [31:0] result_read_data,

  // Table port
  output logic [SLICES-1:0] tbl_valid,
  output logic [2:0] tbl_op,
  output logic [11:0] tbl_index,
  output logic [55:0] tbl_data,
  output logic [15:0] tbl_inject,
  input  logic [SLICES-1:0] tbl_done,
  input  logic [SLICES-1:0] tbl_error,
  input  logic [SLICES-1:0][31:0] tbl_rdata,

  // Copy engine
  output logic cfg_start,
  output logic cfg_retry,
  output logic [1:0] cfg_slice,
  output logic [16:0] cfg_block,
  output logic [13:0] cfg_old,
  output logic [13:0] cfg_new,
  output logic [11:0] cfg_entry,
  input  logic status_active,
  input  logic status_ecc_stop,
  input  logic rewrite_valid,
  output logic rewrite_ready,
  input  logic [1:0] rewrite_slice,
  input  logic [11:0] rewrite_index,
  input  logic [13:0] rewrite_media,
  output logic rewrite_done,
  output logic rewrite_error
);

  localparam int READ_RESULT = 4;
  localparam logic [3:0] WRITE_SPACING = 4'd15;
  localparam logic [1:0] CONTROL_WAIT = 2'd3;

  logic power_on;
  logic [SLICES-1:0] busy;
  logic [SLICES-1:0][3:0] spacing;
  logic [SLICES-1:0][1:0] slot_tag;
  logic [SLICES-1:0] slot_read;
  logic [SLICES-1:0] slot_rewrite;
  logic [SLICES-1:0] slot_discard;
  logic [SLICES-1:0] slice_free;
  logic [SLICES-1:0] slice_write_free;
  logic [SLICES-1:0] finish;
  logic [SLICES-1:0] report;
  logic [SLICES-1:0] tbl_valid_q;
  logic [1:0] control_wait;
  logic [1:0] control_tag;
  logic control_error;
  logic control_report;
  logic op_pending;
  logic op_read;
  logic op_write;
  logic migrating_entry;
  logic migrating_word;
  logic op_refused;
  logic control_refused;
  logic op_local;
  logic op_slice_ready;
  logic op_go;
  logic op_issue;
  logic rewrite_go;
  logic issue;
  logic [1:0] issue_slice;
  logic issue_write;
  logic config_load;
  logic retry_accept;
  logic [4:0] result_flip;
  logic [4:0] result_error_next;
  logic [3:0] result_table_error_next;
  logic read_load;
  logic issue_clk;
  logic result_clk;
  logic config_clk;
  logic read_data_clk;

  // Both domains in reset together
  assign power_on = ~rst_n & axi_in_reset;

  // Offered operation
  assign op_pending = rst_n & ~axi_in_reset & (op_toggle != op_taken) & (control_wait == 2'd0);
  assign op_read = ~op_control & ((op_code == TBL_RD_ENTRY) | (op_code == TBL_RD_DIR));
  assign op_write = ~op_control & ~op_read;

  // Refusals against the migration in progress
  assign migrating_entry = status_active & (op_slice == cfg_slice) & (op_index == cfg_entry);
  assign migrating_word = status_active & (op_slice == cfg_slice) & (op_index[10:0] == cfg_entry[11:1]);
  assign op_refused = ~op_control & (((op_code == TBL_WR_ENTRY) & migrating_entry) | ((op_code == TBL_WR_WORD) & migrating_word & ~status_ecc_stop));
  assign control_refused = (op_data[0] & status_active) | (op_data[1] & ~status_ecc_stop);
  assign op_local = op_control | op_refused;

  // Slice availability
  for (genvar s = 0; s < SLICES; s++) begin : g_free
    assign slice_free[s] = ~busy[s];
    assign slice_write_free[s] = ~busy[s] & (spacing[s] == 4'd0);
    assign finish[s] = tbl_done[s] & busy[s];
    assign report[s] = finish[s] & ~slot_rewrite[s] & ~slot_discard[s] & ~axi_in_reset;
  end

  // Issue, rewrite first
  assign rewrite_ready = rst_n & slice_write_free[rewrite_slice];
  assign rewrite_go = rewrite_valid & rewrite_ready;
  assign op_slice_ready = op_read ? slice_free[op_slice] : slice_write_free[op_slice];
  assign op_go = op_pending & (op_local | (op_slice_ready & ~rewrite_go));
  assign op_issue = op_go & ~op_local;
  assign issue = rewrite_go | op_issue;
  assign issue_slice = rewrite_go ? rewrite_slice : op_slice;
  assign issue_write = rewrite_go | op_write;

  // MIG_CONTROL
  assign config_load = op_go & op_control & op_data[0] & ~control_refused;
  assign retry_accept = op_go & op_control & op_data[1] & ~control_refused;

  // Results of this cycle. Tags in flight are distinct, so at most one
  // source flips each toggle.
  always_comb begin
    result_flip = '0;
    result_error_next = result_error;
    result_table_error_next = result_table_error;
    read_load = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (op_go & op_refused & (op_tag == 2'(i))) begin
        result_flip[i] = 1'b1;
        result_error_next[i] = 1'b1;
        result_table_error_next[i] = 1'b0;
      end
      if (control_report & (control_tag == 2'(i))) begin
        result_flip[i] = 1'b1;
        result_error_next[i] = control_error;
        result_table_error_next[i] = 1'b0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (report[s] & slot_read[s]) begin
        result_flip[READ_RESULT] = 1'b1;
        result_error_next[READ_RESULT] = tbl_error[s];
        read_load = 1'b1;
      end
      if (report[s] & ~slot_read[s]) begin
        result_flip[{1'b0, slot_tag[s]}] = 1'b1;
        result_error_next[{1'b0, slot_tag[s]}] = tbl_error[s];
        result_table_error_next[slot_tag[s]] = tbl_error[s];
      end
    end
  end

  // Take. While the AXI side is in reset the offered operation is dropped by
  // copying its toggle, and in a clk reset alone it stays offered.
  always_ff @(posedge clk) begin
    if (axi_in_reset) begin
      op_taken <= op_toggle;
    end else if (op_go) begin
      op_taken <= ~op_taken;
    end
  end

  // Result toggles hold through a clk reset alone, so that a result given
  // before the reset is not lost
  atu_clock_gate u_result_gate (
    .clk(clk),
    .enable((|result_flip) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (power_on) begin
      result_toggle <= '0;
      result_error <= '0;
      result_table_error <= '0;
    end else if (rst_n) begin
      result_toggle <= result_toggle ^ result_flip;
      result_error <= result_error_next;
      result_table_error <= result_table_error_next;
    end
  end

  // Slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      spacing <= '0;
      slot_discard <= '0;
      tbl_valid_q <= '0;
      control_wait <= '0;
      control_report <= 1'b0;
      cfg_start <= 1'b0;
      cfg_retry <= 1'b0;
      rewrite_done <= 1'b0;
      rewrite_error <= 1'b0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (spacing[s] != 4'd0) begin
          spacing[s] <= spacing[s] - 4'd1;
        end
        if (finish[s]) begin
          busy[s] <= 1'b0;
        end
        if (axi_in_reset) begin
          slot_discard[s] <= 1'b1;
        end
      end
      if (issue) begin
        busy[issue_slice] <= 1'b1;
        slot_discard[issue_slice] <= 1'b0;
        if (issue_write) begin
          spacing[issue_slice] <= WRITE_SPACING;
        end
      end
      tbl_valid_q <= issue ? SLICES'(1) << issue_slice : '0;

      // MIG_CONTROL holds the channel for three cycles, which gives the
      // engine two cycles after cfg_start or cfg_retry to update its status
      // before the next operation is checked against it
      if (op_go & op_control) begin
        control_wait <= CONTROL_WAIT;
      end else if (control_wait != 2'd0) begin
        control_wait <= control_wait - 2'd1;
      end
      control_report <= (control_wait == 2'd2) & ~axi_in_reset;
      cfg_start <= config_load;
      cfg_retry <= retry_accept;

      rewrite_done <= |(finish & slot_rewrite);
      rewrite_error <= |(finish & slot_rewrite & tbl_error);
    end
  end

  always_ff @(posedge clk) begin
    if (op_go & op_control) begin
      control_tag <= op_tag;
      control_error <= control_refused;
    end
  end

  assign tbl_valid = tbl_valid_q;

  // Shared table port registers
  atu_clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  // The slot owner is read by the result logic only while the slot is busy
  always_ff @(posedge issue_clk) begin
    slot_tag[issue_slice] <= op_tag;
    slot_read[issue_slice] <= ~rewrite_go & op_read;
    slot_rewrite[issue_slice] <= rewrite_go;
    if (rewrite_go) begin
      tbl_op <= TBL_WR_MEDIA;
      tbl_index <= rewrite_index;
      tbl_data <= {42'd0, rewrite_media};
      tbl_inject <= '0;
    end else begin
      tbl_op <= op_code;
      tbl_index <= op_index;
      tbl_data <= (op_code == TBL_WR_WORD) ? {word_odd, word_even} : {24'd0, op_data};
      tbl_inject <= ((op_code == TBL_WR_ENTRY) | (op_code == TBL_WR_WORD)) ? ecc_inject : '0;
    end
  end

  // Read result, held through a clk reset alone like its toggle
  atu_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (power_on) begin
      result_read_data <= '0;
    end else if (rst_n) begin
      result_read_data <= '0;
      for (int s = 0; s < SLICES; s++) begin
        if (slot_read[s] & finish[s] & ~tbl_error[s]) begin
          result_read_data <= tbl_rdata[s];
        end
      end
    end
  end

  // Engine configuration, loaded by an accepted start and kept through a
  // reset of either domain alone
  atu_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (power_on) begin
      cfg_slice <= '0;
      cfg_block <= '0;
      cfg_old <= '0;
      cfg_new <= '0;
      cfg_entry <= '0;
    end else if (config_load) begin
      cfg_slice <= mig_block[18:17];
      cfg_block <= mig_block[16:0];
      cfg_old <= mig_old;
      cfg_new <= mig_new;
      cfg_entry <= mig_entry;
    end
  end

endmodule
