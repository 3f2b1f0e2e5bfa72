// AXI4-Lite slave on axi_clk. Each write holds an entry from its address to
// its response, and its address and data wait in one of four slots until they
// are dispatched in order, register writes at once and table accesses and
// MIG_CONTROL one at a time over a toggle handshake to the clk side, which
// answers each entry on a toggle of its own. B responses leave in the order
// of the write addresses, and one read at a time shares the operation channel.
module atu_axil_slave
  import atu_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int TAG_W = $clog2(ENTRIES)
) (
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic scan_en,

  // AXI4-Lite
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [17:2] s_axil_awaddr,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  output logic [1:0] s_axil_bresp,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  input  logic [17:2] s_axil_araddr,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,

  // clk domain in reset, a clk register
  input  logic clk_in_reset,

  // Register page
  output logic register_write,
  output logic [5:0] register_write_offset,
  output logic [27:0] register_write_data,
  output logic [5:0] register_read_offset,
  input  logic [31:0] register_read_data,
  output logic inject_clear,
  output logic [SLICES-1:0] table_error_set,

  // Operation channel to the clk side, tagged with the write entry
  output logic op_toggle,
  output logic [2:0] op_code,
  output logic op_control,
  output logic [1:0] op_slice,
  output logic [11:0] op_index,
  output logic [31:0] op_data,
  output logic [TAG_W-1:0] op_tag,
  input  logic op_taken,

  // Results from the clk side, the top bit for the read
  input  logic [ENTRIES:0] result_toggle,
  input  logic [ENTRIES:0] result_error,
  input  logic [ENTRIES-1:0] result_table_error,
  input  logic [31:0] result_read_data
);

  localparam int READ_RESULT = ENTRIES;

  // Address and data slots, indexed by the low bits of the entry. ENTRIES is
  // a power of two and a multiple of SLOTS.
  localparam int SLOTS = 4;
  localparam int SLOT_W = $clog2(SLOTS);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  localparam logic [5:0] OFFSET_WORD_WRITE = 6'h06;
  localparam logic [5:0] OFFSET_TABLE_ERROR = 6'h10;
  localparam logic [5:0] OFFSET_MIG_CONTROL = 6'h18;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_DECODE,
    READ_PRESENT,
    READ_WAIT,
    READ_RESPOND
  } read_state_t;

  // Address bits 17:2 taken apart
  typedef struct packed {
    logic table_entry;
    logic directory;
    logic register_page;
    logic [1:0] slice;
    logic [11:0] index;
    logic [5:0] offset;
  } decoded_address_t;

  function automatic decoded_address_t decode_address(input logic [15:0] word_address);
    decoded_address_t decoded;
    decoded.table_entry = word_address[15:14] == 2'b00;
    decoded.directory = word_address[15:10] == 6'b010000;
    decoded.register_page = word_address[15:6] == 10'b1000000000;
    decoded.slice = decoded.table_entry ? word_address[13:12] : word_address[9:8];
    decoded.index = decoded.table_entry ? word_address[11:0] : {4'd0, word_address[7:0]};
    decoded.offset = word_address[5:0];
    return decoded;
  endfunction

  // Table entries, directory words, WORD_WRITE and MIG_CONTROL
  function automatic logic needs_clk(input logic [15:0] word_address);
    logic table_space;
    logic control_register;
    table_space = (word_address[15:14] == 2'b00) | (word_address[15:10] == 6'b010000);
    control_register = (word_address[5:0] == OFFSET_WORD_WRITE) | (word_address[5:0] == OFFSET_MIG_CONTROL);
    return table_space | ((word_address[15:6] == 10'b1000000000) & control_register);
  endfunction

  // Write entries and slots
  logic [SLOTS-1:0][15:0] slot_address;
  logic [SLOTS-1:0][31:0] slot_data;
  logic [ENTRIES-1:0][1:0] entry_slice;
  logic [ENTRIES-1:0][1:0] entry_response;
  logic [ENTRIES-1:0] entry_has_address;
  logic [ENTRIES-1:0] entry_has_data;
  logic [ENTRIES-1:0] entry_dispatched;
  logic [ENTRIES-1:0] entry_in_flight;
  logic [ENTRIES-1:0] entry_done;
  logic [TAG_W-1:0] aw_pointer;
  logic [TAG_W-1:0] w_pointer;
  logic [TAG_W-1:0] dispatch_pointer;
  logic [TAG_W-1:0] b_pointer;
  logic awready;
  logic wready;
  logic bvalid;
  logic [1:0] bresp;

  // Read
  read_state_t read_state;
  logic [15:0] read_address;
  logic read_in_flight;
  logic arready;
  logic rvalid;
  logic [31:0] rdata;
  logic [1:0] rresp;

  // Channel
  logic op_presented;
  logic op_presented_read;
  logic [ENTRIES:0] result_seen;

  // Next state
  logic [ENTRIES-1:0][1:0] entry_slice_next;
  logic [ENTRIES-1:0][1:0] entry_response_next;
  logic [ENTRIES-1:0] entry_has_address_next;
  logic [ENTRIES-1:0] entry_has_data_next;
  logic [ENTRIES-1:0] entry_dispatched_next;
  logic [ENTRIES-1:0] entry_in_flight_next;
  logic [ENTRIES-1:0] entry_done_next;
  logic [TAG_W-1:0] aw_pointer_next;
  logic [TAG_W-1:0] w_pointer_next;
  logic [TAG_W-1:0] dispatch_pointer_next;
  logic [TAG_W-1:0] b_pointer_next;
  logic [TAG_W-1:0] addresses_waiting;
  logic [TAG_W-1:0] data_waiting;
  read_state_t read_state_next;
  logic read_in_flight_next;
  logic [31:0] rdata_next;
  logic [1:0] rresp_next;
  logic rdata_load;
  logic op_presented_next;
  logic op_presented_read_next;
  logic op_toggle_next;
  logic [2:0] op_code_next;
  logic op_control_next;
  logic [1:0] op_slice_next;
  logic [11:0] op_index_next;
  logic [31:0] op_data_next;
  logic [TAG_W-1:0] op_tag_next;

  // Events of this cycle
  logic aw_handshake;
  logic w_handshake;
  logic b_handshake;
  logic ar_handshake;
  logic r_handshake;
  logic [ENTRIES-1:0] aw_load;
  logic [ENTRIES-1:0] w_load;
  logic [SLOTS-1:0] address_slot_load;
  logic [SLOTS-1:0] data_slot_load;
  logic op_take;
  logic channel_free;
  logic [ENTRIES:0] result_change;
  logic [ENTRIES-1:0] entry_taking;
  logic [ENTRIES-1:0] entry_result;
  logic [ENTRIES-1:0] entry_lost;
  logic read_taking;
  logic read_result;
  logic read_lost;
  decoded_address_t head;
  decoded_address_t read_decoded;
  logic [15:0] head_address;
  logic [31:0] head_data;
  logic head_ready;
  logic head_word_write;
  logic head_control;
  logic head_table_error;
  logic head_needs_channel;
  logic aw_waiting_register;
  logic ar_waiting_register;
  logic head_decode_error;
  logic read_present;
  logic write_present;
  logic register_dispatch;
  logic decode_error_dispatch;
  logic entry_event;
  logic entry_clk;
  logic result_clk;
  logic payload_clk;
  logic rdata_clk;
  logic read_address_clk;
  logic [SLOTS-1:0] address_clk;
  logic [SLOTS-1:0] data_clk;

  assign aw_handshake = s_axil_awvalid & awready;
  assign w_handshake = s_axil_wvalid & wready;
  assign b_handshake = bvalid & s_axil_bready;
  assign ar_handshake = s_axil_arvalid & arready;
  assign r_handshake = rvalid & s_axil_rready;

  assign aw_load = aw_handshake ? ENTRIES'(1) << aw_pointer : '0;
  assign w_load = w_handshake ? ENTRIES'(1) << w_pointer : '0;
  assign address_slot_load = aw_handshake ? SLOTS'(1) << aw_pointer[SLOT_W-1:0] : '0;
  assign data_slot_load = w_handshake ? SLOTS'(1) << w_pointer[SLOT_W-1:0] : '0;

  // Channel handshake. The clk side takes an operation by copying op_toggle
  // into op_taken, so the two agree again once it is taken.
  assign op_take = op_presented & (op_toggle == op_taken);
  assign channel_free = ~op_presented | op_take;
  assign result_change = result_toggle ^ result_seen;

  // Head of the dispatch order
  assign head_address = slot_address[dispatch_pointer[SLOT_W-1:0]];
  assign head_data = slot_data[dispatch_pointer[SLOT_W-1:0]];
  assign head = decode_address(head_address);
  assign head_ready = entry_has_address[dispatch_pointer] & entry_has_data[dispatch_pointer] & ~entry_dispatched[dispatch_pointer];
  assign head_word_write = head.register_page & (head.offset == OFFSET_WORD_WRITE);
  assign head_control = head.register_page & (head.offset == OFFSET_MIG_CONTROL);
  assign head_table_error = head.register_page & (head.offset == OFFSET_TABLE_ERROR);
  assign head_needs_channel = needs_clk(head_address);
  assign head_decode_error = ~(head.table_entry | head.directory | head.register_page);

  assign read_decoded = decode_address(read_address);

  // While the clk domain is in reset, an address is taken only after it has
  // been seen waiting and found to need no clk access. The master must hold
  // it, so the next edge takes it. Table accesses and MIG_CONTROL then wait
  // at the master until the reset ends.
  assign aw_waiting_register = s_axil_awvalid & ~aw_handshake & ~needs_clk(s_axil_awaddr);
  assign ar_waiting_register = s_axil_arvalid & ~ar_handshake & ~needs_clk(s_axil_araddr);

  // The read has the channel first. Register writes wait until the operation
  // ahead of them is taken, because the clk side reads the WORD_*, ECC_INJECT
  // and MIG_* operands when it takes it. A TABLE_ERROR write also waits for
  // every result, so that it clears what earlier writes set.
  assign read_present = (read_state == READ_PRESENT) & channel_free;
  assign write_present = head_ready & head_needs_channel & channel_free & ~read_present;
  assign register_dispatch = head_ready & head.register_page & ~head_word_write & ~head_control & channel_free & ~(head_table_error & (op_presented | (|entry_in_flight)));
  assign decode_error_dispatch = head_ready & head_decode_error;

  assign register_write = register_dispatch;
  assign register_write_offset = head.offset;
  assign register_write_data = head_data[27:0];
  assign register_read_offset = read_decoded.offset;

  assign inject_clear = op_take & ~op_presented_read & ~op_control & ((op_code == TBL_WR_ENTRY) | (op_code == TBL_WR_WORD));

  always_comb begin
    entry_slice_next = entry_slice;
    entry_response_next = entry_response;
    entry_has_address_next = entry_has_address | aw_load;
    entry_has_data_next = entry_has_data | w_load;
    entry_dispatched_next = entry_dispatched;
    entry_done_next = entry_done;
    aw_pointer_next = aw_pointer + TAG_W'(aw_handshake);
    w_pointer_next = w_pointer + TAG_W'(w_handshake);
    dispatch_pointer_next = dispatch_pointer;
    b_pointer_next = b_pointer;
    table_error_set = '0;

    // Results and losses of the entries
    for (int i = 0; i < ENTRIES; i++) begin
      entry_taking[i] = op_take & ~op_presented_read & (op_tag == TAG_W'(i));
      entry_result[i] = (entry_in_flight[i] | entry_taking[i]) & result_change[i];
      entry_lost[i] = (entry_in_flight[i] | entry_taking[i]) & ~result_change[i] & clk_in_reset;
      entry_in_flight_next[i] = (entry_in_flight[i] | entry_taking[i]) & ~entry_result[i] & ~entry_lost[i];
      if (entry_result[i]) begin
        entry_done_next[i] = 1'b1;
        entry_response_next[i] = result_error[i] ? RESP_SLVERR : RESP_OKAY;
        if (result_table_error[i]) begin
          table_error_set[entry_slice[i]] = 1'b1;
        end
      end
      if (entry_lost[i]) begin
        entry_done_next[i] = 1'b1;
        entry_response_next[i] = RESP_SLVERR;
      end
    end

    // Dispatch
    op_presented_next = op_presented & ~op_take;
    op_presented_read_next = op_presented_read;
    op_toggle_next = op_toggle;
    op_code_next = op_code;
    op_control_next = op_control;
    op_slice_next = op_slice;
    op_index_next = op_index;
    op_data_next = op_data;
    op_tag_next = op_tag;
    if (read_present) begin
      op_presented_next = 1'b1;
      op_presented_read_next = 1'b1;
      op_toggle_next = ~op_toggle;
      op_code_next = read_decoded.table_entry ? TBL_RD_ENTRY : TBL_RD_DIR;
      op_control_next = 1'b0;
      op_slice_next = read_decoded.slice;
      op_index_next = read_decoded.index;
      op_data_next = '0;
    end
    if (write_present) begin
      op_presented_next = 1'b1;
      op_presented_read_next = 1'b0;
      op_toggle_next = ~op_toggle;
      op_control_next = head_control;
      op_tag_next = dispatch_pointer;
      if (head_word_write) begin
        op_code_next = TBL_WR_WORD;
        op_slice_next = head_data[12:11];
        op_index_next = {1'b0, head_data[10:0]};
        op_data_next = '0;
      end else if (head.table_entry) begin
        op_code_next = TBL_WR_ENTRY;
        op_slice_next = head.slice;
        op_index_next = head.index;
        op_data_next = {4'd0, head_data[27:0]};
      end else begin
        op_code_next = TBL_WR_DIR;
        op_slice_next = head.slice;
        op_index_next = head.index;
        op_data_next = head_data;
      end
      entry_slice_next[dispatch_pointer] = op_slice_next;
      entry_dispatched_next[dispatch_pointer] = 1'b1;
      dispatch_pointer_next = dispatch_pointer + 1'b1;
    end
    if (register_dispatch) begin
      entry_done_next[dispatch_pointer] = 1'b1;
      entry_response_next[dispatch_pointer] = RESP_OKAY;
      entry_dispatched_next[dispatch_pointer] = 1'b1;
      dispatch_pointer_next = dispatch_pointer + 1'b1;
    end
    if (decode_error_dispatch) begin
      entry_done_next[dispatch_pointer] = 1'b1;
      entry_response_next[dispatch_pointer] = RESP_DECERR;
      entry_dispatched_next[dispatch_pointer] = 1'b1;
      dispatch_pointer_next = dispatch_pointer + 1'b1;
    end

    // Response of the oldest entry frees it
    if (b_handshake) begin
      entry_has_address_next[b_pointer] = 1'b0;
      entry_has_data_next[b_pointer] = 1'b0;
      entry_dispatched_next[b_pointer] = 1'b0;
      entry_done_next[b_pointer] = 1'b0;
      b_pointer_next = b_pointer + 1'b1;
    end
  end

  // Read sequence
  assign read_taking = op_take & op_presented_read;
  assign read_result = (read_in_flight | read_taking) & result_change[READ_RESULT];
  assign read_lost = (read_in_flight | read_taking) & ~result_change[READ_RESULT] & clk_in_reset;

  always_comb begin
    read_state_next = read_state;
    read_in_flight_next = (read_in_flight | read_taking) & ~read_result & ~read_lost;
    rdata_next = rdata;
    rresp_next = rresp;
    rdata_load = 1'b0;
    case (read_state)
      READ_IDLE: begin
        if (ar_handshake) begin
          read_state_next = READ_DECODE;
        end
      end
      READ_DECODE: begin
        if (read_decoded.table_entry | read_decoded.directory) begin
          read_state_next = READ_PRESENT;
        end else begin
          rdata_load = 1'b1;
          rdata_next = read_decoded.register_page ? register_read_data : '0;
          rresp_next = read_decoded.register_page ? RESP_OKAY : RESP_DECERR;
          read_state_next = READ_RESPOND;
        end
      end
      READ_PRESENT: begin
        if (read_present) begin
          read_state_next = READ_WAIT;
        end
      end
      READ_WAIT: begin
        if (read_result) begin
          rdata_load = 1'b1;
          rdata_next = result_read_data;
          rresp_next = result_error[READ_RESULT] ? RESP_SLVERR : RESP_OKAY;
          read_state_next = READ_RESPOND;
        end else if (read_lost) begin
          rdata_load = 1'b1;
          rdata_next = '0;
          rresp_next = RESP_SLVERR;
          read_state_next = READ_RESPOND;
        end
      end
      READ_RESPOND: begin
        if (r_handshake) begin
          read_state_next = READ_IDLE;
        end
      end
      default: begin
        read_state_next = READ_IDLE;
      end
    endcase
  end

  // Addresses and data that hold a slot. Dispatch only moves the pointer on,
  // so the count taken against the registered pointer never falls short.
  assign addresses_waiting = aw_pointer_next - dispatch_pointer;
  assign data_waiting = w_pointer_next - dispatch_pointer;

  // Entry state and pointers, which change only on these events
  assign entry_event = aw_handshake
                     | w_handshake
                     | b_handshake
                     | op_take
                     | (|result_change)
                     | clk_in_reset
                     | write_present
                     | register_dispatch
                     | decode_error_dispatch;

  atu_clock_gate u_entry_gate (
    .clk(axi_clk),
    .enable(entry_event | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (!axi_rst_n) begin
      entry_response <= '0;
      entry_has_address <= '0;
      entry_has_data <= '0;
      entry_dispatched <= '0;
      entry_in_flight <= '0;
      entry_done <= '0;
      aw_pointer <= '0;
      w_pointer <= '0;
      dispatch_pointer <= '0;
      b_pointer <= '0;
    end else begin
      entry_response <= entry_response_next;
      entry_has_address <= entry_has_address_next;
      entry_has_data <= entry_has_data_next;
      entry_dispatched <= entry_dispatched_next;
      entry_in_flight <= entry_in_flight_next;
      entry_done <= entry_done_next;
      aw_pointer <= aw_pointer_next;
      w_pointer <= w_pointer_next;
      dispatch_pointer <= dispatch_pointer_next;
      b_pointer <= b_pointer_next;
    end
  end

  // Handshake state
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
      read_state <= READ_IDLE;
      read_in_flight <= 1'b0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
      op_presented <= 1'b0;
      op_presented_read <= 1'b0;
      op_toggle <= 1'b0;
    end else begin
      awready <= ~entry_has_address_next[aw_pointer_next] & ((addresses_waiting + TAG_W'(op_presented_next & ~op_presented_read_next)) < TAG_W'(SLOTS)) & (~clk_in_reset | aw_waiting_register);
      wready <= ~entry_has_data_next[w_pointer_next] & (data_waiting < TAG_W'(SLOTS));
      bvalid <= entry_done_next[b_pointer_next];
      bresp <= entry_response_next[b_pointer_next];
      read_state <= read_state_next;
      read_in_flight <= read_in_flight_next;
      arready <= (read_state_next == READ_IDLE) & (~clk_in_reset | ar_waiting_register);
      rvalid <= read_state_next == READ_RESPOND;
      rresp <= rresp_next;
      op_presented <= op_presented_next;
      op_presented_read <= op_presented_read_next;
      op_toggle <= op_toggle_next;
    end
  end

  // The results are copied on every change, and a change counts only for an
  // entry in flight. The clk side clears its toggles only while both domains
  // are in reset, which then passes as no change.
  atu_clock_gate u_result_gate (
    .clk(axi_clk),
    .enable((|result_change) | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_seen <= result_toggle;
  end

  // Slot payload
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    atu_clock_gate u_address_gate (
      .clk(axi_clk),
      .enable(address_slot_load[i] | ~axi_rst_n),
      .test_enable(scan_en),
      .gated_clk(address_clk[i])
    );

    logic [15:0] address;
    logic [31:0] data;

    always_ff @(posedge address_clk[i]) begin
      address <= s_axil_awaddr;
    end

    assign slot_address[i] = address;

    atu_clock_gate u_data_gate (
      .clk(axi_clk),
      .enable(data_slot_load[i] | ~axi_rst_n),
      .test_enable(scan_en),
      .gated_clk(data_clk[i])
    );

    always_ff @(posedge data_clk[i]) begin
      data <= s_axil_wdata;
    end

    assign slot_data[i] = data;
  end

  // Read address
  atu_clock_gate u_read_address_gate (
    .clk(axi_clk),
    .enable(ar_handshake | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(read_address_clk)
  );

  always_ff @(posedge read_address_clk) begin
    read_address <= s_axil_araddr;
  end

  // Operation payload, held while the clk side may take it
  atu_clock_gate u_payload_gate (
    .clk(axi_clk),
    .enable(read_present | write_present | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    entry_slice <= entry_slice_next;
    op_code <= op_code_next;
    op_control <= op_control_next;
    op_slice <= op_slice_next;
    op_index <= op_index_next;
    op_data <= op_data_next;
    op_tag <= op_tag_next;
  end

  // Read data
  atu_clock_gate u_rdata_gate (
    .clk(axi_clk),
    .enable(rdata_load | ~axi_rst_n),
    .test_enable(scan_en),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!axi_rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= rdata_next;
    end
  end

  // No ready or valid is high in a cycle of axi_rst_n, the first included.
  // This leaves a path from the axi_rst_n pin to these outputs, which the
  // constraints of the top must budget.
  assign s_axil_awready = awready & axi_rst_n;
  assign s_axil_wready = wready & axi_rst_n;
  assign s_axil_bvalid = bvalid & axi_rst_n;
  assign s_axil_bresp = bresp;
  assign s_axil_arready = arready & axi_rst_n;
  assign s_axil_rvalid = rvalid & axi_rst_n;
  assign s_axil_rdata = rdata;
  assign s_axil_rresp = rresp;

endmodule
