// Table port and migration control on clk. An operation offered by the AXI
// side is taken when its slice can park it, or at once when it is refused or
// is a MIG_CONTROL write, and the engine's entry rewrite goes ahead of it. A
// slice gets its next operation after tbl_accept of the one before, with its
// writes at least 16 cycles apart, and answers in operation order, so a short
// queue for each slice names the owner of every tbl_done. Results go back on a
// toggle for each write entry and one for the read.
module atu_table_port
  import atu_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int TAG_W = $clog2(ENTRIES)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic power_on_rst_n,
  input  logic scan_en,
  input  logic axi_in_reset,

  // Operation channel, axi_clk registers that hold until taken
  input  logic op_toggle,
  input  logic [2:0] op_code,
  input  logic op_control,
  input  logic [1:0] op_slice,
  input  logic [11:0] op_index,
  input  logic [31:0] op_data,
  input  logic [TAG_W-1:0] op_tag,
  output logic op_taken,

  // Register operands, axi_clk registers held while an operation waits
  input  logic [27:0] word_even,
  input  logic [27:0] word_odd,
  input  logic [15:0] ecc_inject,
  input  logic [18:0] mig_block,
  input  logic [13:0] mig_old,
  input  logic [13:0] mig_new,
  input  logic [11:0] mig_entry,

  // Results, the top bit for the read
  output logic [ENTRIES:0] result_toggle,
  output logic [ENTRIES:0] result_error,
  output logic [ENTRIES-1:0] result_table_error,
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
  input  logic [SLICES-1:0] tbl_accept,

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

  localparam int READ_RESULT = ENTRIES;
  localparam logic [3:0] WRITE_SPACING = 4'd15;
  localparam logic [1:0] CONTROL_WAIT = 2'd3;

  // A slice holds four answers and its parked operation, so at most five of
  // its operations lie between tbl_valid and tbl_done
  localparam int PENDING = 5;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic read;
    logic rewrite;
    logic discard;
  } pending_t;

  logic [SLICES-1:0] parked;
  logic [SLICES-1:0][3:0] spacing;
  logic [SLICES-1:0] spaced;
  logic [SLICES-1:0] push;
  logic [SLICES-1:0][2:0] pending_count;
  pending_t [SLICES-1:0] head;
  pending_t issue_entry;
  logic [SLICES-1:0] rewrite_head;
  logic [SLICES-1:0] slice_free;
  logic [SLICES-1:0] slice_write_free;
  logic [SLICES-1:0] finish;
  logic [SLICES-1:0] report;
  logic [SLICES-1:0] tbl_valid_q;
  logic [1:0] control_wait;
  logic [TAG_W-1:0] control_tag;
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
  logic [ENTRIES:0] result_flip;
  logic [ENTRIES:0] result_error_next;
  logic [ENTRIES-1:0] result_table_error_next;
  logic read_load;
  logic issue_clk;
  logic result_clk;
  logic config_clk;
  logic read_data_clk;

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
    assign slice_free[s] = ~parked[s];
    assign slice_write_free[s] = ~parked[s] & spaced[s];
    assign finish[s] = tbl_done[s] & (pending_count[s] != 3'd0);
    assign report[s] = finish[s] & ~head[s].rewrite & ~head[s].discard & ~axi_in_reset;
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
    for (int i = 0; i < ENTRIES; i++) begin
      if (op_go & op_refused & (op_tag == TAG_W'(i))) begin
        result_flip[i] = 1'b1;
        result_error_next[i] = 1'b1;
        result_table_error_next[i] = 1'b0;
      end
      if (control_report & (control_tag == TAG_W'(i))) begin
        result_flip[i] = 1'b1;
        result_error_next[i] = control_error;
        result_table_error_next[i] = 1'b0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (report[s] & head[s].read) begin
        result_flip[READ_RESULT] = 1'b1;
        result_error_next[READ_RESULT] = tbl_error[s];
        read_load = 1'b1;
      end
      if (report[s] & ~head[s].read) begin
        result_flip[{1'b0, head[s].tag}] = 1'b1;
        result_error_next[{1'b0, head[s].tag}] = tbl_error[s];
        result_table_error_next[head[s].tag] = tbl_error[s];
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
    .enable((|result_flip) | ~rst_n | ~power_on_rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!power_on_rst_n) begin
      result_toggle <= '0;
      result_error <= '0;
      result_table_error <= '0;
    end else if (rst_n) begin
      result_toggle <= result_toggle ^ result_flip;
      result_error <= result_error_next;
      result_table_error <= result_table_error_next;
    end
  end

  // Parking and spacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parked <= '0;
      spacing <= '0;
      spaced <= '1;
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
        // Registered end of the spacing, which keeps the count compare
        // off the issue path
        spaced[s] <= (spacing[s] <= 4'd1);
        if (tbl_accept[s]) begin
          parked[s] <= 1'b0;
        end
      end
      if (issue) begin
        parked[issue_slice] <= 1'b1;
        if (issue_write) begin
          spacing[issue_slice] <= WRITE_SPACING;
          spaced[issue_slice] <= 1'b0;
        end
      end
      tbl_valid_q <= issue ? SLICES'(1) << issue_slice : '0;

      // MIG_CONTROL holds the channel for three cycles, so that the next
      // operation is checked against the status that the start or retry made.
      // The engine changes status_active or status_ecc_stop one cycle after
      // cfg_start or cfg_retry, which is within that.
      if (op_go & op_control) begin
        control_wait <= CONTROL_WAIT;
      end else if (control_wait != 2'd0) begin
        control_wait <= control_wait - 2'd1;
      end
      control_report <= (control_wait == 2'd2) & ~axi_in_reset;
      cfg_start <= config_load;
      cfg_retry <= retry_accept;

      rewrite_done <= |(finish & rewrite_head);
      rewrite_error <= |(finish & rewrite_head & tbl_error);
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

  always_ff @(posedge issue_clk) begin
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

  // Outstanding operations of each slice, oldest at the head. Every entry
  // is marked for discard while the AXI side is in reset, because its tag may
  // be given to a new write once the reset ends.
  assign issue_entry.tag = op_tag;
  assign issue_entry.read = ~rewrite_go & op_read;
  assign issue_entry.rewrite = rewrite_go;
  assign issue_entry.discard = 1'b0;

  for (genvar s = 0; s < SLICES; s++) begin : g_pending
    pending_t [PENDING-1:0] queue;
    pending_t [PENDING-1:0] shifted;
    pending_t [PENDING-1:0] queue_next;
    logic [2:0] count;
    logic [2:0] push_position;
    logic queue_clk;

    assign push[s] = issue & (issue_slice == 2'(s));
    assign shifted = {pending_t'(0), queue[PENDING-1:1]};
    assign push_position = count - 3'(finish[s]);

    always_comb begin
      for (int i = 0; i < PENDING; i++) begin
        queue_next[i] = finish[s] ? shifted[i] : queue[i];
        if (push[s] & (push_position == 3'(i))) begin
          queue_next[i] = issue_entry;
        end
        queue_next[i].discard = queue_next[i].discard | axi_in_reset;
      end
    end

    atu_clock_gate u_queue_gate (
      .clk(clk),
      .enable(push[s] | finish[s] | axi_in_reset | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        count <= '0;
      end else begin
        count <= count + 3'(push[s]) - 3'(finish[s]);
      end
    end

    always_ff @(posedge queue_clk) begin
      queue <= queue_next;
    end

    assign pending_count[s] = count;
    assign head[s] = queue[0];
    assign rewrite_head[s] = queue[0].rewrite;
  end

  // Read result, held through a clk reset alone like its toggle
  atu_clock_gate u_read_data_gate (
    .clk(clk),
    .enable(read_load | ~rst_n | ~power_on_rst_n),
    .test_enable(scan_en),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!power_on_rst_n) begin
      result_read_data <= '0;
    end else if (rst_n) begin
      result_read_data <= '0;
      for (int s = 0; s < SLICES; s++) begin
        if (report[s] & head[s].read & ~tbl_error[s]) begin
          result_read_data <= tbl_rdata[s];
        end
      end
    end
  end

  // Engine configuration, loaded by an accepted start and kept through a
  // reset of either domain alone
  atu_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_load | ~rst_n | ~power_on_rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!power_on_rst_n) begin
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
