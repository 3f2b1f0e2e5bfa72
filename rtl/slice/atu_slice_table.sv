// Table port of the slice. An operation waits in a one-entry register, and
// each of its memory accesses takes a cycle in which no lookup uses that
// memory, or after 8 cycles without one holds S0 for one cycle so that the
// bubble frees the memory. An entry write reads, corrects and merges its word
// before encoding it into a register and writing it back. A write is answered
// once the commands translated before it have been accepted at the media.
module atu_slice_table
  import atu_pkg::*;
#(
  parameter int COUNT_W = 6,
  parameter int STAGES = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Port
  input  logic tbl_valid,
  input  logic [2:0] tbl_op,
  input  logic [11:0] tbl_index,
  input  logic [55:0] tbl_data,
  input  logic [15:0] tbl_inject,
  output logic tbl_done,
  output logic tbl_error,
  output logic [31:0] tbl_rdata,

  // Directory slot
  input  logic directory_busy,
  output logic directory_access,
  output logic directory_write,
  output logic [7:0] directory_address,
  output logic [31:0] directory_write_data,
  input  logic [31:0] directory_read_data,

  // Bank slots
  input  logic [7:0] bank_busy,
  output logic [7:0] bank_access,
  output logic bank_write,
  output logic [7:0] bank_row,
  output logic [63:0] bank_write_data,
  input  logic [7:0][63:0] bank_read_data,

  // Pipeline
  output logic slot_hold,
  output logic write_made,
  input  logic [CHANNELS-1:0][COUNT_W-1:0] inflight_next,
  input  logic [CHANNELS-1:0] cmd_done,
  output logic busy
);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    CAPTURE,
    MERGE,
    ENCODE,
    WRITE,
    DRAIN
  } state_t;

  state_t state;
  logic [2:0] op;
  logic [11:0] index;
  logic [55:0] data;
  logic [15:0] inject;
  logic op_clk;
  logic op_directory;
  logic op_word_write;
  logic op_merge;
  logic [2:0] bank;
  logic odd;
  logic requesting;
  logic granted;
  logic write_issue;
  logic [3:0] wait_count;
  logic [63:0] word;
  logic word_load;
  logic word_clk;
  logic [7:0] word_check;
  logic [55:0] corrected;
  logic corrected_single;
  logic corrected_double;
  logic [27:0] entry_old;
  logic [27:0] entry_new;
  logic [55:0] merged;
  logic [55:0] write_source;
  logic [7:0] write_check;
  logic [63:0] inject_mask;
  logic answer;
  logic answer_error;
  logic rdata_load;
  logic [31:0] rdata_next;
  logic rdata_clk;
  logic drain_active;
  logic drained;

  // Parked operation
  atu_clock_gate u_op_gate (
    .clk(clk),
    .enable(tbl_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge op_clk) begin
    op <= tbl_op;
    index <= tbl_index;
    data <= tbl_data;
    inject <= tbl_inject;
  end

  assign op_directory = (op == TBL_WR_DIR) | (op == TBL_RD_DIR);
  assign op_word_write = op == TBL_WR_WORD;
  assign op_merge = (op == TBL_WR_ENTRY) | (op == TBL_WR_MEDIA);

  // Entries 2k and 2k+1 share word k, and word k sits in bank k mod 8
  assign bank = op_word_write ? index[2:0] : index[3:1];
  assign bank_row = op_word_write ? index[10:3] : index[11:4];
  assign odd = index[0];

  // Slots
  assign requesting = (state == ACCESS) | (state == WRITE);
  assign directory_access = (state == ACCESS) & op_directory & ~directory_busy;
  assign directory_write = op == TBL_WR_DIR;
  assign directory_address = index[7:0];
  assign directory_write_data = data[31:0];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_access[b] = requesting & ~op_directory & (bank == 3'(b)) & ~bank_busy[b];
    end
  end

  assign bank_write = state == WRITE;
  assign granted = directory_access | (|bank_access);
  assign write_issue = (directory_access & directory_write) | ((|bank_access) & bank_write);
  assign slot_hold = requesting & (wait_count == 4'd8);

  // Read, correct, merge and encode
  assign word_load = ((state == CAPTURE) & ~op_directory) | ((state == MERGE) & op_merge) | (state == ENCODE);

  atu_clock_gate u_word_gate (
    .clk(clk),
    .enable(word_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (state == CAPTURE) begin
      word <= bank_read_data[bank];
    end else if (state == MERGE) begin
      word <= {word[63:56], merged};
    end else begin
      word <= {write_check, write_source} ^ inject_mask;
    end
  end

  atu_ecc_encode u_syndrome (
    .data(word[55:0]),
    .check(word_check)
  );

  atu_ecc_decode u_decode (
    .stored(word[55:0]),
    .syndrome(word_check ^ word[63:56]),
    .data(corrected),
    .single(corrected_single),
    .double(corrected_double)
  );

  assign entry_old = odd ? corrected[55:28] : corrected[27:0];
  assign entry_new = (op == TBL_WR_MEDIA) ? {entry_old[27:14], data[13:0]} : data[27:0];
  assign merged = odd ? {entry_new, corrected[27:0]} : {corrected[55:28], entry_new};

  // Fresh check bits and the requested error bits
  assign write_source = op_word_write ? data : word[55:0];

  atu_ecc_encode u_encode (
    .data(write_source),
    .check(write_check)
  );

  assign inject_mask = ({63'd0, inject[6]} << inject[5:0]) | ({63'd0, inject[14]} << inject[13:8]);
  assign bank_write_data = word;

  // Answers
  assign answer = ((state == CAPTURE) & op_directory)
                | ((state == MERGE) & (~op_merge | corrected_double))
                | ((state == DRAIN) & drained);
  assign answer_error = (state == MERGE) & corrected_double;
  assign rdata_load = ((state == CAPTURE) & op_directory) | ((state == MERGE) & ~op_merge);
  assign rdata_next = op_directory ? directory_read_data : {4'd0, corrected_double ? 28'd0 : entry_old};

  atu_clock_gate u_rdata_gate (
    .clk(clk),
    .enable(rdata_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      tbl_rdata <= '0;
    end else begin
      tbl_rdata <= rdata_next;
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      tbl_done <= 1'b0;
      tbl_error <= 1'b0;
      write_made <= 1'b0;
    end else begin
      tbl_done <= answer;
      tbl_error <= answer_error;
      // The cache is cleared in the cycle after the write. That still cancels
      // every fill that read the old word, and keeps the cache compare, which
      // decides the slot, off the path to the clear.
      write_made <= write_issue;
      case (state)
        IDLE: begin
          if (tbl_valid) begin
            state <= (tbl_op == TBL_WR_WORD) ? ENCODE : ACCESS;
            wait_count <= '0;
          end
        end
        ACCESS: begin
          if (granted) begin
            state <= directory_write ? DRAIN : CAPTURE;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        CAPTURE: begin
          state <= op_directory ? IDLE : MERGE;
        end
        MERGE: begin
          if (op_merge && !corrected_double) begin
            state <= ENCODE;
          end else begin
            state <= IDLE;
          end
        end
        ENCODE: begin
          state <= WRITE;
          wait_count <= '0;
        end
        WRITE: begin
          if (granted) begin
            state <= DRAIN;
          end else begin
            wait_count <= wait_count + 1'b1;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Commands translated before the write
  atu_slice_drain #(
    .COUNTERS(CHANNELS),
    .WIDTH(COUNT_W),
    .DEPTH(STAGES)
  ) u_drain (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(write_made),
    .stop(drained),
    .count_next(inflight_next),
    .done(cmd_done),
    .active(drain_active),
    .drained(drained)
  );

  assign busy = (state != IDLE) | tbl_done | drain_active;

endmodule
