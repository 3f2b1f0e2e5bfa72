// Table port of the slice. An operation waits in a one-entry register, and
// each of its memory accesses takes a cycle in which no lookup uses that
// memory, or after 8 cycles without one holds S0 for one cycle so that the
// bubble frees the memory. An entry write reads, corrects and merges its word
// before encoding it into a register and writing it back, and holds S0 only
// where its read or write-back would otherwise miss the 16-cycle spacing. Once its accesses
// are made the operation frees the register with tbl_accept and leaves its
// response in a queue, where a write waits on one of two drain trackers until
// the commands translated before it have been accepted at the media.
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
  output logic tbl_accept,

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
    WRITE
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
  logic access_writes;
  logic access_ready;
  logic requesting;
  logic granted;
  logic write_issue;
  logic [3:0] wait_count;
  logic entry_hold;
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
  logic read_made;
  logic refused;
  logic refused_made;
  logic finish;
  logic [31:0] rdata_next;
  logic response_push;
  logic response_room;
  logic response_busy;
  logic [1:0] tracker_start;
  logic [1:0] tracker_busy;
  logic tracker_free;
  logic tracker_select;
  logic [1:0] drain_active;
  logic [1:0] drained;
  logic [1:0] drain_release;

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

  // Slots. An access waits without counting while the response queue is
  // full, and a write also while both drain trackers are busy. The wait count
  // ignores the grant, which comes late from the cache compare, and is
  // cleared before the next access anyway.
  assign directory_write = op == TBL_WR_DIR;
  assign access_writes = (state == WRITE) | ((state == ACCESS) & directory_write);
  assign access_ready = response_room & (tracker_free | ~access_writes);
  assign requesting = ((state == ACCESS) | (state == WRITE)) & access_ready;
  assign directory_access = requesting & op_directory & ~directory_busy;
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
  // An entry write counts its cycles from the read on, since the count is
  // not cleared for the write-back: cycle n after tbl_valid is count n - 1 in
  // ACCESS, count + 2 in MERGE, + 3 in ENCODE and + 4 in WRITE. It holds S0
  // in cycle 7 if the read is still waiting, and in cycle 11 if the
  // write-back is, so that tbl_accept comes by cycle 14 and the next write
  // can follow 16 cycles after this one. The write-back asks in MERGE or
  // ENCODE only when a drain tracker is free; the response queue has room,
  // since the read needed it and nothing has been pushed since.
  assign entry_hold = ((state == ACCESS) & requesting & (wait_count == 4'd6))
                    | ((state == MERGE) & (wait_count >= 4'd9) & tracker_free)
                    | ((state == ENCODE) & (wait_count == 4'd8) & tracker_free)
                    | ((state == WRITE) & requesting & (wait_count[2:0] == 3'd7));
  assign slot_hold = op_merge ? entry_hold : requesting & (wait_count == 4'd8);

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

  // Accesses made
  assign read_made = ((state == CAPTURE) & op_directory) | ((state == MERGE) & ~op_merge);
  assign refused = (state == MERGE) & op_merge & corrected_double;
  assign finish = read_made | refused | write_issue;
  assign rdata_next = op_directory ? directory_read_data : {4'd0, corrected_double ? 28'd0 : entry_old};

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      tbl_accept <= 1'b0;
      write_made <= 1'b0;
      refused_made <= 1'b0;
      tracker_start <= '0;
    end else begin
      tbl_accept <= finish;
      refused_made <= refused;
      // The cache is cleared in the cycle after the write. That still cancels
      // every fill that read the old word, and keeps the cache compare, which
      // decides the slot, off the path to the clear.
      write_made <= write_issue;
      tracker_start[0] <= write_issue & ~tracker_select;
      tracker_start[1] <= write_issue & tracker_select;
      case (state)
        IDLE: begin
          if (tbl_valid) begin
            state <= (tbl_op == TBL_WR_WORD) ? ENCODE : ACCESS;
            wait_count <= '0;
          end
        end
        ACCESS: begin
          if (granted) begin
            state <= directory_write ? IDLE : CAPTURE;
          end
          if (requesting) begin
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
        end
        WRITE: begin
          if (granted) begin
            state <= IDLE;
          end
          if (requesting) begin
            wait_count <= wait_count + 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Drain trackers, each for the commands translated before its own write.
  // A start that is still in its register counts as busy.
  assign tracker_busy = drain_active | tracker_start;
  assign tracker_free = ~&tracker_busy;
  assign tracker_select = tracker_busy[0];

  for (genvar t = 0; t < 2; t++) begin : g_tracker
    atu_slice_drain #(
      .COUNTERS(CHANNELS),
      .WIDTH(COUNT_W),
      .DEPTH(STAGES)
    ) u_drain (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start(tracker_start[t]),
      .stop(drain_release[t]),
      .count_next(inflight_next),
      .done(cmd_done),
      .active(drain_active[t]),
      .drained(drained[t])
    );
  end

  // Responses in operation order. A read leaves its response as it captures
  // the data. Writes and refused writes leave theirs a cycle later from
  // registers, which keeps the slot grant and the decoder's double-error flag
  // off the queue's clock gate enables.
  assign response_push = read_made | refused_made | write_made;

  atu_slice_response #(
    .DEPTH(4)
  ) u_response (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(response_push),
    .push_drain(write_made),
    .push_tracker(tracker_start[1]),
    .push_read(read_made),
    .push_error(refused_made | ((state == MERGE) & corrected_double)),
    .push_rdata(rdata_next),
    .room(response_room),
    .drained(drained),
    .release_tracker(drain_release),
    .tbl_done(tbl_done),
    .tbl_error(tbl_error),
    .tbl_rdata(tbl_rdata),
    .busy(response_busy)
  );

  assign busy = (state != IDLE) | tbl_accept | (|tracker_busy) | response_busy;

endmodule
