`timescale 1ns/1ps

// Testbench infrastructure shared by the bench modules
package atu_tb_pkg;

  // Clock and time
  longint now_cycle = 0;
  real period_ns = 0.8889;

  // Error reporting
  int error_count = 0;
  int errors_shown = 0;
  int repeats [string];

  function automatic void error(string text);
    error_count++;
    if (errors_shown < 60) begin
      errors_shown++;
      $display("ERROR cycle %0d: %s", now_cycle, text);
    end else if (errors_shown == 60) begin
      errors_shown++;
      $display("ERROR cycle %0d: further errors are counted but not shown", now_cycle);
    end
  endfunction

  // An error that may recur in every cycle of a run: shown three times, then only counted
  function automatic void repeated_error(string kind, string text);
    if (!repeats.exists(kind)) begin
      repeats[kind] = 0;
    end
    repeats[kind]++;
    if (repeats[kind] <= 3) begin
      error(text);
    end else begin
      error_count++;
    end
  endfunction

  function automatic void report_repeats();
    foreach (repeats[kind]) begin
      if (repeats[kind] > 3) begin
        $display("ERROR %s: %0d times in all", kind, repeats[kind]);
      end
    end
  endfunction

  // Reproducible random numbers, xorshift64*, one generator for each user so that the
  // order in which processes run at an edge never changes a sequence
  class prng;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E3779B97F4A7C15;
      if (state == 0) begin
        state = 64'h2545F4914F6CDD1D;
      end
      void'(next());
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545F4914F6CDD1D;
    endfunction

    // Uniform in 0 to n-1
    function int below(int n);
      longint unsigned value;
      if (n <= 1) begin
        return 0;
      end
      value = next() >> 16;
      return int'(value % longint'(n));
    endfunction

    // True with a chance of percent out of 100
    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  longint unsigned run_seed = 1;

  // Media port behaviour, set by the tests
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_NEVER = 2;

  int cmd_ready_mode [4] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int wr_ready_mode [4] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int rd_valid_mode [4] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int rsp_ready_mode [4] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int ready_percent = 60;
  int read_latency = 3;
  int media_unpaired [4] = '{0, 0, 0, 0};
  int media_unpaired_commands [4] = '{0, 0, 0, 0};
  int media_unpaired_beats [4] = '{0, 0, 0, 0};
  int media_reads_owed [4] = '{0, 0, 0, 0};

  // Commands accepted on each channel while a test counts them, and the copy commands among them
  bit share_counting [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int share_total [4] = '{0, 0, 0, 0};
  int share_copy [4] = '{0, 0, 0, 0};

  // Reset edges. A reset takes hold by the third rising edge at which it is low, and a
  // port may stay closed for three more edges after it rises.
  localparam int RESET_CLOSED_EDGE = 3;
  localparam int RESET_OPEN_EDGE = 4;

  // AXI4-Lite operations
  typedef struct {
    int id;
    bit is_read;
    logic [17:0] addr;
    logic [31:0] data;
    bit barrier;
  } axi_op_t;

  typedef struct {
    bit done;
    bit dropped;
    logic [1:0] resp;
    logic [31:0] rdata;
    longint issue_cycle;
    longint done_cycle;
  } axi_result_t;

  axi_op_t axi_write_queue [$];
  axi_op_t axi_read_queue [$];
  axi_result_t axi_results [int];
  int axi_next_id = 1;
  localparam int WRITES_OUTSTANDING = 16;
  localparam int WRITES_WAITING = 4;
  localparam int TABLE_WRITE_SPACING = 16;
  int axi_max_outstanding = WRITES_OUTSTANDING;
  int axi_writes_outstanding = 0;
  int axi_reads_outstanding = 0;
  int axi_outstanding_peak = 0;
  int axi_waiting_peak = 0;
  int bready_mode = READY_ALWAYS;

  function automatic int axi_post_write(logic [17:0] addr, logic [31:0] data, bit barrier);
    axi_op_t op;
    axi_result_t result;
    op.id = axi_next_id;
    op.is_read = 1'b0;
    op.addr = addr;
    op.data = data;
    op.barrier = barrier;
    axi_next_id++;
    result.done = 1'b0;
    result.dropped = 1'b0;
    result.resp = 2'd0;
    result.rdata = 32'd0;
    result.issue_cycle = -1;
    result.done_cycle = -1;
    axi_results[op.id] = result;
    axi_write_queue.push_back(op);
    return op.id;
  endfunction

  function automatic int axi_post_read(logic [17:0] addr);
    axi_op_t op;
    axi_result_t result;
    op.id = axi_next_id;
    op.is_read = 1'b1;
    op.addr = addr;
    op.data = 32'd0;
    op.barrier = 1'b0;
    axi_next_id++;
    result.done = 1'b0;
    result.dropped = 1'b0;
    result.resp = 2'd0;
    result.rdata = 32'd0;
    result.issue_cycle = -1;
    result.done_cycle = -1;
    axi_results[op.id] = result;
    axi_read_queue.push_back(op);
    return op.id;
  endfunction

  function automatic bit axi_idle();
    return axi_write_queue.size() == 0 && axi_read_queue.size() == 0 && axi_writes_outstanding == 0 &&
           axi_reads_outstanding == 0;
  endfunction

endpackage
