// Translation slice: the feedthrough stations of the fabric port above it,
// and the translation pipeline of the segments that it owns. Every request
// takes S0 to S5 in the same number of cycles, hit or miss: S1 looks up the
// cache and reads the segment directory on a miss, S2 and S3 read the block
// table bank, S4 corrects and checks the entry and S5 writes the command or
// fault into the output queue. Table operations take the memory cycles that
// lookups leave free, and a branch gate stops the pipeline clock when idle.
module atu_slice
  import atu_pkg::*;
#(
  parameter int CACHE_ENTRIES = 64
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
  output logic tbl_accept,

  // Migration broadcast and status
  input  logic [BROADCAST_W-1:0] bc_data,
  output logic mig_clear,

  // Error events
  output logic ecc_corrected,
  output logic ecc_double
);

  localparam int STAGES = 5;

  // Commands of one channel between S5 and media acceptance: the output
  // queue, the crossbar stations and the acceptance pulses still on their way
  localparam int COUNT_W = 6;

  // A credit taken when S0 passes a request at edge A comes back when the
  // command leaves the head at A+6 and is used again at A+7, so the credit
  // loop is 7 cycles. The queue holds one entry more.
  localparam int QUEUE_DEPTH = 8;

  typedef struct packed {
    logic [1:0] ingress;
    logic [23:0] opcode;
    logic [15:0] tag;
    logic [11:0] source;
    logic [7:0] segment;
    logic [29:0] offset;
    logic steered;
    logic to_new;
  } request_t;

  typedef struct packed {
    logic writable;
    logic [11:0] owner;
    logic [13:0] media_block;
  } fields_t;

  // A fault keeps its code in the low media address bits
  typedef struct packed {
    logic fault;
    logic [23:0] opcode;
    logic [15:0] tag;
    logic [11:0] source;
    logic [34:0] media_address;
    logic [1:0] ingress;
    logic migrated;
    logic corrected;
  } queue_entry_t;

  logic rst_q;
  logic [BROADCAST_W-1:0] bc_q;
  broadcast_t bc;
  logic bc_clk;
  logic branch_enable;
  logic branch_clk;
  logic invalidate_now;

  logic ft_req_out_take;

  logic s0_valid;
  logic s0_admit;
  logic [HDR_W+1:0] s0_data;
  request_header_t s0_header;
  request_t s0_request;
  logic s0_window_fault;
  logic s0_steered;
  logic s0_to_new;
  logic s0_hold;

  logic s1_valid;
  logic s1_clk;
  request_t s1_request;
  logic s1_window_fault;
  logic [16:0] s1_tag;
  logic s1_hit;
  fields_t s1_hit_fields;
  logic s1_lookup;
  logic s1_older_miss;

  logic s2_valid;
  logic s2_clk;
  request_t s2_request;
  logic s2_window_fault;
  fields_t s2_cached;
  logic s2_directory_read;
  logic s2_fill_ok;
  logic [16:0] s2_tag;
  directory_word_t s2_directory;
  logic [8:0] s2_block;
  logic s2_directory_fault;
  logic [11:0] s2_entry;
  logic s2_bank_read;
  logic [7:0] s2_bank_lookup;

  logic s3_valid;
  logic s3_clk;
  request_t s3_request;
  logic s3_window_fault;
  logic s3_directory_fault;
  fields_t s3_cached;
  logic s3_bank_read;
  logic [2:0] s3_bank;
  logic s3_odd;
  logic s3_directory_writable;
  logic s3_fill_ok;
  logic [16:0] s3_tag;
  logic [63:0] s3_word;
  logic [7:0] s3_check;

  logic s4_valid;
  logic s4_clk;
  logic s4_data_clk;
  request_t s4_request;
  logic s4_window_fault;
  logic s4_directory_fault;
  fields_t s4_cached;
  logic s4_bank_read;
  logic s4_odd;
  logic s4_directory_writable;
  logic s4_fill_ok;
  logic [16:0] s4_tag;
  logic [55:0] s4_data;
  logic [7:0] s4_syndrome;
  logic [55:0] s4_corrected;
  logic s4_single;
  logic s4_double;
  table_entry_t s4_entry;
  fields_t s4_fields;
  logic [3:0] s4_code_next;

  logic s5_valid;
  logic s5_clk;
  request_t s5_request;
  logic [2:0] s5_code;
  fields_t s5_fields;
  logic s5_corrected;
  logic s5_fill_ok;
  logic [16:0] s5_tag;
  logic s5_fault;
  logic [13:0] s5_media_block;
  queue_entry_t s5_entry;
  logic s5_fill;

  queue_entry_t head;
  logic head_command;
  logic head_fault;
  logic queue_pop;
  logic queue_busy;
  command_t command;
  fault_t fault;
  logic [3:0] credits;

  logic [CHANNELS-1:0] command_sent;
  logic [CHANNELS-1:0] write_sent;
  logic [CHANNELS-1:0] write_done;
  logic [CHANNELS-1:0][COUNT_W-1:0] inflight;
  logic [CHANNELS-1:0][COUNT_W-1:0] inflight_next;
  logic [CHANNELS-1:0][COUNT_W-1:0] writes;
  logic [CHANNELS-1:0][COUNT_W-1:0] writes_next;
  logic counter_clk;
  logic inflight_busy;

  logic fence_seen;
  logic fence_start;
  logic [1:0] old_channel;
  logic fence_active;
  logic fence_drained;
  logic mig_busy;

  logic table_directory_access;
  logic table_directory_write;
  logic [7:0] table_directory_address;
  logic [31:0] table_directory_write_data;
  logic [7:0] table_bank_access;
  logic table_bank_write;
  logic [7:0] table_bank_row;
  logic [63:0] table_bank_write_data;
  logic slot_hold;
  logic table_write_made;
  logic table_busy;
  logic [31:0] directory_read_data;
  logic [7:0][63:0] bank_read_data;

  // Boundary reset and scan
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  assign scan_out = '0;

  // Broadcast register, loaded when the broadcast changes
  atu_clock_gate u_bc_gate (
    .clk(clk),
    .enable((bc_data != bc_q) | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(bc_clk)
  );

  always_ff @(posedge bc_clk) begin
    bc_q <= bc_data;
  end

  assign bc = bc_q;

  // Feedthrough stations, outside the branch gate. They take the slice's
  // reset input unregistered, so the fabric ports close at the third edge of
  // a reset as the top's other ports do.
  assign ft_req_out_take = ft_req_out_ready[ft_req_out_hdr[FA_SLICE_LSB +: 2]];

  atu_skid #(
    .WIDTH(HDR_W)
  ) u_ft_req (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(ft_req_in_valid),
    .in_ready(ft_req_in_ready),
    .in_data(ft_req_in_hdr),
    .out_valid(ft_req_out_valid),
    .out_ready(ft_req_out_take),
    .out_data(ft_req_out_hdr)
  );

  atu_skid #(
    .WIDTH(FAULT_W)
  ) u_ft_rsp (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(ft_rsp_in_valid),
    .in_ready(ft_rsp_in_ready),
    .in_data(ft_rsp_in_data),
    .out_valid(ft_rsp_out_valid),
    .out_ready(ft_rsp_out_ready),
    .out_data(ft_rsp_out_data)
  );

  // Branch gate of the pipeline. It stays open while commands wait for media
  // acceptance, so that no acceptance pulse is missed by the counters.
  assign branch_enable = ~rst_q
                       | s0_valid
                       | s1_valid
                       | s2_valid
                       | s3_valid
                       | s4_valid
                       | s5_valid
                       | queue_busy
                       | tbl_valid
                       | table_busy
                       | inflight_busy
                       | mig_busy
                       | bc.invalidate
                       | (bc.fence ^ fence_seen);

  atu_clock_gate u_branch_gate (
    .clk(clk),
    .enable(branch_enable),
    .test_enable(scan_en),
    .gated_clk(branch_clk)
  );

  assign invalidate_now = table_write_made | bc.invalidate;

  // S0: input station, window check and steering
  atu_skid #(
    .WIDTH(HDR_W + 2)
  ) u_s0 (
    .clk(clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .in_valid(req_valid),
    .in_ready(req_ready),
    .in_data(req_data),
    .out_valid(s0_valid),
    .out_ready(s0_admit),
    .out_data(s0_data)
  );

  assign s0_header = s0_data[HDR_W-1:0];

  atu_slice_steer u_steer (
    .header(s0_header),
    .broadcast(bc),
    .window_fault(s0_window_fault),
    .steered(s0_steered),
    .to_new(s0_to_new),
    .hold(s0_hold)
  );

  assign s0_admit = s0_valid & ~s0_hold & ~slot_hold & (credits != 4'd0);

  always_comb begin
    s0_request.ingress = s0_data[HDR_W +: 2];
    s0_request.opcode = s0_header.opcode;
    s0_request.tag = s0_header.tag;
    s0_request.source = s0_header.source;
    s0_request.segment = s0_header.address[39:32];
    s0_request.offset = s0_header.address[29:0];
    s0_request.steered = s0_steered;
    s0_request.to_new = s0_to_new;
  end

  // Stage valids
  always_ff @(posedge branch_clk) begin
    if (!rst_q) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= s0_admit;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

  // S1: cache lookup, directory read on a miss
  atu_clock_gate u_s1_gate (
    .clk(branch_clk),
    .enable(s0_admit | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_request <= s0_request;
    s1_window_fault <= s0_window_fault;
  end

  assign s1_tag = {s1_request.segment, s1_request.offset[29:21]};

  atu_slice_cache #(
    .ENTRIES(CACHE_ENTRIES)
  ) u_cache (
    .clk(branch_clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .lookup_tag(s1_tag),
    .hit(s1_hit),
    .hit_fields(s1_hit_fields),
    .fill(s5_fill),
    .fill_tag(s5_tag),
    .fill_fields(s5_fields),
    .invalidate(invalidate_now)
  );

  assign s1_lookup = s1_valid & ~s1_window_fault & ~s1_hit;

  // A miss behind an older miss of the same tag does not fill, so no tag is
  // ever held twice
  assign s1_older_miss = (s2_valid & s2_fill_ok & (s2_tag == s1_tag))
                       | (s3_valid & s3_fill_ok & (s3_tag == s1_tag))
                       | (s4_valid & s4_fill_ok & (s4_tag == s1_tag))
                       | (s5_valid & s5_fill_ok & (s5_tag == s1_tag));

  // S2: directory check and bank address
  atu_clock_gate u_s2_gate (
    .clk(branch_clk),
    .enable(s1_valid | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_request <= s1_request;
    s2_window_fault <= s1_window_fault;
    s2_cached <= s1_hit_fields;
    s2_directory_read <= s1_lookup;
    s2_fill_ok <= s1_lookup & ~s1_older_miss & ~invalidate_now;
  end

  assign s2_tag = {s2_request.segment, s2_request.offset[29:21]};
  assign s2_directory = directory_read_data;
  assign s2_block = s2_request.offset[29:21];
  assign s2_directory_fault = s2_directory_read & (~s2_directory.valid | ({1'b0, s2_block} >= s2_directory.count));
  assign s2_entry = s2_directory.base + {3'd0, s2_block};
  assign s2_bank_read = s2_valid & s2_directory_read & ~s2_directory_fault;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      s2_bank_lookup[b] = s2_bank_read & (s2_entry[3:1] == 3'(b));
    end
  end

  // S3: bank read and syndrome
  atu_clock_gate u_s3_gate (
    .clk(branch_clk),
    .enable(s2_valid | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_request <= s2_request;
    s3_window_fault <= s2_window_fault;
    s3_directory_fault <= s2_directory_fault;
    s3_cached <= s2_cached;
    s3_bank_read <= s2_bank_read;
    s3_bank <= s2_entry[3:1];
    s3_odd <= s2_entry[0];
    s3_directory_writable <= s2_directory.writable;
    s3_fill_ok <= s2_fill_ok & ~s2_directory_fault & ~invalidate_now;
  end

  assign s3_tag = {s3_request.segment, s3_request.offset[29:21]};

  // The bank's read data is valid only in the cycle after its read. The
  // syndrome is taken here, where the bank leaves time, to shorten S4.
  assign s3_word = bank_read_data[s3_bank];

  atu_ecc_encode u_syndrome (
    .data(s3_word[55:0]),
    .check(s3_check)
  );

  // S4: correction and checks
  atu_clock_gate u_s4_gate (
    .clk(branch_clk),
    .enable(s3_valid | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_request <= s3_request;
    s4_window_fault <= s3_window_fault;
    s4_directory_fault <= s3_directory_fault;
    s4_cached <= s3_cached;
    s4_bank_read <= s3_bank_read;
    s4_odd <= s3_odd;
    s4_directory_writable <= s3_directory_writable;
    s4_fill_ok <= s3_fill_ok & ~invalidate_now;
  end

  atu_clock_gate u_s4_data_gate (
    .clk(branch_clk),
    .enable((s3_valid & s3_bank_read) | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(s4_data_clk)
  );

  always_ff @(posedge s4_data_clk) begin
    s4_data <= s3_word[55:0];
    s4_syndrome <= s3_check ^ s3_word[63:56];
  end

  assign s4_tag = {s4_request.segment, s4_request.offset[29:21]};

  atu_ecc_decode u_decode (
    .stored(s4_data),
    .syndrome(s4_syndrome),
    .data(s4_corrected),
    .single(s4_single),
    .double(s4_double)
  );

  assign s4_entry = s4_odd ? s4_corrected[55:28] : s4_corrected[27:0];

  always_comb begin
    if (s4_bank_read) begin
      s4_fields.writable = s4_directory_writable & s4_entry.writable;
      s4_fields.owner = s4_entry.owner;
      s4_fields.media_block = s4_entry.media_block;
    end else begin
      s4_fields = s4_cached;
    end
  end

  always_comb begin
    if (s4_window_fault) begin
      s4_code_next = FAULT_OUT_OF_WINDOW;
    end else if (s4_directory_fault) begin
      s4_code_next = FAULT_UNMAPPED;
    end else if (s4_bank_read && s4_double) begin
      s4_code_next = FAULT_ECC;
    end else if (s4_bank_read && !s4_entry.valid) begin
      s4_code_next = FAULT_UNMAPPED;
    end else if (s4_fields.owner != 12'hFFF && s4_fields.owner != s4_request.source) begin
      s4_code_next = FAULT_REFUSED;
    end else if (s4_request.opcode[0] && !s4_fields.writable) begin
      s4_code_next = FAULT_REFUSED;
    end else begin
      s4_code_next = FAULT_NONE;
    end
  end

  always_ff @(posedge branch_clk) begin
    if (!rst_q) begin
      ecc_corrected <= 1'b0;
      ecc_double <= 1'b0;
    end else begin
      ecc_corrected <= s4_valid & s4_bank_read & s4_single;
      ecc_double <= s4_valid & s4_bank_read & s4_double;
    end
  end

  // S5: command or fault, cache fill
  atu_clock_gate u_s5_gate (
    .clk(branch_clk),
    .enable(s4_valid | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_request <= s4_request;
    s5_code <= s4_code_next[2:0];
    s5_fields <= s4_fields;
    s5_corrected <= s4_bank_read & s4_single;
    s5_fill_ok <= s4_fill_ok & ~invalidate_now;
  end

  assign s5_tag = {s5_request.segment, s5_request.offset[29:21]};
  assign s5_fault = s5_code != 3'd0;
  assign s5_fill = s5_valid & s5_fill_ok & ~s5_fault;

  always_comb begin
    if (!s5_request.steered) begin
      s5_media_block = s5_fields.media_block;
    end else if (s5_request.to_new) begin
      s5_media_block = bc.new_media_block;
    end else begin
      s5_media_block = bc.old_media_block;
    end
  end

  always_comb begin
    s5_entry.fault = s5_fault;
    s5_entry.opcode = s5_request.opcode;
    s5_entry.tag = s5_request.tag;
    s5_entry.source = s5_request.source;
    s5_entry.media_address = {s5_media_block, s5_request.offset[20:4], s5_fault ? {1'b0, s5_code} : s5_request.offset[3:0]};
    s5_entry.ingress = s5_request.ingress;
    s5_entry.migrated = s5_request.steered & s5_request.to_new;
    s5_entry.corrected = s5_corrected;
  end

  // Q: output queue and slice outputs
  atu_slice_queue #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH($bits(queue_entry_t))
  ) u_queue (
    .clk(branch_clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .push(s5_valid),
    .push_data(s5_entry),
    .head_command(head_command),
    .head_fault(head_fault),
    .head_data(head),
    .pop(queue_pop),
    .busy(queue_busy)
  );

  always_comb begin
    command.opcode = head.opcode;
    command.tag = head.tag;
    command.source = head.source;
    command.media_address = head.media_address;
    command.ingress_port = head.ingress;
    command.migrated = head.migrated;
    command.corrected = head.corrected;
    command.copy = 1'b0;
    command.reserved = 4'd0;
    fault.tag = head.tag;
    fault.source = head.source;
    fault.code = head.media_address[3:0];
  end

  assign cmd_valid = head_command;
  assign cmd_data = command;
  assign flt_valid = head_fault;
  assign flt_data = {head.ingress, fault};

  // The readies come from registers in the crossbars and are used only here
  assign queue_pop = (head_command & cmd_ready[head.media_address[34:33]])
                   | (head_fault & flt_ready[head.ingress]);

  always_ff @(posedge branch_clk) begin
    if (!rst_q) begin
      credits <= 4'(QUEUE_DEPTH);
    end else begin
      credits <= credits - 4'(s0_admit) + 4'(queue_pop);
    end
  end

  // Commands and writes in flight to each channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      command_sent[c] = s5_valid & ~s5_fault & (s5_media_block[13:12] == 2'(c));
      write_sent[c] = command_sent[c] & s5_request.opcode[0];
      write_done[c] = cmd_done[c] & cmd_done_write[c];
      inflight_next[c] = inflight[c] + COUNT_W'(command_sent[c]) - COUNT_W'(cmd_done[c]);
      writes_next[c] = writes[c] + COUNT_W'(write_sent[c]) - COUNT_W'(write_done[c]);
    end
  end

  atu_clock_gate u_counter_gate (
    .clk(branch_clk),
    .enable(s5_valid | (|cmd_done) | ~rst_q),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!rst_q) begin
      inflight <= '0;
      writes <= '0;
    end else begin
      inflight <= inflight_next;
      writes <= writes_next;
    end
  end

  assign inflight_busy = |inflight;

  // Fence status: the writes to the old channel that passed S0 before the
  // fence, counted from the pipeline depth after S0 first applied it
  always_ff @(posedge branch_clk) begin
    if (!rst_q) begin
      fence_seen <= 1'b0;
      mig_clear <= 1'b0;
    end else begin
      fence_seen <= bc.fence;
      mig_clear <= bc.fence & fence_drained;
    end
  end

  assign fence_start = bc.fence & ~fence_seen;
  assign old_channel = bc.old_media_block[13:12];

  atu_slice_drain #(
    .COUNTERS(1),
    .WIDTH(COUNT_W),
    .DEPTH(STAGES)
  ) u_fence_drain (
    .clk(branch_clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .start(fence_start),
    .stop(~bc.fence),
    .count_next(writes_next[old_channel]),
    .done(write_done[old_channel]),
    .active(fence_active),
    .drained(fence_drained)
  );

  assign mig_busy = fence_active & ~(fence_drained & mig_clear);

  // Table port
  atu_slice_table #(
    .COUNT_W(COUNT_W),
    .STAGES(STAGES)
  ) u_table (
    .clk(branch_clk),
    .rst_n(rst_q),
    .scan_en(scan_en),
    .tbl_valid(tbl_valid),
    .tbl_op(tbl_op),
    .tbl_index(tbl_index),
    .tbl_data(tbl_data),
    .tbl_inject(tbl_inject),
    .tbl_done(tbl_done),
    .tbl_error(tbl_error),
    .tbl_rdata(tbl_rdata),
    .tbl_accept(tbl_accept),
    .directory_busy(s1_lookup),
    .directory_access(table_directory_access),
    .directory_write(table_directory_write),
    .directory_address(table_directory_address),
    .directory_write_data(table_directory_write_data),
    .directory_read_data(directory_read_data),
    .bank_busy(s2_bank_lookup),
    .bank_access(table_bank_access),
    .bank_write(table_bank_write),
    .bank_row(table_bank_row),
    .bank_write_data(table_bank_write_data),
    .bank_read_data(bank_read_data),
    .slot_hold(slot_hold),
    .write_made(table_write_made),
    .inflight_next(inflight_next),
    .cmd_done(cmd_done),
    .busy(table_busy)
  );

  // Segment directory
  atu_sram_256x32 u_directory (
    .clk(clk),
    .enable(s1_lookup | table_directory_access),
    .write(table_directory_access & table_directory_write),
    .address(s1_lookup ? s1_request.segment : table_directory_address),
    .write_data(table_directory_write_data),
    .read_data(directory_read_data)
  );

  // Block table banks
  for (genvar b = 0; b < 8; b++) begin : g_bank
    atu_sram_256x64 u_bank (
      .clk(clk),
      .enable(s2_bank_lookup[b] | table_bank_access[b]),
      .write(table_bank_access[b] & table_bank_write),
      .address(s2_bank_lookup[b] ? s2_entry[11:4] : table_bank_row),
      .write_data(table_bank_write_data),
      .read_data(bank_read_data[b])
    );
  end

endmodule
