`timescale 1ns/1ps

// Transaction-level reference model of the translator, used as the scoreboard
package atu_ref_model;

  import atu_tb_pkg::*;

  // Fault codes
  localparam int CODE_NONE = 0;
  localparam int CODE_OUT_OF_WINDOW = 1;
  localparam int CODE_UNMAPPED = 2;
  localparam int CODE_REFUSED = 3;
  localparam int CODE_ECC = 4;

  // AXI responses
  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;
  localparam logic [3:0] ALLOW_OKAY = 4'b0001;
  localparam logic [3:0] ALLOW_SLVERR = 4'b0100;
  localparam logic [3:0] ALLOW_DECERR = 4'b1000;

  // Register map
  localparam logic [17:0] ADDR_ID = 18'h20000;
  localparam logic [17:0] ADDR_WINDOW = 18'h20004;
  localparam logic [17:0] ADDR_STATUS = 18'h20008;
  localparam logic [17:0] ADDR_WORD_EVEN = 18'h20010;
  localparam logic [17:0] ADDR_WORD_ODD = 18'h20014;
  localparam logic [17:0] ADDR_WORD_WRITE = 18'h20018;
  localparam logic [17:0] ADDR_ECC_INJECT = 18'h2001C;
  localparam logic [17:0] ADDR_ECC_CORRECTED = 18'h20020;
  localparam logic [17:0] ADDR_ECC_UNCORRECTABLE = 18'h20030;
  localparam logic [17:0] ADDR_TABLE_ERROR = 18'h20040;
  localparam logic [17:0] ADDR_MIG_BLOCK = 18'h20050;
  localparam logic [17:0] ADDR_MIG_OLD = 18'h20054;
  localparam logic [17:0] ADDR_MIG_NEW = 18'h20058;
  localparam logic [17:0] ADDR_MIG_ENTRY = 18'h2005C;
  localparam logic [17:0] ADDR_MIG_CONTROL = 18'h20060;
  localparam logic [17:0] ADDR_MIG_STATUS = 18'h20064;
  localparam logic [31:0] ID_VALUE = 32'h41545501;

  localparam int LINES = 32768;

  // Address helpers
  function automatic logic [17:0] entry_address(int slice, int entry);
    return 18'((slice << 14) | (entry << 2));
  endfunction

  function automatic logic [17:0] directory_address(int slice, int index);
    return 18'(32'h10000 | (slice << 10) | (index << 2));
  endfunction

  function automatic logic [51:0] fabric_address(logic [11:0] window, int segment, int slice, int block,
                                                 int line, int byte_offset);
    return {window, 8'(segment), 2'(slice), 9'(block), 15'(line), 6'(byte_offset)};
  endfunction

  function automatic logic [103:0] make_header(logic [23:0] opcode, logic [15:0] tag, logic [11:0] source,
                                               logic [51:0] address);
    return {opcode, tag, source, address};
  endfunction

  function automatic logic [31:0] directory_word(bit valid, bit writable, int base, int count);
    return {valid, writable, 8'd0, 12'(base), 10'(count)};
  endfunction

  function automatic logic [27:0] table_entry(bit valid, bit writable, logic [11:0] owner, logic [13:0] media);
    return {valid, writable, owner, media};
  endfunction

  // Default contents of a media line that nothing has written
  function automatic logic [511:0] line_pattern(logic [28:0] line_address);
    logic [511:0] value;
    logic [31:0] mix;
    for (int j = 0; j < 16; j++) begin
      mix = 32'(line_address) * 32'h9E3779B1 + 32'(j) * 32'h85EBCA77 + 32'h27D4EB2F;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'h2C1B3C6D;
      mix = mix ^ (mix >> 13);
      value[j*32 +: 32] = mix;
    end
    return value;
  endfunction

  // Data that a fabric write leaves in its line
  function automatic logic [511:0] write_pattern(int unsigned id);
    logic [511:0] value;
    for (int j = 0; j < 16; j++) begin
      value[j*32 +: 32] = (32'(id) << 4) ^ 32'(j) ^ 32'hA5000000;
    end
    return value;
  endfunction

  // SEC-DED (64,56) Hsiao code
  localparam int WORD_CLEAN = 0;
  localparam int WORD_CORRECTED = 1;
  localparam int WORD_UNCORRECTABLE = 2;

  function automatic logic [7:0] hsiao_column(int data_bit);
    int n;
    n = 0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        for (int k = j + 1; k < 8; k++) begin
          if (n == data_bit) begin
            return 8'((1 << i) | (1 << j) | (1 << k));
          end
          n++;
        end
      end
    end
    return 8'd0;
  endfunction

  logic [7:0] columns [56];
  bit columns_ready = 1'b0;

  function automatic void prepare_columns();
    for (int i = 0; i < 56; i++) begin
      columns[i] = hsiao_column(i);
    end
    columns_ready = 1'b1;
  endfunction

  function automatic logic [7:0] check_bits(logic [55:0] data);
    logic [7:0] check;
    if (!columns_ready) begin
      prepare_columns();
    end
    check = 8'd0;
    for (int i = 0; i < 56; i++) begin
      if (data[i]) begin
        check = check ^ columns[i];
      end
    end
    return check;
  endfunction

  function automatic logic [63:0] encode(logic [55:0] data);
    return {check_bits(data), data};
  endfunction

  function automatic int decode(logic [63:0] word, output logic [55:0] data);
    logic [7:0] syndrome;
    data = word[55:0];
    syndrome = check_bits(word[55:0]) ^ word[63:56];
    if (syndrome == 8'd0) begin
      return WORD_CLEAN;
    end
    if ($countones(syndrome) == 1) begin
      return WORD_CORRECTED;
    end
    if ($countones(syndrome) == 3) begin
      for (int i = 0; i < 56; i++) begin
        if (columns[i] == syndrome) begin
          data[i] = ~data[i];
          return WORD_CORRECTED;
        end
      end
    end
    return WORD_UNCORRECTABLE;
  endfunction

  function automatic logic [63:0] inject_mask(logic [31:0] inject);
    logic [63:0] mask;
    mask = 64'd0;
    if (inject[6]) begin
      mask[inject[5:0]] = ~mask[inject[5:0]];
    end
    if (inject[14]) begin
      mask[inject[13:8]] = ~mask[inject[13:8]];
    end
    return mask;
  endfunction

  // Table operations, in the order of their write addresses
  localparam int OP_ENTRY = 0;
  localparam int OP_WORD = 1;
  localparam int OP_DIR = 2;
  localparam int OP_MEDIA = 3;

  typedef struct {
    int kind;
    int index;
    logic [55:0] data;
    logic [63:0] inject;
    bit refused;
    bit uncertain;
    longint aw_cycle;
    longint b_cycle;
  } table_op_t;

  typedef struct {
    bit unknown;
    int code;
    logic [13:0] media_block;
    bit corrected;
    int entry;
  } lookup_t;

  // Versioned block tables and directories of the four slices. Version v of a slice has
  // its first v operations applied. Operations stay in the list until no request in
  // flight can still see the state before them.
  class atu_tables;
    logic [31:0] dir_base [4][256];
    bit dir_base_known [4][256];
    logic [63:0] word_base [4][2048];
    bit word_base_known [4][2048];
    logic [31:0] dir_latest [4][256];
    bit dir_latest_known [4][256];
    table_op_t ops [4][$];
    int base_count [4];

    function new();
      for (int s = 0; s < 4; s++) begin
        base_count[s] = 0;
        for (int i = 0; i < 256; i++) begin
          dir_base[s][i] = 32'd0;
          dir_base_known[s][i] = 1'b0;
          dir_latest[s][i] = 32'd0;
          dir_latest_known[s][i] = 1'b0;
        end
        for (int k = 0; k < 2048; k++) begin
          word_base[s][k] = 64'd0;
          word_base_known[s][k] = 1'b0;
        end
      end
    endfunction

    function int issued(int s);
      return base_count[s] + ops[s].size();
    endfunction

    // Operations whose write address was accepted at or before a cycle
    function int issued_by(int s, longint cycle);
      int v;
      v = issued(s);
      while (v > base_count[s] && ops[s][v - base_count[s] - 1].aw_cycle > cycle) begin
        v--;
      end
      return v;
    endfunction

    // Operations answered at or before a cycle
    function int answered_by(int s, longint cycle);
      int v;
      v = base_count[s];
      while (v < issued(s) && ops[s][v - base_count[s]].b_cycle >= 0 && ops[s][v - base_count[s]].b_cycle <= cycle) begin
        v++;
      end
      return v;
    endfunction

    // Operations answered strictly before a cycle
    function int answered_before(int s, longint cycle);
      int v;
      v = base_count[s];
      while (v < issued(s) && ops[s][v - base_count[s]].b_cycle >= 0 && ops[s][v - base_count[s]].b_cycle < cycle) begin
        v++;
      end
      return v;
    endfunction

    function int add(int s, table_op_t op);
      ops[s].push_back(op);
      if (op.kind == OP_DIR && !op.refused) begin
        dir_latest[s][op.index] = op.data[31:0];
        dir_latest_known[s][op.index] = !op.uncertain;
      end
      return issued(s);
    endfunction

    function void apply(ref logic [63:0] word, ref bit known, input table_op_t op);
      logic [55:0] data;
      int status;
      if (op.refused) begin
        return;
      end
      if (op.kind == OP_WORD) begin
        word = encode(op.data) ^ op.inject;
        known = !op.uncertain;
        return;
      end
      if (!known) begin
        return;
      end
      status = decode(word, data);
      if (status == WORD_UNCORRECTABLE) begin
        return;
      end
      if (op.kind == OP_ENTRY) begin
        if (op.index[0]) begin
          data[55:28] = op.data[27:0];
        end else begin
          data[27:0] = op.data[27:0];
        end
      end else begin
        if (op.index[0]) begin
          data[41:28] = op.data[13:0];
        end else begin
          data[13:0] = op.data[13:0];
        end
      end
      word = encode(data) ^ op.inject;
      if (op.uncertain) begin
        known = 1'b0;
      end
    endfunction

    function bit touches_word(table_op_t op, int k);
      if (op.kind == OP_WORD) begin
        return op.index == k;
      end
      if (op.kind == OP_ENTRY || op.kind == OP_MEDIA) begin
        return (op.index >> 1) == k;
      end
      return 1'b0;
    endfunction

    function logic [63:0] word_at(int s, int k, int v, output bit known);
      logic [63:0] word;
      word = word_base[s][k];
      known = word_base_known[s][k];
      for (int i = 0; i < v - base_count[s]; i++) begin
        if (touches_word(ops[s][i], k)) begin
          apply(word, known, ops[s][i]);
        end
      end
      return word;
    endfunction

    function logic [31:0] dir_at(int s, int index, int v, output bit known);
      for (int i = v - base_count[s] - 1; i >= 0; i--) begin
        if (ops[s][i].kind == OP_DIR && ops[s][i].index == index && !ops[s][i].refused) begin
          known = !ops[s][i].uncertain;
          return ops[s][i].data[31:0];
        end
      end
      known = dir_base_known[s][index];
      return dir_base[s][index];
    endfunction

    function void set_answer(int s, int seq, longint cycle, bit refused, bit uncertain);
      int i;
      i = seq - base_count[s] - 1;
      if (i < 0 || i >= ops[s].size()) begin
        return;
      end
      ops[s][i].b_cycle = cycle;
      ops[s][i].refused = refused;
      ops[s][i].uncertain = uncertain;
      if (ops[s][i].kind == OP_DIR) begin
        if (uncertain) begin
          dir_latest_known[s][ops[s][i].index] = 1'b0;
        end else if (refused) begin
          dir_latest[s][ops[s][i].index] = dir_at(s, ops[s][i].index, seq - 1, dir_latest_known[s][ops[s][i].index]);
        end
      end
    endfunction

    function longint answer_cycle(int s, int seq);
      int i;
      i = seq - base_count[s] - 1;
      if (i < 0 || i >= ops[s].size()) begin
        return 0;
      end
      return ops[s][i].b_cycle;
    endfunction

    // Fold answered operations below a version into the base state
    function void prune(int s, int keep_from);
      while (ops[s].size() > 0 && base_count[s] < keep_from && ops[s][0].b_cycle >= 0) begin
        if (ops[s][0].kind == OP_DIR) begin
          if (!ops[s][0].refused) begin
            dir_base[s][ops[s][0].index] = ops[s][0].data[31:0];
            dir_base_known[s][ops[s][0].index] = !ops[s][0].uncertain;
          end
        end else begin
          int k;
          k = (ops[s][0].kind == OP_WORD) ? ops[s][0].index : (ops[s][0].index >> 1);
          apply(word_base[s][k], word_base_known[s][k], ops[s][0]);
        end
        void'(ops[s].pop_front());
        base_count[s]++;
      end
    endfunction

    function lookup_t lookup(int s, int segment, int block, logic [11:0] source, bit is_write, int v);
      lookup_t result;
      logic [31:0] dir;
      logic [63:0] word;
      logic [55:0] data;
      logic [27:0] entry;
      bit known;
      int status;
      result.unknown = 1'b0;
      result.code = CODE_NONE;
      result.media_block = 14'd0;
      result.corrected = 1'b0;
      result.entry = -1;
      dir = dir_at(s, segment, v, known);
      if (!known) begin
        result.unknown = 1'b1;
        return result;
      end
      if (!dir[31] || block >= int'(dir[9:0])) begin
        result.code = CODE_UNMAPPED;
        return result;
      end
      result.entry = (int'(dir[21:10]) + block) % 4096;
      word = word_at(s, result.entry >> 1, v, known);
      if (!known) begin
        result.unknown = 1'b1;
        return result;
      end
      status = decode(word, data);
      if (status == WORD_UNCORRECTABLE) begin
        result.code = CODE_ECC;
        return result;
      end
      entry = result.entry[0] ? data[55:28] : data[27:0];
      if (!entry[27]) begin
        result.code = CODE_UNMAPPED;
        return result;
      end
      if (entry[25:14] != 12'hFFF && entry[25:14] != source) begin
        result.code = CODE_REFUSED;
        return result;
      end
      if (is_write && (!dir[30] || !entry[26])) begin
        result.code = CODE_REFUSED;
        return result;
      end
      result.media_block = entry[13:0];
      result.corrected = status == WORD_CORRECTED;
      return result;
    endfunction

    // Entry as a table read returns it: the corrected entry, or nothing for an
    // uncorrectable word
    function int read_entry(int s, int e, int v, output logic [27:0] value);
      logic [63:0] word;
      logic [55:0] data;
      bit known;
      int status;
      word = word_at(s, e >> 1, v, known);
      value = 28'd0;
      if (!known) begin
        return -1;
      end
      status = decode(word, data);
      if (status != WORD_UNCORRECTABLE) begin
        value = e[0] ? data[55:28] : data[27:0];
      end
      return status;
    endfunction

    // Directory ranges of one slice must not overlap
    function bit overlaps(int s, int index, logic [31:0] value);
      int base;
      int count;
      int other_base;
      int other_count;
      int distance;
      if (!value[31]) begin
        return 1'b0;
      end
      base = int'(value[21:10]);
      count = int'(value[9:0]) > 512 ? 512 : int'(value[9:0]);
      for (int i = 0; i < 256; i++) begin
        if (i != index && dir_latest_known[s][i] && dir_latest[s][i][31]) begin
          other_base = int'(dir_latest[s][i][21:10]);
          other_count = int'(dir_latest[s][i][9:0]) > 512 ? 512 : int'(dir_latest[s][i][9:0]);
          if (count > 0 && other_count > 0) begin
            distance = (other_base - base + 4096) % 4096;
            if (distance < count) begin
              return 1'b1;
            end
            distance = (base - other_base + 4096) % 4096;
            if (distance < other_count) begin
              return 1'b1;
            end
          end
        end
      end
      return 1'b0;
    endfunction
  endclass

  // One fabric request from its acceptance to its command or fault
  class request_record;
    int unsigned id;
    int port;
    int tag;
    int slice;
    int segment;
    int block;
    int line;
    logic [103:0] header;
    logic [11:0] window;
    longint accept_cycle;
    int version_low;
    bit is_write;
    logic [511:0] value;
    bit tracked;
    longint line_key;
    bit line_busy;
    int order;
    bit sure_hit;
    bit sure_miss;
    bit clean;
    bit finished;
    longint finish_cycle;
    request_record previous;
    bit distinct_ok;
    longint miss_reference;
  endclass

  // Write on AXI, as the scoreboard tracks it
  class axi_write_record;
    int id;
    logic [17:0] addr;
    logic [31:0] data;
    logic [3:0] allowed;
    int slice;
    int seq;
    int kind;
    bit table_op;
    bit migration_start;
    bit migration_retry;
    bit at_reset;
    longint aw_cycle;
  endclass

  class atu_scoreboard;
    atu_tables tables;

    // AXI registers and the clk domain's copies
    logic [11:0] window_register;
    logic [11:0] window;
    logic [27:0] word_even;
    logic [27:0] word_odd;
    logic [31:0] ecc_inject;
    logic [3:0] table_error;
    logic [18:0] mig_block_register;
    logic [13:0] mig_old_register;
    logic [13:0] mig_new_register;
    logic [11:0] mig_entry_register;
    axi_write_record writes [int];
    int writes_open [$];

    // Requests in flight, by port and tag
    request_record pending [int];
    int unsigned next_id;
    int order_count [4];
    int last_order [64];
    request_record last_access [int];
    int distinct [4][int];
    longint interval_aw [4][16];
    longint interval_b [4][16];
    int interval_next [4];
    longint last_reset_end;
    longint last_reset_start;

    // Requests and copy commands that a directed test follows
    longint watch_cycle [int];
    int watch_channel [int];
    bit watch_migrated [int];
    bit watch_corrected [int];
    longint first_copy_read_cycle;
    bit copy_write_seen [LINES];

    // Media contents and the data that the fabric has written
    logic [511:0] media [int unsigned];
    logic [511:0] line_value [longint];
    int line_inflight [longint];
    longint line_last_issue [longint];
    logic [13:0] block_origin [longint];

    // Migration, as seen at the ports
    bit mig_valid;
    bit mig_running;
    int mig_slice;
    int mig_block;
    logic [13:0] mig_old;
    logic [13:0] mig_new;
    int mig_entry;
    longint mig_start_cycle;
    longint mig_full_cycle;
    longint mig_done_cycle;
    bit mig_ecc_stop;
    bit mig_retry_open;
    bit copied [LINES];
    int w_bench;
    int copy_reads;
    int copy_writes;
    int read_line_max;
    int status_w_last;

    // Statistics
    longint window_start;
    longint window_end;
    int translations_in_window;
    int faults_in_window;
    int hit_latency_max;
    int miss_latency_max;
    int latency_max;
    int sure_hits;
    int sure_misses;
    int unclassified;
    int commands_total;
    int faults_total;
    int dropped_total;
    int corrected_seen;

    // Lookup errors of each slice since its counters were last cleared: corrected words
    // seen by commands, and uncorrectable words seen by faults
    int corrected_by_slice [4];
    int uncorrectable_by_slice [4];
    int table_writes_in_window;
    int data_checks;
    bit allow_unknown_skip;
    int unknown_skipped;

    function new();
      tables = new();
      window_register = 12'd0;
      window = 12'd0;
      word_even = 28'd0;
      word_odd = 28'd0;
      ecc_inject = 32'd0;
      table_error = 4'd0;
      mig_block_register = 19'd0;
      mig_old_register = 14'd0;
      mig_new_register = 14'd0;
      mig_entry_register = 12'd0;
      next_id = 1;
      for (int i = 0; i < 64; i++) begin
        last_order[i] = -1;
      end
      for (int s = 0; s < 4; s++) begin
        order_count[s] = 0;
        interval_next[s] = 0;
        for (int i = 0; i < 16; i++) begin
          interval_aw[s][i] = -1;
          interval_b[s][i] = -1;
        end
      end
      last_reset_end = 0;
      last_reset_start = -1000;
      first_copy_read_cycle = -1;
      mig_valid = 1'b0;
      mig_running = 1'b0;
      mig_slice = 0;
      mig_block = 0;
      mig_old = 14'd0;
      mig_new = 14'd0;
      mig_entry = 0;
      mig_start_cycle = -1;
      mig_full_cycle = -1;
      mig_done_cycle = -1;
      mig_ecc_stop = 1'b0;
      mig_retry_open = 1'b0;
      w_bench = 0;
      copy_reads = 0;
      copy_writes = 0;
      read_line_max = -1;
      status_w_last = 0;
      for (int i = 0; i < LINES; i++) begin
        copied[i] = 1'b0;
      end
      window_start = -1;
      window_end = -1;
      translations_in_window = 0;
      faults_in_window = 0;
      hit_latency_max = 0;
      miss_latency_max = 0;
      latency_max = 0;
      sure_hits = 0;
      sure_misses = 0;
      unclassified = 0;
      commands_total = 0;
      faults_total = 0;
      dropped_total = 0;
      corrected_seen = 0;
      for (int s = 0; s < 4; s++) begin
        corrected_by_slice[s] = 0;
        uncorrectable_by_slice[s] = 0;
      end
      table_writes_in_window = 0;
      data_checks = 0;
      allow_unknown_skip = 1'b1;
      unknown_skipped = 0;
    endfunction

    // Media lines
    function logic [511:0] media_read(logic [28:0] line_address);
      if (media.exists(line_address)) begin
        return media[line_address];
      end
      return line_pattern(line_address);
    endfunction

    function void media_write(logic [28:0] line_address, logic [511:0] value);
      media[line_address] = value;
    endfunction

    function longint line_key(int s, int segment, int block, int line);
      return (longint'(s) << 32) | (longint'(segment) << 24) | (longint'(block) << 15) | longint'(line);
    endfunction

    function longint block_key(int s, int segment, int block);
      return (longint'(s) << 17) | (longint'(segment) << 9) | longint'(block);
    endfunction

    // A block whose line data the scoreboard follows, with the media block it starts in
    function void track_block(int s, int segment, int block, logic [13:0] origin);
      block_origin[block_key(s, segment, block)] = origin;
    endfunction

    function logic [511:0] fabric_view(int s, int segment, int block, int line);
      longint key;
      key = line_key(s, segment, block, line);
      if (line_value.exists(key)) begin
        return line_value[key];
      end
      return line_pattern({block_origin[block_key(s, segment, block)], 15'(line)});
    endfunction

    function bit is_migrating_block(int s, int segment, int block);
      return mig_valid && s == mig_slice && ((segment << 9) | block) == mig_block;
    endfunction

    // Interval in which a table operation of slice s may invalidate its cache
    function void note_interval(int s, longint aw_cycle);
      interval_aw[s][interval_next[s]] = aw_cycle;
      interval_b[s][interval_next[s]] = -1;
      interval_next[s] = (interval_next[s] + 1) % 16;
      distinct[s].delete();
    endfunction

    function void close_interval(int s, longint aw_cycle, longint b_cycle);
      for (int i = 0; i < 16; i++) begin
        if (interval_aw[s][i] == aw_cycle && interval_b[s][i] < 0) begin
          interval_b[s][i] = b_cycle;
          return;
        end
      end
    endfunction

    // Fabric request accepted
    function void on_request(int port, logic [103:0] header, longint cycle);
      request_record r;
      int key;
      longint bkey;
      r = new();
      r.id = next_id;
      next_id++;
      r.port = port;
      r.header = header;
      r.tag = int'(header[79:64]);
      r.slice = int'(header[31:30]);
      r.segment = int'(header[39:32]);
      r.block = int'(header[29:21]);
      r.line = int'(header[20:6]);
      r.window = window;
      r.accept_cycle = cycle;
      r.is_write = header[80];
      r.version_low = tables.answered_before(r.slice, cycle);
      r.order = order_count[port];
      order_count[port]++;
      r.finished = 1'b0;
      r.clean = 1'b0;
      r.sure_hit = 1'b0;
      r.sure_miss = 1'b0;
      r.value = write_pattern(r.id);
      r.line_key = line_key(r.slice, r.segment, r.block, r.line);
      bkey = block_key(r.slice, r.segment, r.block);
      r.tracked = block_origin.exists(bkey);
      r.line_busy = 1'b0;
      if (r.tracked) begin
        if (line_inflight.exists(r.line_key) && line_inflight[r.line_key] > 0) begin
          r.line_busy = 1'b1;
        end
        if (r.is_write) begin
          if (line_inflight.exists(r.line_key)) begin
            line_inflight[r.line_key]++;
          end else begin
            line_inflight[r.line_key] = 1;
          end
          line_last_issue[r.line_key] = cycle;
        end
      end
      key = (port << 16) | r.tag;
      if (pending.exists(key)) begin
        error($sformatf("port %0d sent tag %0h while a request with that tag is in flight", port, r.tag));
      end
      pending[key] = r;

      // Cache state for the latency figures
      if (last_access.exists(int'(bkey))) begin
        r.previous = last_access[int'(bkey)];
      end else begin
        r.previous = null;
      end
      last_access[int'(bkey)] = r;
      distinct[r.slice][int'(bkey)] = 1;
      r.distinct_ok = distinct[r.slice].size() <= 12;
      r.miss_reference = -1;
      for (int i = 0; i < 16; i++) begin
        if (interval_b[r.slice][i] >= 0 && interval_b[r.slice][i] < cycle && interval_aw[r.slice][i] > r.miss_reference) begin
          r.miss_reference = interval_aw[r.slice][i];
        end
      end
      if (last_reset_end < cycle && last_reset_end - 12 > r.miss_reference) begin
        r.miss_reference = last_reset_end;
      end
    endfunction

    function void classify(request_record r);
      bit hit;
      bit miss;
      request_record p;
      p = r.previous;
      miss = r.miss_reference >= 0 && (p == null || p.accept_cycle < r.miss_reference - 12);
      hit = 1'b0;
      if (p != null && p.finished && p.clean && p.accept_cycle <= r.accept_cycle - 12 && r.distinct_ok) begin
        hit = 1'b1;
        for (int i = 0; i < 16; i++) begin
          if (interval_aw[r.slice][i] >= 0 && interval_aw[r.slice][i] <= r.accept_cycle + 12 &&
              (interval_b[r.slice][i] < 0 || interval_b[r.slice][i] >= p.accept_cycle - 12)) begin
            hit = 1'b0;
          end
        end
        if (last_reset_start >= p.accept_cycle - 16) begin
          hit = 1'b0;
        end
        if (mig_valid && (mig_running || mig_done_cycle >= p.accept_cycle - 16)) begin
          hit = 1'b0;
        end
      end
      r.sure_hit = hit;
      r.sure_miss = miss && !hit;
      r.previous = null;
    endfunction

    function void finish(request_record r, longint cycle, bit clean, bit is_fault);
      int latency;
      r.finished = 1'b1;
      r.finish_cycle = cycle;
      r.clean = clean;
      classify(r);
      if (is_fault) begin
        faults_total++;
      end else begin
        commands_total++;
      end
      if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle < window_end)) begin
        if (is_fault) begin
          faults_in_window++;
        end else begin
          translations_in_window++;
        end
      end
      if (window_start >= 0 && r.accept_cycle >= window_start && (window_end < 0 || r.accept_cycle < window_end)) begin
        latency = int'(cycle - r.accept_cycle);
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (!r.sure_miss && latency > hit_latency_max) begin
          hit_latency_max = latency;
        end
        if (!r.sure_hit && latency > miss_latency_max) begin
          miss_latency_max = latency;
        end
        if (r.sure_hit) begin
          sure_hits++;
        end else if (r.sure_miss) begin
          sure_misses++;
        end else begin
          unclassified++;
        end
      end
      if (r.tracked && r.is_write) begin
        if (line_inflight.exists(r.line_key) && line_inflight[r.line_key] > 0) begin
          line_inflight[r.line_key]--;
        end
      end
    endfunction

    function string describe(request_record r);
      return $sformatf("request port %0d tag %0h slice %0d segment %0d block %0d line %0d %s source %0h accepted at cycle %0d",
                       r.port, r.tag, r.slice, r.segment, r.block, r.line, r.is_write ? "write" : "read",
                       r.header[63:52], r.accept_cycle);
    endfunction

    // Prune table operations that no request in flight can still see
    function void housekeeping();
      int low [4];
      for (int s = 0; s < 4; s++) begin
        low[s] = tables.issued(s);
      end
      foreach (pending[key]) begin
        if (pending[key].version_low < low[pending[key].slice]) begin
          low[pending[key].slice] = pending[key].version_low;
        end
      end
      for (int s = 0; s < 4; s++) begin
        tables.prune(s, low[s]);
      end
    endfunction

    // Migration options for a request to the migrating block. A read or write may reach
    // the old block until the watermark passes it, the new block with the migrated flag
    // only below the watermark, and the new block without the flag once the entry may
    // have been rewritten.
    function bit migration_allows(request_record r, logic [13:0] media_block, bit migrated, output bit used_old);
      bit rewrite_blocked;
      used_old = 1'b0;
      rewrite_blocked = mig_ecc_stop && !mig_retry_open;
      if (!migrated && media_block == mig_old) begin
        used_old = 1'b1;
        return !mig_ecc_stop && !(mig_full_cycle >= 0 && r.accept_cycle > mig_full_cycle + 64);
      end
      if (migrated && media_block == mig_new) begin
        return r.line < w_bench || mig_ecc_stop;
      end
      if (!migrated && media_block == mig_new) begin
        return mig_full_cycle >= 0 && !rewrite_blocked;
      end
      return 1'b0;
    endfunction

    // Oldest table version a request may see: every operation answered in or before the
    // cycle in which it was accepted. The responses of that cycle are all known by now.
    function int seen_version(request_record r);
      int v;
      v = tables.answered_by(r.slice, r.accept_cycle);
      return v > r.version_low ? v : r.version_low;
    endfunction

    function void watch(int port, int tag);
      int key;
      key = (port << 16) | tag;
      watch_cycle[key] = -1;
      watch_channel[key] = -1;
      watch_migrated[key] = 1'b0;
      watch_corrected[key] = 1'b0;
    endfunction

    function longint watched_cycle(int port, int tag);
      int key;
      key = (port << 16) | tag;
      return watch_cycle.exists(key) ? watch_cycle[key] : -1;
    endfunction

    // Command of a fabric request at media port c
    function void on_command(int c, logic [95:0] command, longint cycle);
      request_record r;
      int key;
      int high;
      int low;
      int matched;
      bit unknown;
      bit used_old;
      bit steered_case;
      logic [13:0] media_block;
      logic [28:0] media_line;
      lookup_t result;
      string expected;
      int order_key;
      media_block = command[43:30];
      key = (int'(command[8:7]) << 16) | int'(command[71:56]);
      if (!pending.exists(key)) begin
        error($sformatf("channel %0d: command %h matches no request in flight (port %0d tag %0h)", c, command,
                        command[8:7], command[71:56]));
        return;
      end
      r = pending[key];
      pending.delete(key);
      if (watch_cycle.exists(key)) begin
        watch_cycle[key] = cycle;
        watch_channel[key] = c;
        watch_migrated[key] = command[6];
        watch_corrected[key] = command[5];
      end
      if (command[95:72] != r.header[103:80] || command[55:44] != r.header[63:52] || command[29:9] != r.header[20:0] ||
          command[3:0] != 4'd0 || command[4]) begin
        error($sformatf("channel %0d: command %h does not carry the fields of %s", c, command, describe(r)));
      end
      if (int'(media_block[13:12]) != c) begin
        error($sformatf("channel %0d: command for media block %h left on the wrong channel", c, media_block));
      end
      high = tables.issued_by(r.slice, cycle);
      low = seen_version(r);
      matched = -1;
      unknown = 1'b0;
      used_old = 1'b0;
      steered_case = is_migrating_block(r.slice, r.segment, r.block) && mig_start_cycle >= 0 &&
                     (mig_done_cycle < 0 || r.accept_cycle <= mig_done_cycle);
      expected = "";
      if (r.window != r.header[51:40]) begin
        expected = " OUT_OF_WINDOW";
      end else begin
        for (int v = low; v <= high; v++) begin
          result = tables.lookup(r.slice, r.segment, r.block, r.header[63:52], r.is_write, v);
          if (result.unknown) begin
            unknown = 1'b1;
          end else if (result.code != CODE_NONE) begin
            expected = {expected, $sformatf(" fault %0d", result.code)};
          end else begin
            expected = {expected, $sformatf(" block %h", result.media_block)};
            if (command[5] && !result.corrected) begin
              expected = {expected, " (clean word)"};
            end else if (steered_case) begin
              if (migration_allows(r, media_block, command[6], used_old)) begin
                matched = v;
              end
            end else if (!command[6] && media_block == result.media_block) begin
              matched = v;
            end
          end
        end
      end
      if (unknown && allow_unknown_skip) begin
        unknown_skipped++;
      end else if (matched < 0) begin
        error($sformatf("channel %0d: command %h (media block %h, migrated %0d, corrected %0d) for %s; expected%s%s", c, command,
                        media_block, command[6], command[5], describe(r), expected,
                        steered_case ? $sformatf(" or migration steering (W bound %0d)", w_bench) : ""));
      end else if (!steered_case && matched < high) begin
        longint answer;
        answer = tables.answer_cycle(r.slice, matched + 1);
        if (answer >= 0 && answer <= cycle) begin
          error($sformatf("channel %0d: %s used the table before operation %0d of slice %0d, whose response came at cycle %0d, before this command was accepted",
                          c, describe(r), matched + 1, r.slice, answer));
        end
      end
      if (steered_case && used_old && mig_done_cycle >= 0 && cycle > mig_done_cycle) begin
        error($sformatf("channel %0d: %s reached the old block after the migration had ended", c, describe(r)));
      end
      if (command[5]) begin
        corrected_seen++;
        corrected_by_slice[r.slice]++;
      end

      // Order of one port's requests to one slice on one channel
      order_key = (r.port << 4) | (r.slice << 2) | c;
      if (r.order < last_order[order_key]) begin
        error($sformatf("channel %0d: %s overtook a later request of its port to its slice", c, describe(r)));
      end
      last_order[order_key] = r.order;

      // Line data
      media_line = {media_block, command[29:15]};
      if (r.tracked) begin
        if (r.is_write) begin
          media_write(media_line, r.value);
          line_value[r.line_key] = r.value;
        end else if (!r.line_busy && !(line_last_issue.exists(r.line_key) && line_last_issue[r.line_key] >= r.accept_cycle)) begin
          data_checks++;
          if (media_read(media_line) != fabric_view(r.slice, r.segment, r.block, r.line)) begin
            error($sformatf("channel %0d: %s reads media line %h, which does not hold the line's last written data",
                            c, describe(r), media_line));
          end
        end
      end
      finish(r, cycle, 1'b1, 1'b0);
    endfunction

    // Fault at fabric response port p
    function void on_fault(int p, logic [31:0] fault, longint cycle);
      request_record r;
      int key;
      int high;
      bit matched;
      bit unknown;
      lookup_t result;
      string expected;
      key = (p << 16) | int'(fault[31:16]);
      if (!pending.exists(key)) begin
        error($sformatf("port %0d: fault %h matches no request in flight", p, fault));
        return;
      end
      r = pending[key];
      pending.delete(key);
      if (watch_cycle.exists(key)) begin
        watch_cycle[key] = cycle;
        watch_channel[key] = -1;
        watch_migrated[key] = 1'b0;
        watch_corrected[key] = 1'b0;
      end
      if (fault[3:0] == 4'(CODE_ECC)) begin
        uncorrectable_by_slice[r.slice]++;
      end
      if (fault[15:4] != r.header[63:52]) begin
        error($sformatf("port %0d: fault %h carries the wrong source for %s", p, fault, describe(r)));
      end
      matched = 1'b0;
      unknown = 1'b0;
      expected = "";
      if (r.window != r.header[51:40]) begin
        matched = fault[3:0] == 4'(CODE_OUT_OF_WINDOW);
        expected = " OUT_OF_WINDOW";
      end else begin
        high = tables.issued_by(r.slice, cycle);
        for (int v = seen_version(r); v <= high; v++) begin
          result = tables.lookup(r.slice, r.segment, r.block, r.header[63:52], r.is_write, v);
          if (result.unknown) begin
            unknown = 1'b1;
          end else if (result.code == CODE_NONE) begin
            expected = {expected, $sformatf(" block %h", result.media_block)};
          end else begin
            expected = {expected, $sformatf(" fault %0d", result.code)};
            if (int'(fault[3:0]) == result.code) begin
              matched = 1'b1;
            end
          end
        end
      end
      if (unknown && allow_unknown_skip) begin
        unknown_skipped++;
      end else if (!matched) begin
        error($sformatf("port %0d: fault code %0d for %s; expected%s", p, fault[3:0], describe(r), expected));
      end
      finish(r, cycle, 1'b0, 1'b1);
    endfunction

    // First edge of a reset of clk alone: table writes outstanding may be interrupted
    function void on_clk_reset(longint cycle);
      last_reset_start = cycle;
      foreach (writes[id]) begin
        writes[id].at_reset = 1'b1;
      end
    endfunction

    // Third edge: the reset has taken hold, every request still in flight is lost, those
    // accepted at the first two edges included, and the ECC counters are cleared
    function void on_clk_reset_hold(longint cycle);
      foreach (pending[key]) begin
        request_record r;
        r = pending[key];
        if (r.tracked && r.is_write && line_inflight.exists(r.line_key) && line_inflight[r.line_key] > 0) begin
          line_inflight[r.line_key]--;
        end
        dropped_total++;
      end
      pending.delete();
      for (int s = 0; s < 4; s++) begin
        corrected_by_slice[s] = 0;
        uncorrectable_by_slice[s] = 0;
      end
    endfunction

    // First edge after the reset
    function void on_clk_reset_end(longint cycle);
      for (int s = 0; s < 4; s++) begin
        distinct[s].delete();
      end
      last_reset_end = cycle;
    endfunction

    // Copy commands of the engine
    function void on_copy_command(int c, logic [95:0] command, longint cycle, output logic [511:0] read_data);
      logic [13:0] media_block;
      int line;
      read_data = 512'd0;
      media_block = command[43:30];
      line = int'(command[29:15]);
      if (command[55:44] != 12'hFFF || command[8:7] != 2'd0 || command[3:0] != 4'd0 || command[14:9] != 6'd0 ||
          command[71:56] != 16'(line)) begin
        error($sformatf("channel %0d: copy command %h has the wrong fields", c, command));
      end
      if (int'(media_block[13:12]) != c) begin
        error($sformatf("channel %0d: copy command for media block %h left on the wrong channel", c, media_block));
      end
      if (!mig_valid) begin
        error($sformatf("channel %0d: copy command %h with no migration started", c, command));
      end
      if (command[95:72] == 24'h000000) begin
        if (media_block != mig_old) begin
          error($sformatf("channel %0d: copy read of media block %h, the old block is %h", c, media_block, mig_old));
        end
        copy_reads++;
        if (line > read_line_max) begin
          read_line_max = line;
        end
        if (line < 64 && first_copy_read_cycle < 0) begin
          first_copy_read_cycle = cycle;
        end
        read_data = media_read({media_block, 15'(line)});
      end else if (command[95:72] == 24'h000001) begin
        if (media_block != mig_new) begin
          error($sformatf("channel %0d: copy write to media block %h, the new block is %h", c, media_block, mig_new));
        end
        if (copy_write_seen[line]) begin
          error($sformatf("channel %0d: a second copy write command for line %0d", c, line));
        end
        copy_write_seen[line] = 1'b1;
      end else begin
        error($sformatf("channel %0d: copy command %h has an unknown opcode", c, command));
      end
    endfunction

    // A copy write whose command and data have both been accepted
    function void on_copy_write(int c, logic [95:0] command, logic [511:0] data, longint cycle);
      int line;
      logic [28:0] new_line;
      line = int'(command[29:15]);
      new_line = {command[43:30], 15'(line)};
      copy_writes++;
      if (data != media_read({mig_old, 15'(line)})) begin
        int source;
        source = -1;
        for (int other = line - 256; other < line + 256; other++) begin
          if (other >= 0 && other < LINES && source < 0 && data == media_read({mig_old, 15'(other)})) begin
            source = other;
          end
        end
        error($sformatf("channel %0d: copy write of line %0d carries data that the old block does not hold%s", c, line,
                        source >= 0 ? $sformatf(" (it holds old line %0d)", source) : ""));
      end
      media_write(new_line, data);
      copied[line] = 1'b1;
      while (w_bench < LINES && copied[w_bench]) begin
        w_bench++;
      end
      if (w_bench == LINES && mig_full_cycle < 0) begin
        mig_full_cycle = cycle;
      end
    endfunction

    // AXI writes
    function logic [3:0] on_axi_aw(int id, logic [17:0] addr, logic [31:0] data, longint cycle, bit during_clk_reset);
      axi_write_record w;
      table_op_t op;
      int s;
      logic [27:0] entry_value;
      int status;
      w = new();
      w.id = id;
      w.addr = addr;
      w.data = data;
      w.allowed = ALLOW_OKAY;
      w.table_op = 1'b0;
      w.migration_start = 1'b0;
      w.migration_retry = 1'b0;
      w.at_reset = during_clk_reset;
      w.aw_cycle = cycle;
      w.slice = 0;
      w.seq = 0;
      op.kind = OP_ENTRY;
      op.index = 0;
      op.data = 56'd0;
      op.inject = 64'd0;
      op.refused = 1'b0;
      op.uncertain = 1'b0;
      op.aw_cycle = cycle;
      op.b_cycle = -1;
      if (addr < 18'h10000) begin
        s = int'(addr[15:14]);
        op.kind = OP_ENTRY;
        op.index = int'(addr[13:2]);
        op.data = {28'd0, data[27:0]};
        op.inject = inject_mask(ecc_inject);
        ecc_inject = 32'd0;
        status = tables.read_entry(s, op.index, tables.issued(s), entry_value);
        if (mig_running && s == mig_slice && op.index == mig_entry) begin
          op.refused = 1'b1;
          w.allowed = ALLOW_SLVERR;
        end else if (status == WORD_UNCORRECTABLE) begin
          w.allowed = ALLOW_SLVERR;
          table_error[s] = 1'b1;
        end else if (status < 0) begin
          w.allowed = ALLOW_OKAY | ALLOW_SLVERR;
        end
        w.table_op = 1'b1;
      end else if (addr < 18'h11000) begin
        s = int'(addr[11:10]);
        op.kind = OP_DIR;
        op.index = int'(addr[9:2]);
        op.data = {24'd0, data};
        if (tables.overlaps(s, op.index, data)) begin
          error($sformatf("directory word %0d of slice %0d written with %h overlaps another valid segment", op.index, s, data));
        end
        w.table_op = 1'b1;
      end else if (addr == ADDR_WORD_WRITE) begin
        s = int'(data[12:11]);
        op.kind = OP_WORD;
        op.index = int'(data[10:0]);
        op.data = {word_odd, word_even};
        op.inject = inject_mask(ecc_inject);
        ecc_inject = 32'd0;
        if (mig_running && s == mig_slice && op.index == (mig_entry >> 1) && !mig_ecc_stop) begin
          op.refused = 1'b1;
          w.allowed = ALLOW_SLVERR;
        end
        w.table_op = 1'b1;
      end else if (addr == ADDR_WINDOW) begin
        window_register = data[11:0];
        window = data[11:0];
      end else if (addr == ADDR_WORD_EVEN) begin
        word_even = data[27:0];
      end else if (addr == ADDR_WORD_ODD) begin
        word_odd = data[27:0];
      end else if (addr == ADDR_ECC_INJECT) begin
        ecc_inject = data;
      end else if (addr == ADDR_TABLE_ERROR) begin
        table_error = table_error & ~data[3:0];
      end else if (addr == ADDR_MIG_BLOCK) begin
        mig_block_register = data[18:0];
      end else if (addr == ADDR_MIG_OLD) begin
        mig_old_register = data[13:0];
      end else if (addr == ADDR_MIG_NEW) begin
        mig_new_register = data[13:0];
      end else if (addr == ADDR_MIG_ENTRY) begin
        mig_entry_register = data[11:0];
      end else if (addr == ADDR_MIG_CONTROL) begin
        if (data[0]) begin
          if (mig_running) begin
            w.allowed = ALLOW_SLVERR;
          end else begin
            w.migration_start = 1'b1;
            start_migration(cycle);
          end
        end else if (data[1]) begin
          if (mig_running && mig_ecc_stop) begin
            w.migration_retry = 1'b1;
            mig_retry_open = 1'b1;
          end else begin
            w.allowed = ALLOW_SLVERR;
          end
        end
      end else if (addr == ADDR_ID || addr == ADDR_STATUS || addr == ADDR_MIG_STATUS ||
                   (addr >= ADDR_ECC_CORRECTED && addr < ADDR_TABLE_ERROR)) begin
        w.allowed = ALLOW_OKAY | ALLOW_SLVERR;
      end else if (addr >= 18'h20000 && addr < 18'h20100) begin
        w.allowed = ALLOW_OKAY;
      end else begin
        w.allowed = ALLOW_DECERR;
      end
      if (w.table_op) begin
        w.slice = s;
        w.kind = op.kind;
        w.seq = tables.add(s, op);
        note_interval(s, cycle);
        if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle < window_end)) begin
          table_writes_in_window++;
        end
      end
      writes[id] = w;
      writes_open.push_back(id);
      return w.allowed;
    endfunction

    function void start_migration(longint cycle);
      mig_valid = 1'b1;
      mig_running = 1'b1;
      mig_slice = int'(mig_block_register[18:17]);
      mig_block = int'(mig_block_register[16:0]);
      mig_old = mig_old_register;
      mig_new = mig_new_register;
      mig_entry = int'(mig_entry_register);
      mig_start_cycle = cycle;
      mig_full_cycle = -1;
      mig_done_cycle = -1;
      mig_ecc_stop = 1'b0;
      mig_retry_open = 1'b0;
      w_bench = 0;
      status_w_last = 0;
      copy_reads = 0;
      copy_writes = 0;
      first_copy_read_cycle = -1;
      for (int i = 0; i < LINES; i++) begin
        copied[i] = 1'b0;
        copy_write_seen[i] = 1'b0;
      end
    endfunction

    // Write response; returns 0 when the response was not allowed
    function bit on_axi_b(int id, logic [1:0] resp, longint cycle);
      axi_write_record w;
      bit ok;
      bit refused;
      bit uncertain;
      if (!writes.exists(id)) begin
        return 1'b1;
      end
      w = writes[id];
      writes.delete(id);
      if (writes_open.size() > 0 && writes_open[0] == id) begin
        void'(writes_open.pop_front());
      end
      ok = w.allowed[resp];
      if (w.at_reset && w.table_op) begin
        ok = resp == RESP_OKAY || resp == RESP_SLVERR;
      end
      if (w.table_op) begin
        refused = 1'b0;
        uncertain = 1'b0;
        if (w.at_reset && resp == RESP_SLVERR) begin
          uncertain = 1'b1;
        end else if (resp == RESP_SLVERR && w.kind != OP_DIR) begin
          refused = 1'b1;
        end
        if (!ok) begin
          uncertain = 1'b1;
        end
        tables.set_answer(w.slice, w.seq, cycle, refused, uncertain);
        close_interval(w.slice, w.aw_cycle, cycle);
      end
      if (!ok) begin
        error($sformatf("AXI write %0h of %h answered %0d, allowed mask %b", w.addr, w.data, resp, w.allowed));
      end
      return ok;
    endfunction

    // AXI transactions in flight are dropped by a reset of axi_clk alone
    function void on_axi_reset(longint cycle);
      foreach (writes[id]) begin
        if (writes[id].table_op) begin
          tables.set_answer(writes[id].slice, writes[id].seq, cycle, 1'b0, 1'b1);
          close_interval(writes[id].slice, writes[id].aw_cycle, cycle);
        end
      end
      writes.delete();
      writes_open.delete();
      window_register = 12'd0;
      word_even = 28'd0;
      word_odd = 28'd0;
      ecc_inject = 32'd0;
      table_error = 4'd0;
      mig_block_register = 19'd0;
      mig_old_register = 14'd0;
      mig_new_register = 14'd0;
      mig_entry_register = 12'd0;
    endfunction

    // Joint reset: the clk copy of the window and the migration are cleared
    function void on_joint_reset(longint cycle);
      window = 12'd0;
      mig_valid = 1'b0;
      mig_running = 1'b0;
      mig_ecc_stop = 1'b0;
      mig_retry_open = 1'b0;
      status_w_last = 0;
    endfunction

    // Expected read data where the model knows it; returns 0 when it does not
    function bit expected_read(logic [17:0] addr, output logic [31:0] data, output logic [3:0] allowed);
      int s;
      int status;
      logic [27:0] entry_value;
      bit known;
      data = 32'd0;
      allowed = ALLOW_OKAY;
      if (addr < 18'h10000) begin
        s = int'(addr[15:14]);
        if (tables.issued(s) != tables.answered_before(s, now_cycle + 1)) begin
          return 1'b0;
        end
        status = tables.read_entry(s, int'(addr[13:2]), tables.issued(s), entry_value);
        if (status < 0) begin
          return 1'b0;
        end
        if (status == WORD_UNCORRECTABLE) begin
          allowed = ALLOW_SLVERR;
          data = 32'd0;
        end else begin
          data = {4'd0, entry_value};
        end
        return 1'b1;
      end
      if (addr < 18'h11000) begin
        s = int'(addr[11:10]);
        if (tables.issued(s) != tables.answered_before(s, now_cycle + 1)) begin
          return 1'b0;
        end
        data = tables.dir_at(s, int'(addr[9:2]), tables.issued(s), known);
        return known;
      end
      if (addr >= 18'h11000 && addr < 18'h20000 || addr >= 18'h20100) begin
        allowed = ALLOW_DECERR;
        return 1'b1;
      end
      case (addr)
        ADDR_ID: data = ID_VALUE;
        ADDR_WINDOW: data = {20'd0, window_register};
        ADDR_WORD_EVEN: data = {4'd0, word_even};
        ADDR_WORD_ODD: data = {4'd0, word_odd};
        ADDR_MIG_BLOCK: data = {13'd0, mig_block_register};
        ADDR_MIG_OLD: data = {18'd0, mig_old_register};
        ADDR_MIG_NEW: data = {18'd0, mig_new_register};
        ADDR_MIG_ENTRY: data = {20'd0, mig_entry_register};
        ADDR_STATUS, ADDR_WORD_WRITE, ADDR_ECC_INJECT, ADDR_TABLE_ERROR, ADDR_MIG_CONTROL, ADDR_MIG_STATUS: return 1'b0;
        default: begin
          if (addr >= ADDR_ECC_CORRECTED && addr < ADDR_TABLE_ERROR) begin
            return 1'b0;
          end
          data = 32'd0;
        end
      endcase
      return 1'b1;
    endfunction

    // MIG_STATUS as read on AXI
    function void on_mig_status(logic [31:0] status, longint cycle);
      int w;
      w = int'(status[31:16]);
      if (w > w_bench && !(status[2] && w == LINES)) begin
        error($sformatf("MIG_STATUS W %0d is above the %0d lines whose copy write the media ports accepted", w, w_bench));
      end
      if (mig_valid && w < status_w_last && mig_running) begin
        error($sformatf("MIG_STATUS W fell from %0d to %0d", status_w_last, w));
      end
      status_w_last = w;
      if (status[3] && status[0]) begin
        error("MIG_STATUS shows active and done together");
      end
      if (mig_running && status[2]) begin
        mig_ecc_stop = 1'b1;
        if (!status[0]) begin
          error("MIG_STATUS shows ecc_stop without active");
        end
      end
      if (mig_running && status[3]) begin
        if (w_bench < LINES) begin
          error($sformatf("migration done after only %0d lines were copied", w_bench));
        end
        finish_migration(cycle);
      end
    endfunction

    function void finish_migration(longint cycle);
      table_op_t op;
      int mismatches;
      logic [511:0] expected;
      mig_running = 1'b0;
      mig_done_cycle = cycle;
      mig_ecc_stop = 1'b0;
      mig_retry_open = 1'b0;
      op.kind = OP_MEDIA;
      op.index = mig_entry;
      op.data = {42'd0, mig_new};
      op.inject = 64'd0;
      op.refused = 1'b0;
      op.uncertain = 1'b0;
      op.aw_cycle = cycle;
      op.b_cycle = cycle;
      void'(tables.add(mig_slice, op));
      note_interval(mig_slice, cycle);
      close_interval(mig_slice, cycle, cycle);

      // The new block must hold every line as the fabric last wrote it
      mismatches = 0;
      if (block_origin.exists(longint'(mig_block) | (longint'(mig_slice) << 17))) begin
        for (int line = 0; line < LINES; line++) begin
          longint key;
          key = line_key(mig_slice, mig_block >> 9, mig_block & 511, line);
          if (!(line_inflight.exists(key) && line_inflight[key] > 0)) begin
            expected = fabric_view(mig_slice, mig_block >> 9, mig_block & 511, line);
            if (media_read({mig_new, 15'(line)}) != expected) begin
              mismatches++;
              if (mismatches <= 4) begin
                error($sformatf("after the migration, line %0d of new media block %h does not hold the block's data", line, mig_new));
              end
            end
          end
        end
        $display("migration of slice %0d block %0h from %h to %h ended at cycle %0d: %0d lines checked, %0d wrong",
                 mig_slice, mig_block, mig_old, mig_new, cycle, LINES, mismatches);
      end
    endfunction

    function int pending_count();
      return pending.size();
    endfunction

    function void report_pending(int limit);
      int shown;
      shown = 0;
      foreach (pending[key]) begin
        if (shown < limit) begin
          error($sformatf("%s never completed", describe(pending[key])));
        end
        shown++;
      end
    endfunction
  endclass

  atu_scoreboard scoreboard;

endpackage
