`timescale 1ns/1ps

// Self-checking top-level testbench of atu_top
module atu_tb;

  import atu_tb_pkg::*;
  import atu_ref_model::*;

  localparam logic [11:0] WINDOW_STANDARD = 12'h5A3;
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_STREAM = 2;
  localparam int GEN_MIGRATION = 3;
  localparam int GEN_RANDOM = 4;
  localparam int GEN_SIDE = 5;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic judge = 1'b0;
  logic [11:0] window_value = WINDOW_STANDARD;
  int reset_edges_before = 0;
  int open_edges_before = 0;
  int reset_length = 0;
  bit reset_violation_shown = 1'b0;
  real high_ns = 0.444;
  real low_ns = 0.445;
  longint watchdog_limit = 600000;

  // Fabric ports
  logic fab_req_valid [4];
  logic fab_req_ready [4];
  logic [103:0] fab_req_hdr [4];
  logic fab_rsp_valid [4];
  logic fab_rsp_ready [4];
  logic [31:0] fab_rsp_data [4];

  // Media ports
  logic med_cmd_valid [4];
  logic med_cmd_ready [4];
  logic [95:0] med_cmd_data [4];
  logic med_wr_valid [4];
  logic med_wr_ready [4];
  logic [511:0] med_wr_data [4];
  logic med_rd_valid [4];
  logic med_rd_ready [4];
  logic [511:0] med_rd_data [4];

  // AXI4-Lite
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [17:0] s_axil_awaddr;
  logic [2:0] s_axil_awprot;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [17:0] s_axil_araddr;
  logic [2:0] s_axil_arprot;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic [8:0] scan_out;

  // Clock generation: axi_clk rises with every other clk edge
  initial begin
    real period;
    period = 0.8889;
    if ($value$plusargs("period_ns=%f", period)) begin
      period_ns = period;
    end
    period_ns = period;
    high_ns = real'(longint'(period * 500.0 + 0.5)) / 1000.0;
    low_ns = real'(longint'(period * 1000.0 + 0.5)) / 1000.0 - high_ns;
    forever begin
      #(low_ns);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  atu_top dut (
    .fab0_req_valid(fab_req_valid[0]), .fab0_req_ready(fab_req_ready[0]), .fab0_req_hdr(fab_req_hdr[0]),
    .fab0_rsp_valid(fab_rsp_valid[0]), .fab0_rsp_ready(fab_rsp_ready[0]), .fab0_rsp_data(fab_rsp_data[0]),
    .fab1_req_valid(fab_req_valid[1]), .fab1_req_ready(fab_req_ready[1]), .fab1_req_hdr(fab_req_hdr[1]),
    .fab1_rsp_valid(fab_rsp_valid[1]), .fab1_rsp_ready(fab_rsp_ready[1]), .fab1_rsp_data(fab_rsp_data[1]),
    .fab2_req_valid(fab_req_valid[2]), .fab2_req_ready(fab_req_ready[2]), .fab2_req_hdr(fab_req_hdr[2]),
    .fab2_rsp_valid(fab_rsp_valid[2]), .fab2_rsp_ready(fab_rsp_ready[2]), .fab2_rsp_data(fab_rsp_data[2]),
    .fab3_req_valid(fab_req_valid[3]), .fab3_req_ready(fab_req_ready[3]), .fab3_req_hdr(fab_req_hdr[3]),
    .fab3_rsp_valid(fab_rsp_valid[3]), .fab3_rsp_ready(fab_rsp_ready[3]), .fab3_rsp_data(fab_rsp_data[3]),
    .med0_cmd_valid(med_cmd_valid[0]), .med0_cmd_ready(med_cmd_ready[0]), .med0_cmd_data(med_cmd_data[0]),
    .med0_wr_valid(med_wr_valid[0]), .med0_wr_ready(med_wr_ready[0]), .med0_wr_data(med_wr_data[0]),
    .med0_rd_valid(med_rd_valid[0]), .med0_rd_ready(med_rd_ready[0]), .med0_rd_data(med_rd_data[0]),
    .med1_cmd_valid(med_cmd_valid[1]), .med1_cmd_ready(med_cmd_ready[1]), .med1_cmd_data(med_cmd_data[1]),
    .med1_wr_valid(med_wr_valid[1]), .med1_wr_ready(med_wr_ready[1]), .med1_wr_data(med_wr_data[1]),
    .med1_rd_valid(med_rd_valid[1]), .med1_rd_ready(med_rd_ready[1]), .med1_rd_data(med_rd_data[1]),
    .med2_cmd_valid(med_cmd_valid[2]), .med2_cmd_ready(med_cmd_ready[2]), .med2_cmd_data(med_cmd_data[2]),
    .med2_wr_valid(med_wr_valid[2]), .med2_wr_ready(med_wr_ready[2]), .med2_wr_data(med_wr_data[2]),
    .med2_rd_valid(med_rd_valid[2]), .med2_rd_ready(med_rd_ready[2]), .med2_rd_data(med_rd_data[2]),
    .med3_cmd_valid(med_cmd_valid[3]), .med3_cmd_ready(med_cmd_ready[3]), .med3_cmd_data(med_cmd_data[3]),
    .med3_wr_valid(med_wr_valid[3]), .med3_wr_ready(med_wr_ready[3]), .med3_wr_data(med_wr_data[3]),
    .med3_rd_valid(med_rd_valid[3]), .med3_rd_ready(med_rd_ready[3]), .med3_rd_data(med_rd_data[3]),
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready), .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot), .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb), .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready), .s_axil_bresp(s_axil_bresp), .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready), .s_axil_araddr(s_axil_araddr), .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready), .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .clk(clk), .axi_clk(axi_clk), .rst_n(rst_n), .axi_rst_n(axi_rst_n),
    .scan_en(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

  for (genvar c = 0; c < 4; c++) begin : g_media
    atu_tb_media #(.CHANNEL(c)) u_media (
      .clk(clk), .rst_n(rst_n), .judge(judge),
      .cmd_valid(med_cmd_valid[c]), .cmd_ready(med_cmd_ready[c]), .cmd_data(med_cmd_data[c]),
      .wr_valid(med_wr_valid[c]), .wr_ready(med_wr_ready[c]), .wr_data(med_wr_data[c]),
      .rd_valid(med_rd_valid[c]), .rd_ready(med_rd_ready[c]), .rd_data(med_rd_data[c])
    );
  end

  atu_tb_axi u_axi (
    .clk(clk), .rst_n(rst_n), .axi_clk(axi_clk), .axi_rst_n(axi_rst_n), .judge(judge),
    .awvalid(s_axil_awvalid), .awready(s_axil_awready), .awaddr(s_axil_awaddr), .awprot(s_axil_awprot),
    .wvalid(s_axil_wvalid), .wready(s_axil_wready), .wdata(s_axil_wdata), .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid), .bready(s_axil_bready), .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid), .arready(s_axil_arready), .araddr(s_axil_araddr), .arprot(s_axil_arprot),
    .rvalid(s_axil_rvalid), .rready(s_axil_rready), .rdata(s_axil_rdata), .rresp(s_axil_rresp)
  );

  // Edges of rst_n. The counts are updated after the edge, so every process reads the
  // same values at an edge.
  always @(posedge clk) begin
    reset_edges_before <= rst_n ? 0 : reset_edges_before + 1;
    open_edges_before <= !rst_n ? 0 : open_edges_before + 1;
    if (!rst_n) begin
      reset_length <= reset_edges_before + 1;
    end
  end

  // Edge of the present reset, counted from 1, or 0 while rst_n is high
  function automatic int reset_edge();
    return rst_n ? 0 : reset_edges_before + 1;
  endfunction

  // Edge since rst_n rose, counted from 1
  function automatic int open_edge();
    return !rst_n ? 0 : open_edges_before + 1;
  endfunction

  function automatic bit clk_closed();
    return reset_edge() >= RESET_CLOSED_EDGE;
  endfunction

  // The scoreboard's view of a reset changes half a cycle after the edge, when every
  // transfer of that edge has been recorded, whichever order the processes ran in
  always @(negedge clk) begin
    if (judge) begin
      if (reset_edges_before == 1) begin
        scoreboard.on_clk_reset(now_cycle - 1);
      end
      if (reset_edges_before == RESET_CLOSED_EDGE) begin
        scoreboard.on_clk_reset_hold(now_cycle - 1);
      end
      if (open_edges_before == 1) begin
        scoreboard.on_clk_reset_end(now_cycle - 1);
      end
    end
  end

  // The joint reset: an axi_clk edge at which both resets are low
  always @(posedge axi_clk) begin
    if (judge && !rst_n && !axi_rst_n) begin
      scoreboard.on_joint_reset(now_cycle);
    end
  end

  // Cycle count and the checks of the clk domain around a reset
  always @(posedge clk) begin
    now_cycle <= now_cycle + 1;
    if (judge) begin
      if (reset_edge() == 1) begin
        reset_violation_shown = 1'b0;
      end

      // Closed from the third edge of the reset
      if (clk_closed() && !reset_violation_shown) begin
        for (int i = 0; i < 4; i++) begin
          if (fab_req_ready[i] || fab_rsp_valid[i] || med_cmd_valid[i] || med_wr_valid[i] || med_rd_ready[i]) begin
            if (!reset_violation_shown) begin
              string what;
              what = fab_req_ready[i] ? "request ready of fabric port" : fab_rsp_valid[i] ? "fault valid of fabric port" :
                     med_cmd_valid[i] ? "command valid of media port" : med_wr_valid[i] ? "write data valid of media port" :
                     "read data ready of media port";
              error($sformatf("%s %0d is high at edge %0d of a reset of clk", what, i, reset_edge()));
            end
            reset_violation_shown = 1'b1;
          end
        end
      end

      // Open again by the fourth edge after the reset
      if (open_edge() == RESET_OPEN_EDGE && reset_length >= 16) begin
        for (int i = 0; i < 4; i++) begin
          if (fab_req_ready[i] !== 1'b1) begin
            error($sformatf("request ready of fabric port %0d is still low at edge %0d after rst_n rose", i, RESET_OPEN_EDGE));
          end
        end
      end

      if (now_cycle % 256 == 0) begin
        scoreboard.housekeeping();
      end
      if (now_cycle > watchdog_limit) begin
        error($sformatf("watchdog: the run passed %0d cycles", watchdog_limit));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Traffic generation
  int gen_mode = GEN_OFF;
  int gen_rate = 100;
  bit gen_enable [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int gen_phase = 0;
  int gen_rotation [4][4];
  int stream_blocks [4][$];
  int stream_position [4] = '{0, 0, 0, 0};
  int side_port = 0;
  logic [103:0] port_queue [4][$];
  int unsigned next_tag [4] = '{0, 0, 0, 0};
  int accepted [4] = '{0, 0, 0, 0};
  int ready_low_cycles [4] = '{0, 0, 0, 0};
  bit count_ready = 1'b0;
  int first_accept_edge [4] = '{0, 0, 0, 0};
  prng port_random [4];
  prng test_random;

  // Migration traffic targets
  int target_slice = 0;
  int target_segment = 1;
  int target_block = 0;
  int neighbour_block = 0;

  function automatic logic [11:0] source_of(int p);
    return 12'h100 + 12'(p);
  endfunction

  function automatic logic [23:0] opcode(bit write, int p);
    logic [15:0] attributes;
    attributes = 16'(port_random[p].next());
    return {attributes, 7'h08, write};
  endfunction

  function automatic logic [103:0] header(int p, bit write, int s, int segment, int block, int line);
    logic [15:0] tag;
    tag = 16'(next_tag[p]);
    next_tag[p]++;
    return make_header(opcode(write, p), tag, source_of(p),
                       fabric_address(window_value, segment, s, block, line, port_random[p].below(64)));
  endfunction

  function automatic logic [103:0] header_from(int p, bit write, logic [11:0] source, logic [51:0] address);
    logic [15:0] tag;
    tag = 16'(next_tag[p]);
    next_tag[p]++;
    return make_header(opcode(write, p), tag, source, address);
  endfunction

  function automatic bit line_busy(int s, int segment, int block, int line);
    longint key;
    key = scoreboard.line_key(s, segment, block, line);
    return scoreboard.line_inflight.exists(key) && scoreboard.line_inflight[key] > 0;
  endfunction

  // A write to a followed line only when no other write to it is in flight
  function automatic bit write_allowed(int s, int segment, int block, int line);
    if (!scoreboard.block_origin.exists(scoreboard.block_key(s, segment, block))) begin
      return 1'b1;
    end
    return !line_busy(s, segment, block, line);
  endfunction

  function automatic bit generate_request(int p, longint t, output logic [103:0] hdr);
    int s;
    int c;
    int b;
    int line;
    int pick;
    bit write;
    hdr = '0;
    case (gen_mode)
      GEN_WORKLOAD: begin
        s = int'((longint'(p) + t) % 4);
        c = int'((longint'(s) + t) % 4);
        if (gen_phase == 0) begin
          b = c + 4 * (gen_rotation[s][c] % 3);
        end else begin
          b = c + 4 * (gen_rotation[s][c] % 16);
        end
        gen_rotation[s][c]++;
        hdr = header(p, port_random[p].chance(25), s, 1, b, port_random[p].below(32768));
        return 1'b1;
      end
      GEN_STREAM: begin
        b = stream_blocks[p][stream_position[p]];
        stream_position[p] = (stream_position[p] + 1) % stream_blocks[p].size();
        hdr = header(p, 1'b0, p, b >> 9, b & 511, port_random[p].below(32768));
        return 1'b1;
      end
      GEN_SIDE: begin
        if (p != side_port) begin
          return 1'b0;
        end
        s = (p + 1 + int'(t % 3)) % 4;
        hdr = header(p, port_random[p].chance(25), s, 1, s + 4 * port_random[p].below(4), port_random[p].below(32768));
        return 1'b1;
      end
      GEN_MIGRATION: begin
        if (!port_random[p].chance(gen_rate)) begin
          return 1'b0;
        end
        pick = port_random[p].below(100);
        if (pick < 55) begin
          // the migrating block, below, inside and above the copy window
          int w;
          int r;
          w = scoreboard.w_bench;
          r = scoreboard.read_line_max + 1;
          if (r < w + 64) begin
            r = w + 64;
          end
          pick = port_random[p].below(3);
          if (pick == 0 && w > 0) begin
            line = port_random[p].below(w);
          end else if (pick == 1) begin
            line = w + port_random[p].below(r - w);
          end else begin
            line = r + 64 + port_random[p].below(LINES - r);
          end
          if (line >= LINES) begin
            line = LINES - 1 - port_random[p].below(64);
          end
          write = port_random[p].chance(50) && write_allowed(target_slice, target_segment, target_block, line);
          hdr = header(p, write, target_slice, target_segment, target_block, line);
        end else if (pick < 70) begin
          hdr = header(p, port_random[p].chance(40), target_slice, target_segment, neighbour_block, port_random[p].below(LINES));
        end else begin
          s = port_random[p].below(4);
          b = port_random[p].below(16);
          if (s == target_slice && b == target_block) begin
            b = (b + 1) % 16;
          end
          if (s == target_slice && b == neighbour_block) begin
            b = (b + 2) % 16;
          end
          hdr = header(p, port_random[p].chance(40), s, 1, b, port_random[p].below(LINES));
        end
        return 1'b1;
      end
      GEN_RANDOM: begin
        if (!port_random[p].chance(gen_rate)) begin
          return 1'b0;
        end
        hdr = random_header(p);
        return 1'b1;
      end
      default: begin
        return 1'b0;
      end
    endcase
  endfunction

  // Random request over the mapped, unmapped and refused parts of the tables
  function automatic logic [103:0] random_header(int p);
    int pick;
    int s;
    int b;
    int line;
    bit write;
    logic [11:0] source;
    pick = port_random[p].below(100);
    s = port_random[p].below(4);
    line = port_random[p].below(LINES);
    write = port_random[p].chance(35);
    source = source_of(p);
    // Faults before the owner check carry any source, so that every source bit reaches the fault ports
    if (pick < 3) begin
      return header_from(p, write, 12'(port_random[p].next()), fabric_address(window_value ^ 12'h001, 1, s, 0, line, 0));
    end
    if (pick < 6) begin
      return header_from(p, write, 12'(port_random[p].next()),
                         fabric_address(window_value, 0, s, port_random[p].below(512), line, 0));
    end
    if (pick < 8) begin
      return header_from(p, write, 12'(port_random[p].next()), fabric_address(window_value, 6, s, port_random[p].below(8), line, 0));
    end
    if (pick < 14) begin
      return header(p, write, s, 3, port_random[p].below(4), line);
    end
    if (pick < 17) begin
      return header(p, write, s, 2, port_random[p].below(6), line);
    end
    if (pick < 19) begin
      return header_from(p, write, 12'h123, fabric_address(window_value, 3, s, 1, line, 0));
    end
    b = port_random[p].below(16);
    if (gen_phase == 1 && s == target_slice && b == target_block) begin
      write = write && write_allowed(s, 1, b, line);
    end
    return header(p, write, s, 1, b, line);
  endfunction

  // Tags of the faults taken at each port, in order, while a test follows them
  bit record_faults = 1'b0;
  logic [15:0] fault_tags [4][$];

  // Fabric drivers and response monitors
  always @(posedge clk) begin
    logic [103:0] hdr;
    bit present;
    bit hold;
    for (int p = 0; p < 4; p++) begin
      if (judge) begin
        if ($isunknown(fab_req_ready[p]) || $isunknown(fab_rsp_valid[p])) begin
          error($sformatf("port %0d: a ready or valid is unknown", p));
        end
        if (fab_rsp_valid[p] && fab_rsp_ready[p]) begin
          if ($isunknown(fab_rsp_data[p])) begin
            error($sformatf("port %0d: fault %h has unknown bits", p, fab_rsp_data[p]));
          end else begin
            scoreboard.on_fault(p, fab_rsp_data[p], now_cycle);
            if (record_faults) begin
              fault_tags[p].push_back(fab_rsp_data[p][31:16]);
            end
          end
        end
        if (count_ready && !fab_req_ready[p]) begin
          ready_low_cycles[p]++;
        end
      end
      hold = fab_req_valid[p] && !(judge && fab_req_ready[p]);
      if (judge && fab_req_valid[p] && fab_req_ready[p]) begin
        scoreboard.on_request(p, fab_req_hdr[p], now_cycle);
        accepted[p]++;
        if (first_accept_edge[p] < 0 && rst_n) begin
          first_accept_edge[p] = open_edge();
        end
      end
      if (!hold) begin
        present = 1'b0;
        hdr = '0;
        if (port_queue[p].size() > 0) begin
          hdr = port_queue[p].pop_front();
          present = 1'b1;
        end else if (gen_enable[p] && gen_mode != GEN_OFF) begin
          present = generate_request(p, now_cycle + 1, hdr);
        end
        fab_req_valid[p] <= present;
        if (present) begin
          fab_req_hdr[p] <= hdr;
        end
      end
      fab_rsp_ready[p] <= rsp_ready_mode[p] == READY_ALWAYS ? 1'b1 :
                          rsp_ready_mode[p] == READY_RANDOM ? port_random[p].chance(ready_percent) : 1'b0;
    end
  end

  // Fault responses hold until their transfer, or until the reset has taken hold
  logic rsp_pending [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [31:0] rsp_last [4];
  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (judge && rsp_pending[p] && !clk_closed() && (!fab_rsp_valid[p] || fab_rsp_data[p] != rsp_last[p])) begin
        error($sformatf("port %0d: fault %h was withdrawn or changed before its transfer", p, rsp_last[p]));
      end
      rsp_pending[p] = fab_rsp_valid[p] && !fab_rsp_ready[p];
      rsp_last[p] = fab_rsp_data[p];
    end
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      fab_req_valid[p] = 1'b0;
      fab_req_hdr[p] = '0;
      fab_rsp_ready[p] = 1'b0;
      rsp_last[p] = '0;
      for (int c = 0; c < 4; c++) begin
        gen_rotation[p][c] = 0;
      end
    end
  end

  // Waiting
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit ports_quiet();
    for (int p = 0; p < 4; p++) begin
      if (port_queue[p].size() > 0 || fab_req_valid[p]) begin
        return 1'b0;
      end
    end
    return scoreboard.pending_count() == 0;
  endfunction

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!ports_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!ports_quiet()) begin
      error($sformatf("requests still in flight after %0d cycles", limit));
      scoreboard.report_pending(8);
    end
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b0;
    end
    gen_mode = GEN_OFF;
  endtask

  // AXI access
  task automatic wait_axi(int id);
    int waited;
    waited = 0;
    while (!axi_results[id].done && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    if (!axi_results[id].done) begin
      error($sformatf("AXI operation %0d never completed", id));
    end
  endtask

  task automatic axi_write(logic [17:0] addr, logic [31:0] data, output logic [1:0] resp);
    int id;
    id = axi_post_write(addr, data, 1'b0);
    wait_axi(id);
    resp = axi_results[id].resp;
  endtask

  task automatic axi_write_expect(logic [17:0] addr, logic [31:0] data, logic [1:0] expected);
    logic [1:0] resp;
    axi_write(addr, data, resp);
    if (resp !== expected) begin
      error($sformatf("AXI write of %h to %0h answered %0d, expected %0d", data, addr, resp, expected));
    end
  endtask

  task automatic axi_read(logic [17:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int id;
    id = axi_post_read(addr);
    wait_axi(id);
    data = axi_results[id].rdata;
    resp = axi_results[id].resp;
  endtask

  task automatic axi_read_expect(logic [17:0] addr, logic [31:0] expected, logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== expected_resp || data !== expected) begin
      error($sformatf("AXI read of %0h returned %h with response %0d, expected %h with %0d", addr, data, resp, expected,
                      expected_resp));
    end
  endtask

  task automatic wait_axi_idle(int limit);
    int waited;
    waited = 0;
    while (!axi_idle() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!axi_idle()) begin
      error($sformatf("AXI operations still open after %0d cycles", limit));
    end
  endtask

  // Whole-word write; the next WORD_EVEN waits for it, since the order in which the
  // control block reads WORD_EVEN and WORD_ODD is not given
  task automatic word_write(int s, int k, logic [27:0] even, logic [27:0] odd, logic [31:0] inject, logic [1:0] expected);
    int id;
    void'(axi_post_write(ADDR_WORD_EVEN, {4'd0, even}, 1'b1));
    void'(axi_post_write(ADDR_WORD_ODD, {4'd0, odd}, 1'b0));
    if (inject != 32'd0) begin
      void'(axi_post_write(ADDR_ECC_INJECT, inject, 1'b0));
    end
    id = axi_post_write(ADDR_WORD_WRITE, 32'((s << 11) | k), 1'b0);
    wait_axi(id);
    if (axi_results[id].resp !== expected) begin
      error($sformatf("WORD_WRITE of slice %0d word %0d answered %0d, expected %0d", s, k, axi_results[id].resp, expected));
    end
  endtask

  task automatic entry_write(int s, int e, logic [27:0] value, logic [1:0] expected);
    axi_write_expect(entry_address(s, e), {4'd0, value}, expected);
  endtask

  task automatic read_migration_status(output logic [31:0] status);
    logic [1:0] resp;
    axi_read(ADDR_MIG_STATUS, status, resp);
    if (resp !== RESP_OKAY) begin
      error($sformatf("MIG_STATUS read answered %0d", resp));
    end
  endtask

  // Tables used by the tests
  //   segment 1: blocks 0-63 at entries 96-159, writable, each on channel block % 4
  //   segment 2: blocks 0-3 at entries 160-163 in a segment that is not writable
  //   segment 3: blocks 0-7 at entries 168-175: invalid, foreign owner, not writable,
  //              plain, then two words for ECC tests
  //   segment 4: blocks 0-3 at entries 4094, 4095, 0 and 1 (the index wraps)
  //   segments 5 and 8: 512 blocks each at entries 200-711 and 712-1223
  //   segment 6: valid with no blocks; segment 7: two blocks, not writable
  logic [31:0] dir_plan [4][256];
  logic [27:0] entry_plan [4][4096];
  int word_plan [$];

  function automatic logic [13:0] media_of(int s, int b);
    return {2'(b % 4), 2'(s), 10'(b)};
  endfunction

  function automatic logic [13:0] new_media(int c, int k);
    return {2'(c), 2'd3, 10'(10'h300 + k)};
  endfunction

  function automatic void plan_standard();
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 256; i++) begin
        dir_plan[s][i] = 32'd0;
      end
      for (int e = 0; e < 4096; e++) begin
        entry_plan[s][e] = 28'd0;
      end
      dir_plan[s][1] = directory_word(1'b1, 1'b1, 96, 64);
      dir_plan[s][2] = directory_word(1'b1, 1'b0, 160, 4);
      dir_plan[s][3] = directory_word(1'b1, 1'b1, 168, 8);
      dir_plan[s][4] = directory_word(1'b1, 1'b1, 4094, 4);
      dir_plan[s][5] = directory_word(1'b1, 1'b1, 200, 512);
      dir_plan[s][6] = directory_word(1'b1, 1'b1, 1300, 0);
      dir_plan[s][7] = directory_word(1'b1, 1'b0, 1400, 2);
      dir_plan[s][8] = directory_word(1'b1, 1'b1, 712, 512);
      for (int b = 0; b < 64; b++) begin
        entry_plan[s][96 + b] = table_entry(1'b1, 1'b1, 12'hFFF, media_of(s, b));
      end
      for (int b = 0; b < 4; b++) begin
        entry_plan[s][160 + b] = table_entry(1'b1, 1'b1, 12'hFFF, {2'(b), 2'(s), 10'(10'h100 + b)});
        entry_plan[s][(4094 + b) % 4096] = table_entry(1'b1, 1'b1, 12'hFFF, {2'(b), 2'(s), 10'(10'h180 + b)});
      end
      entry_plan[s][168] = table_entry(1'b0, 1'b1, 12'h123, {2'd0, 2'(s), 10'h140});
      entry_plan[s][169] = table_entry(1'b1, 1'b1, 12'h123, {2'd1, 2'(s), 10'h141});
      entry_plan[s][170] = table_entry(1'b1, 1'b0, 12'hFFF, {2'd2, 2'(s), 10'h142});
      entry_plan[s][171] = table_entry(1'b1, 1'b1, 12'hFFF, {2'd3, 2'(s), 10'h143});
      entry_plan[s][172] = table_entry(1'b0, 1'b1, 12'hFFF, {2'd0, 2'(s), 10'h144});
      entry_plan[s][173] = table_entry(1'b1, 1'b1, 12'hFFF, {2'd1, 2'(s), 10'h145});
      entry_plan[s][174] = table_entry(1'b1, 1'b1, 12'hFFF, {2'd2, 2'(s), 10'h146});
      entry_plan[s][175] = table_entry(1'b1, 1'b1, 12'hFFF, {2'd3, 2'(s), 10'h147});
      entry_plan[s][1400] = table_entry(1'b1, 1'b1, 12'hFFF, {2'd0, 2'(s), 10'h150});
      entry_plan[s][1401] = table_entry(1'b1, 1'b1, 12'hFFF, {2'd1, 2'(s), 10'h151});
      for (int e = 200; e < 1224; e++) begin
        entry_plan[s][e] = table_entry(1'b1, 1'b1, 12'hFFF, {2'(s), 12'(e)});
      end
    end
    word_plan.delete();
  endfunction

  // Words to initialise, as slice * 2048 + word
  function automatic void plan_words(int s, int first_entry, int last_entry);
    for (int k = first_entry >> 1; k <= last_entry >> 1; k++) begin
      word_plan.push_back(s * 2048 + k);
    end
  endfunction

  // Power-on initialisation: the window, every directory word of every slice, and the
  // planned table words through WORD_WRITE
  int init_slices = 4;
  int init_directory_words = 256;

  task automatic initialise();
    int dir_index;
    int word_index;
    int last_word_write;
    int s;
    int k;
    int waited;
    logic [1:0] resp;
    axi_write(ADDR_WINDOW, {20'd0, window_value}, resp);
    dir_index = 0;
    word_index = 0;
    last_word_write = 0;
    waited = 0;
    while ((dir_index < init_slices * init_directory_words || word_index < word_plan.size()) && waited < 200000) begin
      if (axi_write_queue.size() < 2) begin
        if (word_index < word_plan.size() && (last_word_write == 0 || axi_results[last_word_write].done)) begin
          s = word_plan[word_index] / 2048;
          k = word_plan[word_index] % 2048;
          void'(axi_post_write(ADDR_WORD_EVEN, {4'd0, entry_plan[s][2 * k]}, 1'b0));
          void'(axi_post_write(ADDR_WORD_ODD, {4'd0, entry_plan[s][2 * k + 1]}, 1'b0));
          last_word_write = axi_post_write(ADDR_WORD_WRITE, 32'((s << 11) | k), 1'b0);
          word_index++;
        end else if (dir_index < init_slices * init_directory_words) begin
          s = dir_index % init_slices;
          k = dir_index / init_slices;
          void'(axi_post_write(directory_address(s, k), dir_plan[s][k], 1'b0));
          dir_index++;
        end
      end
      @(posedge clk);
      waited++;
    end
    wait_axi_idle(20000);
    $display("initialised: %0d directory words and %0d table words by cycle %0d", init_slices * init_directory_words,
             word_plan.size(), now_cycle);
  endtask

  // Resets change at a falling edge of clk, half a cycle from any sampling edge.
  // Outputs are judged from edge 16 of the power-on reset: the design registers its
  // reset on the way in, and 16 cycles is the shortest reset it must honour
  task automatic power_on();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    judge = 1'b1;
    repeat (24) @(posedge clk);
    while (axi_clk != 1'b0) begin
      @(posedge clk);
    end
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge clk);
  endtask

  // Reset of clk alone, low at exactly the given number of clk edges
  task automatic clk_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Reset of axi_clk alone, low at exactly the given number of axi_clk edges
  task automatic axi_reset(int cycles);
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge axi_clk);
    end
    @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  // Resets of both domains on a schedule of clk edges counted from an axi_clk edge, which
  // is edge 0, so axi_clk edges are the even ones. Each reset is given by the first and
  // last edge at which it is sampled low. axi_rst_n changes half a clk cycle after an
  // axi_clk edge, and rst_n half a cycle before the edge that first samples it.
  task automatic reset_schedule(int axi_first, int axi_last, int clk_first, int clk_last);
    int last;
    last = axi_last > clk_last ? axi_last : clk_last;
    @(posedge axi_clk);
    for (int k = 0; k <= last + 1; k++) begin
      @(negedge clk);
      rst_n = !(k + 1 >= clk_first && k + 1 <= clk_last);
      if (k % 2 == 0) begin
        axi_rst_n = !(k + 2 >= axi_first && k + 2 <= axi_last);
      end
      if (k < last + 1) begin
        @(posedge clk);
      end
    end
  endtask

  function automatic void set_media_ready(int mode);
    for (int c = 0; c < 4; c++) begin
      cmd_ready_mode[c] = mode;
      wr_ready_mode[c] = mode;
      rd_valid_mode[c] = mode;
    end
  endfunction

  // Requests of a test
  function automatic void send(int p, logic [103:0] hdr);
    port_queue[p].push_back(hdr);
  endfunction

  function automatic void send_block(int p, bit write, int s, int segment, int block, int line);
    port_queue[p].push_back(header(p, write, s, segment, block, line));
  endfunction

  // Migration start with the registers of the interface
  task automatic start_migration(int s, int segment, int block, logic [13:0] old_block, logic [13:0] new_block, int entry,
                                 logic [1:0] expected);
    logic [1:0] resp;
    axi_write(ADDR_MIG_BLOCK, 32'((s << 17) | (segment << 9) | block), resp);
    axi_write(ADDR_MIG_OLD, {18'd0, old_block}, resp);
    axi_write(ADDR_MIG_NEW, {18'd0, new_block}, resp);
    axi_write(ADDR_MIG_ENTRY, 32'(entry), resp);
    axi_read_expect(ADDR_MIG_BLOCK, 32'((s << 17) | (segment << 9) | block), RESP_OKAY);
    axi_read_expect(ADDR_MIG_OLD, {18'd0, old_block}, RESP_OKAY);
    axi_read_expect(ADDR_MIG_NEW, {18'd0, new_block}, RESP_OKAY);
    axi_read_expect(ADDR_MIG_ENTRY, 32'(entry), RESP_OKAY);
    axi_write_expect(ADDR_MIG_CONTROL, 32'd1, expected);
    $display("migration of slice %0d segment %0d block %0d from %h to %h started at cycle %0d", s, segment, block, old_block,
             new_block, now_cycle);
  endtask

  // Poll MIG_STATUS until a bit is set
  task automatic wait_migration(int status_bit, int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    status = 32'd0;
    while (!status[status_bit] && waited < limit) begin
      wait_cycles(500);
      waited += 500;
      read_migration_status(status);
    end
    if (!status[status_bit]) begin
      error($sformatf("MIG_STATUS bit %0d not set after %0d cycles (status %h, %0d lines copied)", status_bit, limit, status,
                      scoreboard.w_bench));
    end
  endtask

  task automatic wait_watermark(int lines, int limit);
    int waited;
    waited = 0;
    while (scoreboard.w_bench < lines && waited < limit) begin
      wait_cycles(16);
      waited += 16;
    end
    if (scoreboard.w_bench < lines) begin
      error($sformatf("the copy reached only %0d lines, waiting for %0d", scoreboard.w_bench, lines));
    end
  endtask

  // Read back every line of a block that the fabric wrote
  task automatic read_written_lines(int s, int segment, int block);
    int count;
    int p;
    longint base;
    base = scoreboard.line_key(s, segment, block, 0);
    count = 0;
    p = 0;
    foreach (scoreboard.line_value[key]) begin
      if ((key >> 15) == (base >> 15)) begin
        send_block(p, 1'b0, s, segment, block, int'(key & 32767));
        p = (p + 1) % 4;
        count++;
        if (count % 64 == 0) begin
          wait_quiet(4000);
        end
      end
    end
    wait_quiet(20000);
    $display("read back %0d written lines of slice %0d segment %0d block %0d", count, s, segment, block);
  endtask

  function automatic real cycles_to_ns(longint cycles);
    return real'(cycles) * period_ns;
  endfunction

  // Run: four translations per cycle on rotating permutations
  task automatic run_workload();
    longint start;
    longint write_start;
    longint finish;
    int writes_posted;
    int rate;
    int entry;
    int s;
    int writes_done;
    int writes_allowed;
    int write_rate;
    int backlog_max;
    int write_ids [$];
    longint post_cycles [$];
    longint answer_start;
    longint answer_end;
    longint latency_low;
    longint latency_high;
    logic [27:0] value;
    $display("workload: four ports send every cycle on rotating permutations of ports to slices and slices to channels,");
    $display("workload: first to 12 cached blocks per slice, then to 64 blocks per slice with entry writes through AXI");
    plan_standard();
    for (s = 0; s < 4; s++) begin
      plan_words(s, 96, 159);
    end
    initialise();
    gen_mode = GEN_WORKLOAD;
    gen_phase = 0;
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    wait_cycles(300);
    start = now_cycle;
    scoreboard.window_start = start;
    count_ready = 1'b1;
    $display("FIGURE workload_start_ns %0d", longint'(cycles_to_ns(start)));
    wait_cycles(1024);
    gen_phase = 1;

    // Entry writes at one per 16 cycles in each slice, posted whatever the slave does
    write_start = now_cycle;
    writes_posted = 0;
    backlog_max = 0;
    while (now_cycle < write_start + 2048) begin
      if ((now_cycle - write_start) % 4 == 0) begin
        s = writes_posted % 4;
        entry = 96 + test_random.below(64);
        value = entry_plan[s][entry];
        value[9] = ~value[9];
        entry_plan[s][entry] = value;
        write_ids.push_back(axi_post_write(entry_address(s, entry), {4'd0, value}, 1'b0));
        post_cycles.push_back(now_cycle);
        writes_posted++;
      end
      if (axi_write_queue.size() > backlog_max) begin
        backlog_max = axi_write_queue.size();
      end
      @(posedge clk);
    end
    finish = now_cycle;
    scoreboard.window_end = finish;
    count_ready = 1'b0;
    $display("FIGURE workload_end_ns %0d", longint'(cycles_to_ns(finish)));
    stop_traffic();
    wait_quiet(4000);
    wait_axi_idle(4000);

    // Table writes answered in the steady part of the write phase. The window starts 256
    // cycles into the phase and is shifted by the shortest time from post to response, so
    // that a write answered with a steady delay falls inside it exactly when it was posted
    // inside the same span.
    latency_low = 1000000;
    latency_high = 0;
    foreach (write_ids[i]) begin
      longint latency;
      latency = axi_results[write_ids[i]].done_cycle - post_cycles[i];
      latency_low = latency < latency_low ? latency : latency_low;
      latency_high = latency > latency_high ? latency : latency_high;
      if (axi_results[write_ids[i]].resp !== RESP_OKAY) begin
        error($sformatf("workload: entry write %0d answered %0d", i, axi_results[write_ids[i]].resp));
      end
    end
    answer_start = write_start + 256 + latency_low;
    answer_end = write_start + 2048 + latency_low;
    writes_done = 0;
    foreach (write_ids[i]) begin
      if (axi_results[write_ids[i]].done_cycle >= answer_start && axi_results[write_ids[i]].done_cycle < answer_end) begin
        writes_done++;
      end
    end
    writes_allowed = int'((answer_end - answer_start) / 4);
    rate = int'(longint'(scoreboard.translations_in_window) * 1000 / (finish - start));
    write_rate = int'(longint'(writes_done) * 1000 / (answer_end - answer_start));
    $display("FIGURE translations_per_kcycle %0d", rate);
    $display("FIGURE hit_latency_max %0d", scoreboard.hit_latency_max);
    $display("FIGURE miss_latency_max %0d", scoreboard.miss_latency_max);
    $display("FIGURE table_writes_per_kcycle %0d", write_rate);
    $display("workload: %0d translations in %0d cycles; %0d requests known to hit, %0d known to miss, %0d unclassified",
             scoreboard.translations_in_window, finish - start, scoreboard.sure_hits, scoreboard.sure_misses,
             scoreboard.unclassified);
    $display("workload: %0d entry writes answered in the %0d cycles from %0d, %0d posted at one per 16 cycles per slice",
             writes_done, answer_end - answer_start, answer_start, writes_allowed);
    $display("workload: entry writes took %0d to %0d cycles from post to response, %0d writes outstanding at most,",
             latency_low, latency_high, axi_outstanding_peak);
    $display("workload: at least %0d waiting to be sent on, %0d posted and not yet issued at most", axi_waiting_peak,
             backlog_max);
    $display("workload: fabric ready was low in %0d, %0d, %0d and %0d cycles of the window", ready_low_cycles[0],
             ready_low_cycles[1], ready_low_cycles[2], ready_low_cycles[3]);
    if (rate < 4000) begin
      error($sformatf("workload reached %0d translations per kcycle, the specification gives 4000", rate));
    end
    if (writes_done < writes_allowed) begin
      error($sformatf("workload: %0d table writes answered in the steady window, the posted rate allows %0d (%0d per kcycle, the specification gives 250)",
                      writes_done, writes_allowed, write_rate));
    end
    if (scoreboard.hit_latency_max > 12) begin
      error($sformatf("hit latency reached %0d cycles, the bound is 12", scoreboard.hit_latency_max));
    end
    if (scoreboard.miss_latency_max > 16) begin
      error($sformatf("miss latency reached %0d cycles, the bound is 16", scoreboard.miss_latency_max));
    end
    if (scoreboard.latency_max != 11) begin
      error($sformatf("latency without contention reached %0d cycles, the interface gives 11", scoreboard.latency_max));
    end
    if (scoreboard.sure_hits == 0 || scoreboard.sure_misses == 0) begin
      error("workload: the window holds no request known to hit or none known to miss");
    end
  endtask

  // Run: ports idle and no migration
  task automatic run_idle();
    longint start;
    int count_before;
    $display("idle: after initialisation the ports stay idle and no migration runs, for idle power");
    plan_standard();
    initialise();
    wait_cycles(200);
    count_before = scoreboard.commands_total + scoreboard.faults_total;
    start = now_cycle;
    $display("FIGURE idle_start_ns %0d", longint'(cycles_to_ns(start)));
    wait_cycles(2000);
    $display("FIGURE idle_end_ns %0d", longint'(cycles_to_ns(now_cycle)));
    if (scoreboard.commands_total + scoreboard.faults_total != count_before) begin
      error("idle: outputs moved while the ports were idle");
    end
  endtask

  // Run: migration under traffic
  task automatic run_migration();
    logic [13:0] old_block;
    logic [13:0] new_block;
    logic [27:0] value;
    logic [31:0] status;
    logic [1:0] resp;
    int entry;
    int neighbour;
    $display("migration: a block of slice 2 is copied while all four ports read and write below, inside and above the window;");
    $display("migration: back-to-back writes into the window, write data held back on the new channel, the neighbouring");
    $display("migration: entry written during and just after the copy, and writes queued behind a stalled old channel at the start");
    plan_standard();
    for (int s = 0; s < 4; s++) begin
      plan_words(s, 96, 111);
    end
    initialise();
    target_slice = 2;
    target_segment = 1;
    target_block = 9;
    neighbour_block = 8;
    entry = 96 + target_block;
    neighbour = 96 + neighbour_block;
    old_block = media_of(target_slice, target_block);
    new_block = new_media(3, 1);
    scoreboard.track_block(target_slice, target_segment, target_block, old_block);

    // Lines written before the copy
    for (int i = 0; i < 48; i++) begin
      send_block(i % 4, 1'b1, target_slice, target_segment, target_block, i * 97 % LINES);
    end
    wait_quiet(2000);

    // Writes that pass the input before the start and wait behind a stalled old channel,
    // queued behind writes of every slice to that channel, so that the first copy read
    // has a chance to overtake them at the egress arbiter
    cmd_ready_mode[old_block[13:12]] = READY_NEVER;
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 4; s++) begin
        if (s != target_slice) begin
          send_block(s, 1'b1, s, 1, 1 + 4 * (i % 2), 200 + i);
        end
      end
    end
    wait_cycles(20);
    send_block(0, 1'b1, target_slice, 1, 1, 300);
    send_block(1, 1'b1, target_slice, 1, 5, 300);
    send_block(2, 1'b1, target_slice, 1, 13, 300);
    send_block(3, 1'b1, target_slice, 1, 1, 301);
    wait_cycles(8);
    for (int i = 0; i < 4; i++) begin
      send_block(i, 1'b1, target_slice, target_segment, target_block, i);
    end
    send_block(0, 1'b1, target_slice, target_segment, target_block, 100);
    wait_cycles(40);
    start_migration(target_slice, target_segment, target_block, old_block, new_block, entry, RESP_OKAY);
    wait_cycles(300);
    cmd_ready_mode[old_block[13:12]] = READY_ALWAYS;
    wait_quiet(2000);

    // Traffic during the copy
    gen_mode = GEN_MIGRATION;
    gen_rate = 20;
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    wait_watermark(2048, 200000);

    // Refused accesses to the migrating entry and word
    value = entry_plan[target_slice][entry];
    entry_write(target_slice, entry, value, RESP_SLVERR);
    word_write(target_slice, entry >> 1, entry_plan[target_slice][entry & ~1], entry_plan[target_slice][entry | 1], 32'd0,
               RESP_SLVERR);
    axi_write_expect(ADDR_MIG_CONTROL, 32'd1, RESP_SLVERR);
    axi_write_expect(ADDR_MIG_CONTROL, 32'd2, RESP_SLVERR);

    // Back-to-back writes into the window from all four ports
    for (int round = 0; round < 3; round++) begin
      int w;
      wait_watermark(4096 + round * 4096, 200000);
      w = scoreboard.w_bench;
      for (int i = 0; i < 8; i++) begin
        for (int p = 0; p < 4; p++) begin
          if (write_allowed(target_slice, target_segment, target_block, w + i * 4 + p)) begin
            send_block(p, 1'b1, target_slice, target_segment, target_block, w + i * 4 + p);
          end
        end
      end
      wait_cycles(200);
    end

    // The neighbouring entry is written during the copy
    value = entry_plan[target_slice][neighbour];
    value[13:0] = media_of(target_slice, neighbour_block) ^ 14'h0200;
    entry_plan[target_slice][neighbour] = value;
    entry_write(target_slice, neighbour, value, RESP_OKAY);

    // Write data held back on the new channel while its command ready stays high
    wait_watermark(16384, 200000);
    // W must not pass a line whose data has not been accepted
    wr_ready_mode[new_block[13:12]] = READY_NEVER;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(100);
      read_migration_status(status);
    end
    if (int'(status[31:16]) > scoreboard.w_bench) begin
      error($sformatf("migration: W reads %0d with the write data of line %0d still held back", status[31:16],
                      scoreboard.w_bench));
    end
    wr_ready_mode[new_block[13:12]] = READY_ALWAYS;

    // The neighbour again as the copy ends, then the end of the migration
    wait_watermark(LINES, 300000);
    value[13:0] = value[13:0] ^ 14'h0100;
    entry_plan[target_slice][neighbour] = value;
    entry_write(target_slice, neighbour, value, RESP_OKAY);
    wait_migration(3, 20000);
    value[13:0] = value[13:0] ^ 14'h0080;
    entry_plan[target_slice][neighbour] = value;
    entry_write(target_slice, neighbour, value, RESP_OKAY);
    stop_traffic();
    wait_quiet(4000);

    // Both entries after the rewrite
    axi_read(entry_address(target_slice, entry), status, resp);
    if (status[13:0] != new_block || resp != RESP_OKAY) begin
      error($sformatf("migrated entry reads %h with response %0d, expected media block %h", status, resp, new_block));
    end
    axi_read_expect(entry_address(target_slice, neighbour), {4'd0, value}, RESP_OKAY);
    for (int p = 0; p < 4; p++) begin
      send_block(p, 1'b0, target_slice, target_segment, neighbour_block, p);
      send_block(p, 1'b1, target_slice, target_segment, target_block, 32000 + p);
    end
    wait_quiet(2000);
    read_written_lines(target_slice, target_segment, target_block);
    read_migration_status(status);
    if (status[0] || !status[3] || status[2]) begin
      error($sformatf("MIG_STATUS %h after the migration", status));
    end
  endtask

  // Run: resets of each domain alone
  task automatic run_resets();
    logic [13:0] old_block;
    logic [13:0] new_block;
    logic [31:0] data;
    logic [1:0] resp;
    int id;
    int held_id;
    int queued_ids [4];
    int entry;
    int copied_before;
    int waited;
    logic [31:0] count_before;
    longint start;
    $display("resets: rst_n alone in mid-traffic with a table write outstanding and in mid-copy, copy writes cut between");
    $display("resets: command and data, axi_rst_n alone during traffic and copying, minimum-length resets, and an access");
    $display("resets: in the first cycle after each reset ends");
    plan_standard();
    for (int s = 0; s < 4; s++) begin
      plan_words(s, 96, 111);
      plan_words(s, 160, 163);
      plan_words(s, 168, 171);
    end
    plan_words(0, 0, 1);
    initialise();
    target_slice = 1;
    target_segment = 1;
    target_block = 6;
    neighbour_block = 7;
    entry = 96 + target_block;
    old_block = media_of(target_slice, target_block);
    new_block = new_media(old_block[13:12], 2);
    scoreboard.track_block(target_slice, target_segment, target_block, old_block);

    // A corrected and an uncorrectable word in every slice, which the lookups count. In
    // slices 1 to 3 they lie clear of the blocks that are sent just after the reset.
    word_write(0, 50, entry_plan[0][100], entry_plan[0][101], 32'h0000_0041, RESP_OKAY);
    word_write(0, 52, entry_plan[0][104], entry_plan[0][105], 32'h0000_4B42, RESP_OKAY);
    for (int s = 1; s < 4; s++) begin
      word_write(s, 53, entry_plan[s][106], entry_plan[s][107], 32'h0000_0041, RESP_OKAY);
      word_write(s, 54, entry_plan[s][108], entry_plan[s][109], 32'h0000_4B42, RESP_OKAY);
    end

    // rst_n alone in mid-traffic, with a table write waiting for a stalled channel
    gen_mode = GEN_RANDOM;
    gen_rate = 60;
    gen_phase = 0;
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    wait_cycles(600);
    axi_read(ADDR_ECC_CORRECTED, data, resp);
    axi_read(ADDR_ECC_UNCORRECTABLE, count_before, resp);
    $display("resets: before the reset of clk, slice 0 counted %0d corrected and %0d uncorrectable words", data,
             count_before);
    if (data == 32'd0 || count_before == 32'd0) begin
      error("resets: the lookups of slice 0 counted no ECC errors before the reset");
    end
    for (int s = 1; s < 4; s++) begin
      axi_read(ADDR_ECC_CORRECTED + 18'(4 * s), data, resp);
      axi_read(ADDR_ECC_UNCORRECTABLE + 18'(4 * s), count_before, resp);
      if (data == 32'd0 || count_before == 32'd0) begin
        error($sformatf("resets: the lookups of slice %0d counted no ECC errors before the reset", s));
      end
    end

    // Every slice has commands stuck on channel 2 and a write waiting for them, so that
    // each response queue holds an entry at the reset
    cmd_ready_mode[2] = READY_NEVER;
    wait_cycles(20);
    id = axi_post_write(entry_address(0, 96 + 2), {4'd0, entry_plan[0][96 + 2]}, 1'b0);
    for (int s = 1; s < 4; s++) begin
      queued_ids[s] = axi_post_write(entry_address(s, 96 + 2), {4'd0, entry_plan[s][96 + 2]}, 1'b0);
    end
    queued_ids[0] = id;
    wait_cycles(60);
    for (int s = 0; s < 4; s++) begin
      if (axi_results[queued_ids[s]].issue_cycle < 0 || axi_results[queued_ids[s]].done) begin
        error($sformatf("resets: the table write to slice %0d was not outstanding when the reset began", s));
      end
    end
    $display("resets: rst_n low for 16 cycles at cycle %0d", now_cycle);
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b0;
    end
    clk_reset_with_access(16, held_id);
    cmd_ready_mode[2] = READY_ALWAYS;
    wait_axi(id);
    if (axi_results[id].resp !== RESP_SLVERR) begin
      error($sformatf("resets: the table write outstanding at the reset answered %0d, expected SLVERR", axi_results[id].resp));
    end
    wait_axi(held_id);
    if (axi_results[held_id].resp !== RESP_OKAY) begin
      error($sformatf("resets: the table write held over the reset answered %0d", axi_results[held_id].resp));
    end
    $display("resets: after rst_n the table write was accepted %0d cycles after the reset ended",
             axi_results[held_id].issue_cycle - clk_reset_end_cycle());

    // The counters restart at the reset. A request that waited at its port over the reset
    // may still meet one of the flipped words, and every such lookup ends in a command or
    // an ECC fault, so the scoreboard knows the counts.
    wait_quiet(2000);
    check_ecc_counters("resets: after the reset of clk");
    word_write(0, 50, entry_plan[0][100], entry_plan[0][101], 32'd0, RESP_OKAY);
    word_write(0, 52, entry_plan[0][104], entry_plan[0][105], 32'd0, RESP_OKAY);
    for (int s = 1; s < 4; s++) begin
      word_write(s, 53, entry_plan[s][106], entry_plan[s][107], 32'd0, RESP_OKAY);
      word_write(s, 54, entry_plan[s][108], entry_plan[s][109], 32'd0, RESP_OKAY);
    end
    wait_quiet(2000);
    axi_read_expect(entry_address(3, 96 + 1), {4'd0, entry_plan[3][96 + 1]}, RESP_OKAY);
    for (int s = 0; s < 4; s++) begin
      wait_axi(queued_ids[s]);
      word_write(s, (96 + 2) >> 1, entry_plan[s][96 + 2], entry_plan[s][96 + 3], 32'd0, RESP_OKAY);
    end

    // Table reads in every slice after the reset, two entries each so that a stale answer
    // from before the reset shows
    for (int s = 0; s < 4; s++) begin
      axi_read_expect(entry_address(s, 96 + 6), {4'd0, entry_plan[s][96 + 6]}, RESP_OKAY);
      axi_read_expect(entry_address(s, 96 + 7), {4'd0, entry_plan[s][96 + 7]}, RESP_OKAY);
    end
    table_read_across_reset();
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    wait_cycles(500);

    // axi_rst_n alone during traffic
    void'(axi_post_write(ADDR_WORD_EVEN, 32'h0123456, 1'b0));
    void'(axi_post_read(ADDR_ID));
    wait_cycles(1);
    start = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    axi_reset_with_access(16);
    if (accepted[0] + accepted[1] + accepted[2] + accepted[3] == start) begin
      error("resets: translation stopped during the reset of axi_clk alone");
    end
    axi_read_expect(ADDR_WINDOW, 32'd0, RESP_OKAY);
    axi_read_expect(ADDR_WORD_EVEN, 32'd0, RESP_OKAY);
    wait_cycles(200);
    stop_traffic();
    wait_quiet(2000);
    axi_write_expect(ADDR_WINDOW, {20'd0, window_value}, RESP_OKAY);

    // rst_n alone in mid-copy with writes below, inside and above the window
    start_migration(target_slice, target_segment, target_block, old_block, new_block, entry, RESP_OKAY);
    gen_mode = GEN_MIGRATION;
    gen_rate = 25;
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    wait_watermark(3000, 200000);
    $display("resets: rst_n low for 16 cycles in mid-copy at %0d lines", scoreboard.w_bench);
    clk_reset(16);
    wait_watermark(6000, 200000);
    copy_share_check(old_block[13:12]);

    // axi_rst_n alone while copying
    copied_before = scoreboard.w_bench;
    axi_reset_with_access(16);
    wait_cycles(400);
    if (scoreboard.w_bench == copied_before) begin
      error("resets: the copy stopped around the reset of axi_clk alone");
    end
    axi_write_expect(ADDR_WINDOW, {20'd0, window_value}, RESP_OKAY);

    // A copy write whose command is accepted and whose data is not
    wait_watermark(9000, 200000);
    wr_ready_mode[new_block[13:12]] = READY_NEVER;
    wait_cycles(100);
    // W may stand at a batch end, so wait for the next batch's writes
    waited = 0;
    while (media_unpaired_commands[new_block[13:12]] == 0 && waited < 2000) begin
      wait_cycles(10);
      waited += 10;
    end
    $display("resets: rst_n low with copy write data held back, %0d beats unpaired", media_unpaired[new_block[13:12]]);
    if (media_unpaired[new_block[13:12]] == 0) begin
      error("resets: no copy write command was waiting for its data");
    end
    clk_reset(20);
    wr_ready_mode[new_block[13:12]] = READY_ALWAYS;
    wait_watermark(12000, 200000);

    // The reverse: data accepted and its command not
    cmd_ready_mode[new_block[13:12]] = READY_NEVER;
    wait_cycles(100);
    waited = 0;
    while (media_unpaired_beats[new_block[13:12]] == 0 && waited < 2000) begin
      wait_cycles(10);
      waited += 10;
    end
    $display("resets: rst_n low with copy write commands held back, %0d beats unpaired", media_unpaired[new_block[13:12]]);
    if (media_unpaired_beats[new_block[13:12]] == 0) begin
      error("resets: no copy write data beat was waiting for its command");
    end
    clk_reset(16);
    cmd_ready_mode[new_block[13:12]] = READY_ALWAYS;

    // Copy reads in flight at a reset
    wait_watermark(15000, 200000);
    rd_valid_mode[old_block[13:12]] = READY_NEVER;
    wait_cycles(60);
    waited = 0;
    while (media_reads_owed[old_block[13:12]] < 8 && waited < 2000) begin
      wait_cycles(10);
      waited += 10;
    end
    $display("resets: rst_n low with %0d copy read beats owed", media_reads_owed[old_block[13:12]]);
    if (media_reads_owed[old_block[13:12]] == 0) begin
      error("resets: no copy read beat was owed at the reset");
    end
    clk_reset(16);
    rd_valid_mode[old_block[13:12]] = READY_ALWAYS;

    // Each reset alone, one right after the other: axi_rst_n is low at 20 axi_clk edges up
    // to edge 40, and rst_n at 20 clk edges from edge 42 or 43. No edge samples both low.
    resets_in_turn("axi_rst_n then rst_n at the edge after", 2, 40, 42, 61, entry);
    resets_in_turn("axi_rst_n then rst_n one edge later", 2, 40, 43, 62, entry);

    // The other order: rst_n low from edge 2 to 21 and axi_rst_n from edge 22
    resets_in_turn("rst_n then axi_rst_n at the edge after", 22, 60, 2, 21, entry);

    wait_watermark(LINES, 400000);
    wait_migration(3, 20000);
    stop_traffic();
    wait_quiet(4000);
    if (media_unpaired[new_block[13:12]] != 0 || media_reads_owed[old_block[13:12]] != 0) begin
      error($sformatf("resets: after the migration the media ports hold %0d unpaired halves and %0d owed read beats",
                      media_unpaired[new_block[13:12]], media_reads_owed[old_block[13:12]]));
    end
    read_written_lines(target_slice, target_segment, target_block);
    axi_read(ADDR_STATUS, data, resp);
    if (data[0] !== 1'b0) begin
      error($sformatf("resets: STATUS reads %h after the resets", data));
    end
    joint_reset_by_one_edge();
  endtask

  // Each reset alone, on the schedule given, in mid-copy with traffic running. The window,
  // the migration and the protection of its entry must come through both. An entry write
  // to slice 0 entry 0 shows that no other entry has taken over the protection.
  task automatic resets_in_turn(string name, int axi_first, int axi_last, int clk_first, int clk_last, int entry);
    logic [31:0] status;
    int w_before;
    read_migration_status(status);
    w_before = int'(status[31:16]);
    $display("resets: %s, axi_rst_n low at edges %0d to %0d and rst_n at %0d to %0d, W %0d", name, axi_first, axi_last,
             clk_first, clk_last, w_before);
    reset_schedule(axi_first, axi_last, clk_first, clk_last);
    wait_cycles(8);
    read_migration_status(status);
    if (status[0] !== 1'b1 || int'(status[31:16]) < w_before) begin
      error($sformatf("resets: %s: MIG_STATUS %h, the migration was active with W %0d before the resets", name, status,
                      w_before));
    end
    for (int p = 0; p < 4; p++) begin
      send_block(p, 1'b0, p, 1, (p + 8) % 16, 32 + p);
    end
    entry_write(target_slice, entry, entry_plan[target_slice][entry], RESP_SLVERR);
    entry_write(0, 0, entry_plan[0][0], RESP_OKAY);
    axi_write_expect(ADDR_WINDOW, {20'd0, window_value}, RESP_OKAY);
    wait_cycles(200);
  endtask

  // rst_n low from edge 2 to 21 and axi_rst_n from edge 20, so that the axi_clk edge 20
  // samples both low: the joint reset, which clears the window and the migration. The
  // migration is held before its first copy read, so no copy traffic is cut by the reset.
  task automatic joint_reset_by_one_edge();
    logic [13:0] old_block;
    logic [13:0] new_block;
    int block;
    int entry;
    logic [31:0] status;
    block = 9;
    old_block = media_of(target_slice, block);
    new_block = new_media(old_block[13:12], 3);
    entry = 96 + block;
    cmd_ready_mode[old_block[13:12]] = READY_NEVER;
    start_migration(target_slice, target_segment, block, old_block, new_block, entry, RESP_OKAY);
    word_write(target_slice, entry >> 1, entry_plan[target_slice][entry & ~1], entry_plan[target_slice][entry | 1], 32'd0,
               RESP_SLVERR);
    $display("resets: rst_n low at edges 2 to 21 and axi_rst_n from edge 20, with a migration active");
    reset_schedule(20, 58, 2, 21);
    cmd_ready_mode[old_block[13:12]] = READY_ALWAYS;
    wait_cycles(8);
    read_migration_status(status);
    if (status !== 32'd0) begin
      error($sformatf("resets: MIG_STATUS reads %h after the joint reset", status));
    end
    axi_read_expect(ADDR_WINDOW, 32'd0, RESP_OKAY);

    // Requests in the old window now fault as out of window
    for (int p = 0; p < 4; p++) begin
      send_block(p, 1'b0, p, 1, (p + 8) % 16, 40 + p);
    end
    wait_quiet(2000);
    word_write(target_slice, entry >> 1, entry_plan[target_slice][entry & ~1], entry_plan[target_slice][entry | 1], 32'd0,
               RESP_OKAY);
  endtask

  // Channel c, which the copy uses, saturated by reads from all four slices. The slices
  // have priority there, and the engine gets one grant in four while it waits.
  task automatic copy_share_check(int c);
    bit enabled [4];
    int b;
    for (int p = 0; p < 4; p++) begin
      enabled[p] = gen_enable[p];
      gen_enable[p] = 1'b0;
    end
    for (int i = 0; i < 160; i++) begin
      for (int p = 0; p < 4; p++) begin
        b = c + 4 * (i % 4);
        if (p == target_slice && b == target_block) begin
          b = (b + 8) % 16;
        end
        send_block(p, 1'b0, p, 1, b, i);
      end
    end
    wait_cycles(100);
    share_total[c] = 0;
    share_copy[c] = 0;
    share_counting[c] = 1'b1;
    wait_cycles(400);
    share_counting[c] = 1'b0;
    $display("resets: channel %0d saturated by the slices took %0d commands in 400 cycles, %0d of them copy commands", c,
             share_total[c], share_copy[c]);
    if (share_copy[c] == 0 || share_copy[c] * 4 > share_total[c] + 4) begin
      error($sformatf("resets: the copy engine took %0d of %0d grants on channel %0d while the slices waited, expected one in four",
                      share_copy[c], share_total[c], c));
    end
    wait_quiet(4000);
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = enabled[p];
    end
  endtask

  // ECC counters of every slice against the lookups that the scoreboard has seen
  task automatic check_ecc_counters(string when);
    for (int s = 0; s < 4; s++) begin
      axi_read_expect(ADDR_ECC_CORRECTED + 18'(4 * s), 32'(scoreboard.corrected_by_slice[s]), RESP_OKAY);
      axi_read_expect(ADDR_ECC_UNCORRECTABLE + 18'(4 * s), 32'(scoreboard.uncorrectable_by_slice[s]), RESP_OKAY);
    end
    $display("%s, the lookups of slices 0 to 3 counted %0d, %0d, %0d and %0d corrected words", when,
             scoreboard.corrected_by_slice[0], scoreboard.corrected_by_slice[1], scoreboard.corrected_by_slice[2],
             scoreboard.corrected_by_slice[3]);
  endtask

  // rst_n alone with requests and a table write offered for the first cycle after it
  task automatic clk_reset_with_access(int cycles, output int id);
    int read_id;
    int count_before [4];
    logic [27:0] value;
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      count_before[p] = accepted[p];
      first_accept_edge[p] = -1;
      send_block(p, p[0], (p + 1) % 4, 1, p + 4, 7);
    end
    value = entry_plan[3][96 + 1];
    value[13:0] = value[13:0] ^ 14'h0220;
    entry_plan[3][96 + 1] = value;
    id = axi_post_write(entry_address(3, 96 + 1), {4'd0, value}, 1'b0);
    read_id = axi_post_read(ADDR_STATUS);
    repeat (cycles - 4) @(negedge clk);
    rst_n = 1'b1;
    if (!axi_results[read_id].done || axi_results[read_id].rdata[0] !== 1'b1) begin
      error($sformatf("resets: STATUS read during the reset of clk gave %h (done %0d)", axi_results[read_id].rdata,
                      axi_results[read_id].done));
    end
    if (axi_results[id].issue_cycle >= 0) begin
      error("resets: a table write was accepted while clk was in reset");
    end
    for (int p = 0; p < 4; p++) begin
      if (accepted[p] != count_before[p]) begin
        error($sformatf("resets: port %0d accepted a request during the reset", p));
      end
    end

    // The requests offered in the first cycle after the reset are taken by its fourth edge
    wait_cycles(8);
    for (int p = 0; p < 4; p++) begin
      $display("resets: port %0d accepted its first request at edge %0d after rst_n rose", p, first_accept_edge[p]);
      if (first_accept_edge[p] < 1 || first_accept_edge[p] > RESET_OPEN_EDGE) begin
        error($sformatf("resets: port %0d took its first request after the reset at edge %0d, the interface allows %0d",
                        p, first_accept_edge[p], RESET_OPEN_EDGE));
      end
      first_accept_edge[p] = 0;
    end
  endtask

  // A table read with rst_n alone falling 0 to READ_RESET_OFFSETS - 1 clk edges after its
  // address handshake, so that the reset meets it in every stage from the slave to the
  // slice and back. Each read must be answered: before the reset with the entry, or after
  // it with the entry or with SLVERR and zero data (lost to the reset). Some offset must
  // lose the read, or the answer to a lost read was not seen.
  localparam int READ_RESET_OFFSETS = 24;

  task automatic table_read_across_reset();
    int id;
    int s;
    int e;
    int waited;
    int answered_before;
    int made_after;
    int lost;
    longint reset_start;
    logic [31:0] expected;
    answered_before = 0;
    made_after = 0;
    lost = 0;
    for (int k = 0; k < READ_RESET_OFFSETS; k++) begin
      s = k % 4;
      e = 96 + 6 + (k / 4) % 2;
      expected = {4'd0, entry_plan[s][e]};
      id = axi_post_read(entry_address(s, e));
      waited = 0;
      while (axi_results[id].issue_cycle < 0 && waited < 1000) begin
        @(posedge clk);
        waited++;
      end
      if (axi_results[id].issue_cycle < 0) begin
        error($sformatf("resets: the table read of slice %0d entry %0d was not taken", s, e));
        return;
      end
      repeat (k) @(posedge clk);
      reset_start = now_cycle;
      clk_reset(16);
      wait_axi(id);
      if (!axi_results[id].done) begin
        error($sformatf("resets: the table read of slice %0d with rst_n falling %0d edges after its address was never answered",
                        s, k));
        return;
      end
      if (axi_results[id].done_cycle <= reset_start) begin
        answered_before++;
        if (axi_results[id].resp !== RESP_OKAY || axi_results[id].rdata !== expected) begin
          error($sformatf("resets: the table read of slice %0d entry %0d answered %h with response %0d before the reset, expected %h",
                          s, e, axi_results[id].rdata, axi_results[id].resp, expected));
        end
      end else if (axi_results[id].resp === RESP_SLVERR && axi_results[id].rdata === 32'd0) begin
        lost++;
      end else if (axi_results[id].resp === RESP_OKAY && axi_results[id].rdata === expected) begin
        made_after++;
      end else begin
        error($sformatf("resets: the table read of slice %0d entry %0d across the reset answered %h with response %0d, expected %h or SLVERR with zero data",
                        s, e, axi_results[id].rdata, axi_results[id].resp, expected));
      end
    end
    $display("resets: table reads with rst_n falling 0 to %0d edges after the address: %0d answered before the reset, %0d lost to it, %0d answered with the entry after it began",
             READ_RESET_OFFSETS - 1, answered_before, lost, made_after);
    if (lost == 0) begin
      error("resets: no table read was lost to a reset of clk, so the answer to a lost read was not seen");
    end
  endtask

  function automatic longint clk_reset_end_cycle();
    return scoreboard.last_reset_end;
  endfunction

  // axi_rst_n alone with a read offered for the first axi_clk cycle after it
  task automatic axi_reset_with_access(int cycles);
    int id;
    int edge_taken;
    longint released;
    @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge axi_clk);
    end
    id = axi_post_read(ADDR_ID);
    @(negedge clk);
    axi_rst_n = 1'b1;
    released = now_cycle;
    wait_axi(id);
    if (axi_results[id].dropped || axi_results[id].rdata !== ID_VALUE) begin
      error($sformatf("resets: the ID read just after the reset of axi_clk returned %h", axi_results[id].rdata));
    end

    // released is the clk edge after the last low axi_clk edge, so axi_clk edge j after
    // the reset is clk edge released - 1 + 2j
    edge_taken = int'((axi_results[id].issue_cycle - released + 1) / 2);
    $display("resets: after axi_rst_n the first read was accepted at axi_clk edge %0d", edge_taken);
    if (edge_taken > RESET_OPEN_EDGE) begin
      error($sformatf("resets: the read offered in the first cycle after axi_rst_n rose was taken at axi_clk edge %0d, the interface allows %0d",
                      edge_taken, RESET_OPEN_EDGE));
    end
  endtask

  // Segment 200 of every slice maps 128 blocks at entries 1536 to 1663, owned by the
  // source of the port above the slice. Its segment bit 7 is set, so the top tag bit is
  // used. Word 768 + k carries one flipped bit at position k, so every lookup of the
  // segment that reads its bank reports a corrected word, and a hit reports none.
  localparam int FLIPPED_SEGMENT = 200;
  localparam int FLIPPED_BASE = 1536;
  localparam int FLIPPED_BLOCKS = 128;

  function automatic void plan_flipped_segment();
    for (int s = 0; s < 4; s++) begin
      dir_plan[s][FLIPPED_SEGMENT] = directory_word(1'b1, 1'b1, FLIPPED_BASE, FLIPPED_BLOCKS);
      for (int b = 0; b < FLIPPED_BLOCKS; b++) begin
        entry_plan[s][FLIPPED_BASE + b] = table_entry(1'b1, 1'b1, source_of(s), {2'((b + s) % 4), 2'(s), 10'(10'h200 + b)});
      end
    end
  endfunction

  task automatic write_flipped_words();
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < FLIPPED_BLOCKS / 2; k++) begin
        word_write(s, FLIPPED_BASE / 2 + k, entry_plan[s][FLIPPED_BASE + 2 * k], entry_plan[s][FLIPPED_BASE + 2 * k + 1],
                   32'h40 | 32'(k), RESP_OKAY);
      end
    end
  endtask

  // Table reads correct a flipped bit at every position of the word: data bits 27:0 in
  // the even entry, 55:28 in the odd one, and the check bits
  task automatic table_decoder_sweep();
    int e;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < FLIPPED_BLOCKS / 2; k++) begin
        e = FLIPPED_BASE + 2 * k + ((k >= 28 && k < 56) || k[0] ? 1 : 0);
        axi_read_expect(entry_address(s, e), {4'd0, entry_plan[s][e]}, RESP_OKAY);
      end
    end
    $display("faults: table reads corrected a flipped bit at each of the 64 word positions in every slice");
  endtask

  // Read of the flipped segment from port p to slice p, with its tag kept for the
  // corrected flag of its command
  function automatic void send_flipped(int p, int block, logic [11:0] source, ref int tags [4][$]);
    logic [103:0] hdr;
    hdr = header_from(p, 1'b0, source, fabric_address(window_value, FLIPPED_SEGMENT, p, block, block, 0));
    scoreboard.watch(p, int'(hdr[79:64]));
    tags[p].push_back(int'(hdr[79:64]));
    send(p, hdr);
  endfunction

  // Misses that the corrected flag shows among the watched commands of each slice
  function automatic int misses_seen(int p, ref int tags [4][$]);
    int count;
    count = 0;
    foreach (tags[p][i]) begin
      if (scoreboard.watch_corrected[(p << 16) | tags[p][i]]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Cache behaviour through the corrected flag and the ECC counters, in every slice at
  // once. 64 distinct misses fill every entry, and then all of them hit. 64 more blocks
  // then replace one entry each, so that the round-robin victim passes every entry once,
  // and all of them hit in turn. Refused reads, which never fill, find the first 64 gone.
  task automatic cache_check();
    int tags [4][$];
    logic [31:0] count_before [4];
    logic [31:0] count;
    logic [1:0] resp;
    int misses;
    $display("faults: cache fill, hits and replacement in every slice, seen through the corrected flag and ECC_CORRECTED");
    for (int s = 0; s < 4; s++) begin
      axi_write_expect(directory_address(s, FLIPPED_SEGMENT), dir_plan[s][FLIPPED_SEGMENT], RESP_OKAY);
      axi_read(ADDR_ECC_CORRECTED + 18'(4 * s), count_before[s], resp);
    end

    // Each set of 64 blocks misses and then hits
    for (int round = 0; round < 4; round++) begin
      for (int p = 0; p < 4; p++) begin
        tags[p].delete();
        for (int b = 0; b < 64; b++) begin
          send_flipped(p, (round / 2) * 64 + b, source_of(p), tags);
        end
      end
      wait_quiet(2000);
      for (int p = 0; p < 4; p++) begin
        misses = misses_seen(p, tags);
        if (misses != (round % 2 == 0 ? 64 : 0)) begin
          error($sformatf("faults: slice %0d missed %0d of blocks %0d to %0d on their %s read", p, misses, (round / 2) * 64,
                          (round / 2) * 64 + 63, round % 2 == 0 ? "first" : "second"));
        end
      end
    end

    // Refused reads of the replaced blocks
    for (int p = 0; p < 4; p++) begin
      tags[p].delete();
      for (int b = 0; b < 64; b++) begin
        send_flipped(p, b, 12'h123, tags);
      end
    end
    wait_quiet(2000);
    for (int s = 0; s < 4; s++) begin
      axi_read(ADDR_ECC_CORRECTED + 18'(4 * s), count, resp);
      if (count - count_before[s] != 32'd192) begin
        error($sformatf("faults: ECC_CORRECTED of slice %0d rose by %0d, expected 128 fills and 64 refused misses", s,
                        count - count_before[s]));
      end
    end
  endtask

  // Run: fault codes, their order, ECC and media block reuse
  task automatic run_faults();
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] data;
    logic [1:0] resp;
    logic [13:0] old_block;
    logic [13:0] new_block;
    logic [27:0] value;
    int id;
    int entry;
    $display("faults: every fault code and their order, write permission on hits and misses, single and double errors by");
    $display("faults: injection, a double error beside a migrating entry with repair and retry, and media block reuse");
    plan_standard();
    for (int s = 0; s < 4; s++) begin
      plan_words(s, 96, 111);
    end
    plan_words(0, 160, 163);
    plan_words(0, 168, 175);
    plan_words(0, 4094, 4095);
    plan_words(0, 0, 1);
    plan_words(0, 1400, 1401);
    plan_flipped_segment();
    initialise();
    write_flipped_words();
    table_decoder_sweep();
    cache_check();

    // Window, directory and count
    send(0, header_from(0, 1'b0, source_of(0), fabric_address(window_value ^ 12'h800, 1, 0, 1, 0, 0)));
    send(1, header_from(1, 1'b1, source_of(1), fabric_address(12'h000, 0, 0, 0, 0, 0)));
    send_block(2, 1'b0, 0, 0, 3, 0);
    send_block(3, 1'b1, 0, 6, 0, 0);
    send_block(0, 1'b0, 0, 1, 64, 0);
    send_block(1, 1'b0, 0, 2, 4, 0);
    send_block(2, 1'b0, 0, 4, 0, 0);
    send_block(3, 1'b0, 0, 4, 2, 0);
    send_block(0, 1'b0, 0, 4, 3, 0);
    wait_quiet(1000);

    // Entry valid, owner and write permission, on misses and then on hits
    for (int round = 0; round < 2; round++) begin
      send_block(0, 1'b0, 0, 3, 0, round);
      send_block(1, 1'b0, 0, 3, 1, round);
      send(2, header_from(2, 1'b0, 12'h123, fabric_address(window_value, 3, 0, 1, round, 0)));
      send_block(3, 1'b1, 0, 3, 2, round);
      send_block(0, 1'b0, 0, 3, 2, round);
      send_block(1, 1'b1, 0, 2, 1, round);
      send_block(2, 1'b0, 0, 2, 1, round);
      send_block(3, 1'b1, 0, 3, 3, round);
      wait_quiet(1000);
      send(0, header_from(0, 1'b1, 12'h123, fabric_address(window_value, 3, 0, 1, round, 0)));
      send(1, header_from(1, 1'b0, 12'h456, fabric_address(window_value, 3, 0, 1, round, 0)));
      send_block(2, 1'b1, 0, 2, 2, round);
      send_block(3, 1'b1, 0, 3, 2, round);
      wait_quiet(1000);
    end

    // Single error: the first lookup after the write is a miss and reports the correction.
    // WORD_EVEN and WORD_ODD keep the last word written.
    axi_read(ADDR_ECC_CORRECTED, count_before, resp);
    word_write(0, 87, entry_plan[0][174], entry_plan[0][175], 32'h0000_0045, RESP_OKAY);
    axi_read_expect(ADDR_ECC_INJECT, 32'd0, RESP_OKAY);
    axi_read_expect(ADDR_WORD_EVEN, {4'd0, entry_plan[0][174]}, RESP_OKAY);
    axi_read_expect(ADDR_WORD_ODD, {4'd0, entry_plan[0][175]}, RESP_OKAY);
    id = scoreboard.corrected_seen;
    send_block(0, 1'b0, 0, 3, 6, 0);
    wait_quiet(1000);
    if (scoreboard.corrected_seen != id + 1) begin
      error("faults: the first lookup of a word with one flipped bit did not set the corrected flag");
    end
    axi_read(ADDR_ECC_CORRECTED, count_after, resp);
    if (count_after != count_before + 1) begin
      error($sformatf("faults: ECC_CORRECTED of slice 0 went from %0d to %0d after one corrected lookup", count_before, count_after));
    end
    axi_read_expect(entry_address(0, 174), {4'd0, entry_plan[0][174]}, RESP_OKAY);
    axi_read_expect(entry_address(0, 175), {4'd0, entry_plan[0][175]}, RESP_OKAY);

    // Table reads of the corrected word are not counted
    axi_read_expect(ADDR_ECC_CORRECTED, count_after, RESP_OKAY);

    // A flipped check bit, then an entry write that clears it and injects a data bit
    word_write(0, 87, entry_plan[0][174], entry_plan[0][175], 32'h0000_007C, RESP_OKAY);
    send_block(1, 1'b0, 0, 3, 7, 0);
    wait_quiet(1000);
    axi_write_expect(ADDR_ECC_INJECT, 32'h0000_0050, RESP_OKAY);
    entry_write(0, 175, entry_plan[0][175], RESP_OKAY);
    send_block(2, 1'b0, 0, 3, 7, 1);
    send_block(3, 1'b0, 0, 3, 6, 1);
    wait_quiet(1000);
    word_write(0, 87, entry_plan[0][174], entry_plan[0][175], 32'd0, RESP_OKAY);

    // Double error: every lookup faults and counts, reads and entry writes are refused
    axi_read(ADDR_ECC_UNCORRECTABLE, count_before, resp);
    word_write(0, 86, entry_plan[0][172], entry_plan[0][173], 32'h0000_4A43, RESP_OKAY);
    for (int p = 0; p < 4; p++) begin
      send_block(p, 1'b0, 0, 3, 4 + (p % 2), p);
    end
    wait_quiet(1000);
    axi_read(ADDR_ECC_UNCORRECTABLE, count_after, resp);
    if (count_after != count_before + 4) begin
      error($sformatf("faults: ECC_UNCORRECTABLE of slice 0 went from %0d to %0d after four uncorrectable lookups", count_before, count_after));
    end
    axi_read_expect(entry_address(0, 173), 32'd0, RESP_SLVERR);
    axi_write_expect(ADDR_TABLE_ERROR, 32'hF, RESP_OKAY);
    axi_read_expect(ADDR_TABLE_ERROR, 32'd0, RESP_OKAY);
    entry_write(0, 173, entry_plan[0][173], RESP_SLVERR);
    axi_read_expect(ADDR_TABLE_ERROR, 32'd1, RESP_OKAY);

    // Neither the table read nor the refused read-modify-write is counted
    axi_read_expect(ADDR_ECC_UNCORRECTABLE, count_after, RESP_OKAY);
    axi_write_expect(ADDR_TABLE_ERROR, 32'd1, RESP_OKAY);
    axi_read_expect(ADDR_TABLE_ERROR, 32'd0, RESP_OKAY);
    word_write(0, 86, entry_plan[0][172], entry_plan[0][173], 32'd0, RESP_OKAY);
    send_block(0, 1'b0, 0, 3, 4, 9);
    send_block(1, 1'b0, 0, 3, 5, 9);
    wait_quiet(1000);

    // Order of faults: a write to a segment that is not writable, on a word with a double error
    word_write(0, 700, entry_plan[0][1400], entry_plan[0][1401], 32'h0000_4241, RESP_OKAY);
    send_block(2, 1'b1, 0, 7, 0, 0);
    send_block(3, 1'b0, 0, 7, 1, 0);
    wait_quiet(1000);
    word_write(0, 700, entry_plan[0][1400], entry_plan[0][1401], 32'd0, RESP_OKAY);
    send_block(2, 1'b1, 0, 7, 0, 1);
    send_block(3, 1'b0, 0, 7, 1, 1);
    wait_quiet(1000);

    // Register map edges
    axi_read_expect(ADDR_ID, ID_VALUE, RESP_OKAY);
    axi_read_expect(18'h200F0, 32'd0, RESP_OKAY);
    axi_read_expect(18'h11000, 32'd0, RESP_DECERR);
    axi_read_expect(18'h30000, 32'd0, RESP_DECERR);
    axi_write_expect(18'h20100, 32'd1, RESP_DECERR);
    axi_write_expect(18'h200F0, 32'd1, RESP_OKAY);
    axi_read_expect(ADDR_WINDOW, {20'd0, window_value}, RESP_OKAY);

    // Every window bit at its other value, in every slice
    begin
      logic [11:0] old_window;
      old_window = window_value;
      window_value = old_window ^ 12'hFFF;
      axi_write_expect(ADDR_WINDOW, {20'd0, window_value}, RESP_OKAY);
      wait_cycles(50);
      for (int p = 0; p < 4; p++) begin
        send_block(p, 1'b0, p, 1, p, 5);
        send_block(p, 1'b0, (p + 1) % 4, 1, 4 + p, 5);
        send(p, header_from(p, 1'b0, source_of(p), fabric_address(old_window, 1, p, p, 6, 0)));
      end
      wait_quiet(1000);
      window_value = old_window;
      axi_write_expect(ADDR_WINDOW, {20'd0, window_value}, RESP_OKAY);
      wait_cycles(50);
      for (int p = 0; p < 4; p++) begin
        send_block(p, 1'b0, p, 1, p, 7);
      end
      wait_quiet(1000);
    end

    // Media block reuse: the response to a remapping write waits for the commands queued on the old block
    cmd_ready_mode[0] = READY_NEVER;
    for (int p = 0; p < 4; p++) begin
      send_block(p, p[0], 2, 1, 4, p);
    end
    wait_cycles(30);
    value = entry_plan[2][96 + 4];
    value[13:0] = media_of(2, 5);
    entry_plan[2][96 + 4] = value;
    id = axi_post_write(entry_address(2, 96 + 4), {4'd0, value}, 1'b0);
    wait_cycles(300);
    if (axi_results[id].done) begin
      error("faults: a table write was answered while commands with the old translation were still queued");
    end
    cmd_ready_mode[0] = READY_ALWAYS;
    wait_axi(id);
    for (int p = 0; p < 4; p++) begin
      send_block(p, p[0], 2, 1, 4, p + 8);
    end
    wait_quiet(1000);

    // A double error beside a migrating entry, repaired by WORD_WRITE, then retry
    entry = 96 + 3;
    old_block = media_of(1, 3);
    new_block = new_media(2, 3);
    scoreboard.track_block(1, 1, 3, old_block);
    target_slice = 1;
    target_segment = 1;
    target_block = 3;
    neighbour_block = 2;
    start_migration(1, 1, 3, old_block, new_block, entry, RESP_OKAY);
    gen_mode = GEN_MIGRATION;
    gen_rate = 10;
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    wait_watermark(4096, 200000);
    stop_traffic();
    wait_quiet(2000);
    axi_write_expect(ADDR_ECC_INJECT, 32'h0000_5C4A, RESP_OKAY);
    entry_write(1, entry - 1, entry_plan[1][entry - 1], RESP_OKAY);
    for (int p = 0; p < 4; p++) begin
      send_block(p, 1'b0, 1, 1, 3, p * 5000);
      send_block(p, 1'b0, 1, 1, 2, p);
    end
    wait_quiet(1000);
    wait_watermark(LINES, 300000);
    wait_migration(2, 20000);
    read_migration_status(data);
    if (!data[0] || data[3]) begin
      error($sformatf("faults: MIG_STATUS %h after the rewrite met an uncorrectable word", data));
    end
    axi_read(ADDR_TABLE_ERROR, data, resp);
    $display("faults: TABLE_ERROR reads %h while the migration is stopped on the uncorrectable word", data);

    // The neighbour still faults after the refused rewrite, and the block goes to the new media
    for (int p = 0; p < 4; p++) begin
      send_block(p, 1'b0, 1, 1, 3, p * 8000 + 1);
      send_block(p, 1'b0, 1, 1, 2, p + 100);
    end
    wait_quiet(1000);
    word_write(1, entry >> 1, entry_plan[1][entry - 1], entry_plan[1][entry], 32'd0, RESP_OKAY);
    for (int p = 0; p < 4; p++) begin
      send_block(p, 1'b0, 1, 1, 3, p * 8000 + 2);
      send_block(p, 1'b0, 1, 1, 2, p + 4);
    end
    wait_quiet(1000);
    axi_write_expect(ADDR_MIG_CONTROL, 32'd2, RESP_OKAY);
    wait_migration(3, 20000);
    for (int p = 0; p < 4; p++) begin
      send_block(p, 1'b0, 1, 1, 3, p * 8000 + 3);
      send_block(p, 1'b1, 1, 1, 3, p * 8000 + 4);
    end
    wait_quiet(1000);
    read_written_lines(1, 1, 3);
  endtask

  // An out-of-window request of port p to slice s, which faults whatever the tables hold
  function automatic logic [15:0] send_window_fault(int p, int s, int line);
    logic [15:0] tag;
    tag = 16'(next_tag[p]);
    send(p, header_from(p, 1'b0, source_of(p), fabric_address(window_value ^ 12'h001, 1, s, 0, line, 0)));
    return tag;
  endfunction

  function automatic void check_fault_order(string what, int p, logic [15:0] expected [$]);
    if (fault_tags[p].size() != expected.size()) begin
      error($sformatf("backpressure: port %0d took %0d faults of %0d in %s", p, fault_tags[p].size(), expected.size(), what));
      return;
    end
    foreach (expected[i]) begin
      if (fault_tags[p][i] != expected[i]) begin
        error($sformatf("backpressure: fault %0d of %s at port %0d has tag %h, round robin gives %h", i, what, p,
                        fault_tags[p][i], expected[i]));
        return;
      end
    end
  endfunction

  // First grants of the response arbiters after the power-on reset. All four ports send
  // to slice 0 in the same cycle, and X[0] passes port p's request p cycles after port 0's.
  // Port p sends to slice 3 in that cycle, filling the gap with reads to slices 1 and 2,
  // so slices 0 and 3 answer port p in the same cycle and R[p] grants slice 0 first.
  task automatic first_grant_check();
    logic [15:0] expected [4][$];
    for (int p = 0; p < 4; p++) begin
      fault_tags[p].delete();
    end
    record_faults = 1'b1;
    send_block(0, 1'b0, 0, 1, 0, 0);
    for (int p = 1; p < 4; p++) begin
      expected[p].push_back(send_window_fault(p, 0, 0));
      for (int i = 1; i < p; i++) begin
        send_block(p, 1'b0, p - i, 1, i, 0);
      end
      expected[p].push_back(send_window_fault(p, 3, 0));
    end
    wait_quiet(1000);
    record_faults = 1'b0;
    for (int p = 1; p < 4; p++) begin
      check_fault_order("the first grant after reset", p, expected[p]);
    end
  endtask

  // Slices p+1 and p+3 answer port p alternately while its response ready is low, and the
  // port then takes one fault at a time with one to three cycles of stall in between. The
  // pointer of R[p] moves only on a transfer, so with both slices waiting the grant
  // alternates and the faults come back in request order.
  task automatic stalled_port_order(int p);
    logic [15:0] expected [$];
    fault_tags[p].delete();
    record_faults = 1'b1;
    rsp_ready_mode[p] = READY_NEVER;
    for (int i = 0; i < 12; i++) begin
      expected.push_back(send_window_fault(p, (p + 1 + 2 * (i % 2)) % 4, i));
    end
    wait_cycles(40);
    for (int i = 0; i < 200 && fault_tags[p].size() < expected.size(); i++) begin
      rsp_ready_mode[p] = READY_ALWAYS;
      wait_cycles(1);
      rsp_ready_mode[p] = READY_NEVER;
      wait_cycles(1 + i % 3);
    end
    rsp_ready_mode[p] = READY_ALWAYS;
    wait_quiet(1000);
    record_faults = 1'b0;
    check_fault_order("two slices to a stalled port", p, expected);
  endtask

  // Run: random back-pressure, and one port sending to the three other slices
  task automatic run_backpressure();
    int count_before;
    longint start;
    int rate;
    $display("backpressure: the order of faults from two slices to one port after reset and behind a stalled port,");
    $display("backpressure: random ready on every media and fabric response port and random read data during a copy,");
    $display("backpressure: then each port alone sends to the three other slices while its own slice is idle");
    plan_standard();
    for (int s = 0; s < 4; s++) begin
      plan_words(s, 96, 111);
      plan_words(s, 160, 163);
      plan_words(s, 168, 171);
    end
    initialise();

    // Response arbiters, before any other fabric traffic
    first_grant_check();
    for (int p = 0; p < 4; p++) begin
      stalled_port_order(p);
    end

    target_slice = 3;
    target_segment = 1;
    target_block = 5;
    scoreboard.track_block(3, 1, 5, media_of(3, 5));
    start_migration(3, 1, 5, media_of(3, 5), new_media(0, 4), 96 + 5, RESP_OKAY);
    set_media_ready(READY_RANDOM);
    for (int p = 0; p < 4; p++) begin
      rsp_ready_mode[p] = READY_RANDOM;
    end
    ready_percent = 50;
    gen_mode = GEN_RANDOM;
    gen_phase = 1;
    gen_rate = 70;
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    wait_cycles(6000);
    stop_traffic();
    wait_quiet(6000);
    set_media_ready(READY_ALWAYS);
    for (int p = 0; p < 4; p++) begin
      rsp_ready_mode[p] = READY_ALWAYS;
    end
    $display("backpressure: %0d commands and %0d faults, %0d lines copied", scoreboard.commands_total,
             scoreboard.faults_total, scoreboard.w_bench);

    // One port to the other three slices
    gen_mode = GEN_SIDE;
    for (int p = 0; p < 4; p++) begin
      side_port = p;
      gen_enable[p] = 1'b1;
      wait_cycles(50);
      count_before = accepted[p];
      start = now_cycle;
      wait_cycles(400);
      rate = int'(longint'(accepted[p] - count_before) * 1000 / (now_cycle - start));
      gen_enable[p] = 1'b0;
      wait_quiet(1000);
      $display("backpressure: port %0d alone reached %0d requests per kcycle to the other three slices", p, rate);
      if (rate < 990) begin
        error($sformatf("backpressure: port %0d sent only %0d requests per kcycle while its own slice was idle", p, rate));
      end
    end
    stop_traffic();
  endtask

  // Runs: every lookup misses, with table writes that take lookup slots
  task automatic run_stream(bit directory_writes);
    longint start;
    longint finish;
    int writes_posted;
    int rate;
    int expected;
    int writes;
    int s;
    int e;
    int k;
    string name;
    name = directory_writes ? "dirwrite" : "onebank";
    if (directory_writes) begin
      $display("dirwrite: every lookup misses (72 blocks cycled per slice) while directory words are written");
    end else begin
      $display("onebank: every lookup misses on one bank, bank 0, 5, 2 and 7 in slices 0 to 3 (72 blocks cycled per slice),");
      $display("onebank: while entries of that bank are written");
    end
    plan_standard();
    for (s = 0; s < 4; s++) begin
      stream_blocks[s].delete();
      for (int b = 0; b < 512 && stream_blocks[s].size() < 64; b++) begin
        if (((200 + b) >> 1) % 8 == (5 * s) % 8) begin
          stream_blocks[s].push_back((5 << 9) | b);
        end
      end
      for (int b = 0; b < 512 && stream_blocks[s].size() < 72; b++) begin
        if (((712 + b) >> 1) % 8 == (5 * s) % 8) begin
          stream_blocks[s].push_back((8 << 9) | b);
        end
      end
      for (int i = 0; i < stream_blocks[s].size(); i += 2) begin
        e = ((stream_blocks[s][i] >> 9) == 5 ? 200 : 712) + (stream_blocks[s][i] & 511);
        word_plan.push_back(s * 2048 + (e >> 1));
      end
      stream_position[s] = 0;
    end
    initialise();
    gen_mode = GEN_STREAM;
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    wait_cycles(400);
    start = now_cycle;
    scoreboard.window_start = start;
    writes_posted = 0;
    while (now_cycle < start + 3000) begin
      if (now_cycle % 4 == 0 && axi_write_queue.size() < 2) begin
        s = writes_posted % 4;
        if (directory_writes) begin
          k = (writes_posted / 4) % 2 == 0 ? 5 : 8;
          void'(axi_post_write(directory_address(s, k), dir_plan[s][k], 1'b0));
        end else begin
          int b;
          b = stream_blocks[s][test_random.below(stream_blocks[s].size())];
          e = ((b >> 9) == 5 ? 200 : 712) + (b & 511);
          void'(axi_post_write(entry_address(s, e), {4'd0, entry_plan[s][e]}, 1'b0));
        end
        writes_posted++;
      end
      @(posedge clk);
    end
    finish = now_cycle;
    scoreboard.window_end = finish;
    stop_traffic();
    wait_quiet(4000);
    wait_axi_idle(4000);
    writes = scoreboard.table_writes_in_window;
    rate = int'(longint'(scoreboard.translations_in_window) * 1000 / (finish - start));
    expected = 4000 - int'(longint'(writes) * (directory_writes ? 1 : 2) * 1000 / (finish - start));
    if (directory_writes) begin
      $display("FIGURE dirwrite_translations_per_kcycle %0d", rate);
    end else begin
      $display("FIGURE onebank_translations_per_kcycle %0d", rate);
      $display("FIGURE onebank_table_writes_per_kcycle %0d", int'(longint'(writes) * 1000 / (finish - start)));
    end
    $display("%s: %0d table writes in %0d cycles, %0d per slice per kcycle; at one write per 16 cycles the rate is %0d",
             name, writes, finish - start, int'(longint'(writes) * 250 / (finish - start)), directory_writes ? 3750 : 3500);
    $display("%s: the slots of the writes made leave %0d translations per kcycle", name, expected);
    if (rate < expected - 20) begin
      error($sformatf("%s reached %0d translations per kcycle, the writes made leave %0d", name, rate, expected));
    end
    // Directory writes take one slot each, so every slice keeps up with one write per 16 cycles
    if (directory_writes && writes * 16 < int'(finish - start) * 4 * 97 / 100) begin
      error($sformatf("dirwrite: %0d directory writes taken in %0d cycles, below one per 16 cycles in each slice", writes,
                      finish - start));
    end
    // An entry write takes its two slots within its 16 cycles, so every slice keeps up with one
    // write per 16 cycles here too
    if (!directory_writes && writes * 16 < int'(finish - start) * 4 * 97 / 100) begin
      error($sformatf("onebank: %0d entry writes taken in %0d cycles, below one per 16 cycles in each slice", writes,
                      finish - start));
    end
  endtask

  // Words at row 0 and at every one-hot row of every bank, in every slice, as slice * 2048
  // + word. Entries that the standard plan leaves at 0 get their own index, so that no two
  // of these words are equal.
  function automatic void plan_bank_rows(ref int words [$]);
    int k;
    for (int s = 0; s < 4; s++) begin
      for (int row = 0; row < 256; row = (row == 0) ? 1 : 2 * row) begin
        for (int bank = 0; bank < 8; bank++) begin
          k = 8 * row + bank;
          for (int e = 2 * k; e <= 2 * k + 1; e++) begin
            if (entry_plan[s][e] == 28'd0) begin
              entry_plan[s][e] = table_entry(1'b0, 1'b0, 12'(e), {2'(s), 12'(e)});
            end
          end
          word_plan.push_back(s * 2048 + k);
          words.push_back(s * 2048 + k);
        end
      end
    end
  endfunction

  // Eight entry writes to slice 1 while its commands wait on a stalled channel. The first
  // two are made and take the two drain trackers, the third waits in the slice for a
  // tracker, the next four wait in the slave, and the slave takes no eighth address. None
  // may be answered before the channel moves.
  task automatic writes_behind_stalled_channel();
    int ids [$];
    int e;
    int taken;
    logic [27:0] value;

    // Twice, so that the second round finds both trackers released once
    for (int round = 0; round < 2; round++) begin
      cmd_ready_mode[3] = READY_NEVER;
      wait_cycles(4);
      for (int p = 0; p < 4; p++) begin
        send_block(p, 1'b0, 1, 1, 3 + 4 * p, 40 + p);
        send_block(p, 1'b0, 1, 1, 3 + 4 * p, 50 + p);
      end
      wait_cycles(40);
      ids.delete();
      for (int i = 0; i < 8; i++) begin
        e = 120 + i;
        value = entry_plan[1][e];
        value[9:0] = 10'(10'h300 + 8 * round + i);
        entry_plan[1][e] = value;
        ids.push_back(axi_post_write(entry_address(1, e), {4'd0, value}, 1'b0));
      end
      wait_cycles(300);
      taken = 0;
      foreach (ids[i]) begin
        if (axi_results[ids[i]].done) begin
          error($sformatf("tablewrites: write %0d to slice 1 was answered while its older commands waited on a stalled channel", i));
        end
        if (axi_results[ids[i]].issue_cycle >= 0) begin
          taken++;
        end
      end
      $display("tablewrites: the slave took %0d of 8 writes to slice 1 behind a stalled channel", taken);
      if (taken != 7) begin
        error($sformatf("tablewrites: the slave took %0d of 8 writes to slice 1 behind a stalled channel, expected two made, one in the slice and four waiting",
                        taken));
      end
      cmd_ready_mode[3] = READY_ALWAYS;
      foreach (ids[i]) begin
        wait_axi(ids[i]);
        if (axi_results[ids[i]].resp !== RESP_OKAY) begin
          error($sformatf("tablewrites: write %0d behind the stalled channel answered %0d", i, axi_results[ids[i]].resp));
        end
      end
      wait_quiet(1000);
    end
  endtask

  // Run: table writes at the highest rate and with as many outstanding as the slave takes
  task automatic run_tablewrites();
    int row_words [$];
    int ids [$];
    int e;
    logic [27:0] value;
    $display("tablewrites: back-to-back entry writes to one slice, the same word and entry twice, as many writes");
    $display("tablewrites: outstanding as the slave takes over four slices, directory remapping under traffic; every");
    $display("tablewrites: request accepted in the cycle of a response or later sees the write");
    plan_standard();
    for (int s = 0; s < 4; s++) begin
      plan_words(s, 96, 127);
      plan_words(s, 160, 163);
      plan_words(s, 168, 171);
    end
    plan_bank_rows(row_words);
    initialise();
    gen_mode = GEN_RANDOM;
    gen_phase = 0;
    gen_rate = 80;
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    wait_cycles(200);

    // Back-to-back writes to slice 1, with pairs in one word and one entry twice. The
    // slave may take only four more addresses than the slice's 16-cycle spacing lets out.
    axi_waiting_peak = 0;
    for (int i = 0; i < 24; i++) begin
      e = 96 + (i < 16 ? i : 2 * (i - 16));
      value = entry_plan[1][e];
      value[13:0] = {value[13:12], 2'd1, 10'(10'h200 + i)};
      entry_plan[1][e] = value;
      ids.push_back(axi_post_write(entry_address(1, e), {4'd0, value}, 1'b0));
    end
    foreach (ids[i]) begin
      wait_axi(ids[i]);
      if (axi_results[ids[i]].resp !== RESP_OKAY) begin
        error($sformatf("tablewrites: back-to-back write %0d answered %0d", i, axi_results[ids[i]].resp));
      end
    end
    $display("tablewrites: 24 back-to-back writes to slice 1 answered from cycle %0d to %0d, at least %0d waited at once",
             axi_results[ids[0]].done_cycle, axi_results[ids[23]].done_cycle, axi_waiting_peak);
    if (axi_results[ids[23]].done_cycle - axi_results[ids[0]].done_cycle < 23 * TABLE_WRITE_SPACING) begin
      error("tablewrites: writes to one slice were answered closer than 16 cycles apart on average");
    end
    ids.delete();

    // More writes to four slices than the slave may hold, offered all at once
    axi_outstanding_peak = 0;
    axi_waiting_peak = 0;
    axi_max_outstanding = 2 * WRITES_OUTSTANDING;
    for (int i = 0; i < 3 * WRITES_OUTSTANDING; i++) begin
      e = 100 + i % 24;
      value = entry_plan[i % 4][e];
      value[13:0] = value[13:0] ^ 14'h0040;
      entry_plan[i % 4][e] = value;
      ids.push_back(axi_post_write(entry_address(i % 4, e), {4'd0, value}, 1'b0));
    end
    foreach (ids[i]) begin
      wait_axi(ids[i]);
      if (axi_results[ids[i]].resp !== RESP_OKAY) begin
        error($sformatf("tablewrites: write %0d to four slices answered %0d", i, axi_results[ids[i]].resp));
      end
    end
    axi_max_outstanding = WRITES_OUTSTANDING;
    $display("tablewrites: %0d writes to four slices answered in %0d cycles, %0d outstanding at most, at least %0d waiting",
             ids.size(), axi_results[ids[ids.size() - 1]].done_cycle - axi_results[ids[0]].issue_cycle,
             axi_outstanding_peak, axi_waiting_peak);
    ids.delete();

    // Directory remapping under traffic: blocks 8 to 15 of segment 1 fault while the
    // count is 8, and translate again once it is back at 64
    for (int s = 0; s < 4; s++) begin
      dir_plan[s][1] = directory_word(1'b1, 1'b1, 96, 8);
      void'(axi_post_write(directory_address(s, 1), dir_plan[s][1], 1'b0));
    end
    wait_axi_idle(4000);
    wait_cycles(400);
    for (int s = 0; s < 4; s++) begin
      dir_plan[s][1] = directory_word(1'b1, 1'b1, 96, 64);
      void'(axi_post_write(directory_address(s, 1), dir_plan[s][1], 1'b0));
    end
    wait_axi_idle(4000);
    wait_cycles(400);
    stop_traffic();
    wait_quiet(4000);
    writes_behind_stalled_channel();

    // Every write took effect, and no two bank rows alias
    foreach (row_words[i]) begin
      int s;
      int e;
      s = row_words[i] / 2048;
      e = 2 * (row_words[i] % 2048);
      axi_read_expect(entry_address(s, e), {4'd0, entry_plan[s][e]}, RESP_OKAY);
    end
    for (int s = 0; s < 4; s++) begin
      for (e = 96; e < 128; e++) begin
        axi_read_expect(entry_address(s, e), {4'd0, entry_plan[s][e]}, RESP_OKAY);
      end
      axi_read_expect(directory_address(s, 1), dir_plan[s][1], RESP_OKAY);
    end
  endtask

  // Run: seeded random mix of traffic, table writes, back-pressure and a migration
  task automatic run_random();
    logic [27:0] value;
    int s;
    int e;
    int pick;
    int start_step;
    $display("random: seeded mix of traffic over mapped and faulting blocks, entry and directory writes, injected");
    $display("random: single errors, back-pressure phases, resets of clk alone and a migration (seed %0d)", run_seed);
    plan_standard();
    for (s = 0; s < 4; s++) begin
      plan_words(s, 96, 111);
      plan_words(s, 160, 163);
      plan_words(s, 168, 171);
    end
    initialise();
    target_slice = test_random.below(4);
    target_segment = 1;
    target_block = test_random.below(16);
    scoreboard.track_block(target_slice, 1, target_block, media_of(target_slice, target_block));
    gen_mode = GEN_RANDOM;
    gen_phase = 1;
    gen_rate = 30 + test_random.below(60);
    for (int p = 0; p < 4; p++) begin
      gen_enable[p] = 1'b1;
    end
    start_step = 2 + test_random.below(10);
    for (int step = 0; step < 60; step++) begin
      pick = test_random.below(100);
      if (step == start_step) begin
        start_migration(target_slice, 1, target_block, media_of(target_slice, target_block),
                        new_media(test_random.below(4), 5), 96 + target_block, RESP_OKAY);
      end else if (pick < 35) begin
        s = test_random.below(4);
        e = 96 + test_random.below(16);
        if (!(s == target_slice && e == 96 + target_block)) begin
          value = entry_plan[s][e];
          value[9:0] = 10'(test_random.below(1024));
          value[26] = test_random.chance(80);
          value[25:14] = test_random.chance(80) ? 12'hFFF : source_of(test_random.below(4));
          entry_plan[s][e] = value;
          if (test_random.chance(15)) begin
            void'(axi_post_write(ADDR_ECC_INJECT, 32'h40 | 32'(test_random.below(64)), 1'b0));
          end
          void'(axi_post_write(entry_address(s, e), {4'd0, value}, 1'b0));
        end
      end else if (pick < 45) begin
        s = test_random.below(4);
        dir_plan[s][2] = directory_word(test_random.chance(80), 1'b0, 160, 1 + test_random.below(4));
        void'(axi_post_write(directory_address(s, 2), dir_plan[s][2], 1'b0));
      end else if (pick < 60) begin
        set_media_ready(test_random.chance(50) ? READY_RANDOM : READY_ALWAYS);
        for (int p = 0; p < 4; p++) begin
          rsp_ready_mode[p] = test_random.chance(50) ? READY_RANDOM : READY_ALWAYS;
        end
        ready_percent = 30 + test_random.below(70);
      end else if (pick < 64) begin
        wait_axi_idle(4000);
        clk_reset(16 + test_random.below(8));
        wait_cycles(20);
      end else begin
        gen_rate = 10 + test_random.below(90);
      end
      wait_cycles(100 + test_random.below(400));
    end
    stop_traffic();
    set_media_ready(READY_ALWAYS);
    for (int p = 0; p < 4; p++) begin
      rsp_ready_mode[p] = READY_ALWAYS;
    end
    wait_quiet(8000);
    wait_axi_idle(8000);
    $display("random: %0d commands, %0d faults, %0d requests lost to resets, %0d lines copied", scoreboard.commands_total,
             scoreboard.faults_total, scoreboard.dropped_total, scoreboard.w_bench);
  endtask

  // Directed tests of the protocol models' counterexamples, on slice 0 with WINDOW 0x001.
  // The block of the migration cases is block 0 of segment 0 (entry 0, media block
  // 0x0010 on channel 0), copied to 0x1010 on channel 1. Block 1 (entry 1, 0x2020 on
  // channel 2) fills the path to channel 2, so that slice 0's output queue waits on it.
  localparam logic [13:0] SCENARIO_OLD = 14'h0010;
  localparam logic [13:0] SCENARIO_NEW = 14'h1010;
  localparam logic [13:0] SCENARIO_FILL = 14'h2020;

  function automatic void send_tagged(int p, bit write, int tag, int segment, int block, int line);
    port_queue[p].push_back(make_header(opcode(write, p), 16'(tag), source_of(p),
                                        fabric_address(window_value, segment, 0, block, line, 0)));
    scoreboard.watch(p, tag);
  endfunction

  // Write one entry of slice 0 and keep the plan
  task automatic scenario_entry(int e, logic [13:0] media);
    entry_plan[0][e] = table_entry(1'b1, 1'b1, 12'hFFF, media);
    entry_write(0, e, entry_plan[0][e], RESP_OKAY);
  endtask

  task automatic scenario_directory(int index, logic [31:0] value);
    dir_plan[0][index] = value;
    axi_write_expect(directory_address(0, index), value, RESP_OKAY);
  endtask

  // Reads of block 1 from port 0 that wait for channel 2
  task automatic fill_channel_two(int count);
    cmd_ready_mode[SCENARIO_FILL[13:12]] = READY_NEVER;
    wait_cycles(4);
    for (int i = 0; i < count; i++) begin
      send_block(0, 1'b0, 0, 0, 1, 1000 + i);
    end
    wait_cycles(40);
  endtask

  // MIG_STATUS until a bit is set, polled every given number of cycles
  task automatic poll_migration(int status_bit, int every, int limit, output logic [31:0] status);
    int waited;
    waited = 0;
    status = 32'd0;
    while (!status[status_bit] && waited < limit) begin
      wait_cycles(every);
      waited += every;
      read_migration_status(status);
    end
    if (!status[status_bit]) begin
      error($sformatf("scenarios: MIG_STATUS bit %0d not set after %0d cycles (status %h)", status_bit, limit, status));
    end
  endtask

  // Second table write to a slice while its write register is busy: an all-miss stream
  // on bank 0 of slice 0, an entry write and a directory write back to back
  task automatic scenario_busy_register();
    longint start;
    int taken;
    int lost_before;
    int lost;
    int entry_id;
    int directory_id;
    $display("scenarios: table_write_busy_register");
    stream_blocks[0].delete();
    for (int segment = 0; segment < 72; segment++) begin
      stream_blocks[0].push_back(segment << 9);
    end
    stream_position[0] = 0;
    gen_mode = GEN_STREAM;
    gen_enable[0] = 1'b1;
    wait_cycles(300);
    start = now_cycle;
    taken = accepted[0];
    wait_cycles(200);
    lost_before = int'(now_cycle - start) - (accepted[0] - taken);

    // The two writes, then 200 cycles of the stream
    start = now_cycle;
    taken = accepted[0];
    entry_plan[0][1] = table_entry(1'b1, 1'b1, 12'hFFF, 14'h0200);
    dir_plan[0][100] = directory_word(1'b1, 1'b1, 1600, 1);
    entry_id = axi_post_write(entry_address(0, 1), {4'd0, entry_plan[0][1]}, 1'b0);
    directory_id = axi_post_write(directory_address(0, 100), dir_plan[0][100], 1'b0);
    wait_cycles(200);
    lost = int'(now_cycle - start) - (accepted[0] - taken);
    stop_traffic();
    wait_quiet(2000);
    wait_axi(directory_id);
    $display("scenarios: the stream lost %0d slots in 200 cycles without writes and %0d with an entry and a directory write",
             lost_before, lost);
    if (axi_results[entry_id].resp !== RESP_OKAY || axi_results[directory_id].resp !== RESP_OKAY) begin
      error($sformatf("scenarios: the entry and directory writes answered %0d and %0d", axi_results[entry_id].resp,
                      axi_results[directory_id].resp));
    end
    if (lost > lost_before + 3) begin
      error($sformatf("scenarios: an entry write and a directory write took %0d lookup slots of an all-miss stream, at most 3",
                      lost - lost_before));
    end
    axi_read_expect(entry_address(0, 1), {4'd0, entry_plan[0][1]}, RESP_OKAY);
    axi_read_expect(entry_address(0, 0), {4'd0, entry_plan[0][0]}, RESP_OKAY);
    axi_read_expect(directory_address(0, 100), dir_plan[0][100], RESP_OKAY);
  endtask

  // Table write answered while a command with the old translation is queued, once for an
  // entry write and once for a directory write that moves the block to entry 1
  task automatic scenario_queued_command();
    int id;
    longint queued;
    $display("scenarios: table_write_queued_command");
    scenario_directory(0, directory_word(1'b1, 1'b1, 0, 2));
    scenario_entry(0, SCENARIO_OLD);
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        scenario_entry(0, SCENARIO_OLD);
        scenario_entry(1, 14'h0020);
      end
      cmd_ready_mode[0] = READY_NEVER;
      wait_cycles(4);
      send_tagged(0, 1'b0, 1, 0, 0, 0);
      wait_cycles(30);
      if (round == 0) begin
        entry_plan[0][0] = table_entry(1'b1, 1'b1, 12'hFFF, 14'h0020);
        id = axi_post_write(entry_address(0, 0), {4'd0, entry_plan[0][0]}, 1'b0);
      end else begin
        dir_plan[0][0] = directory_word(1'b1, 1'b1, 1, 1);
        id = axi_post_write(directory_address(0, 0), dir_plan[0][0], 1'b0);
      end
      wait_cycles(100);
      if (axi_results[id].done) begin
        error($sformatf("scenarios: a %s write was answered while the command with the old translation waited",
                        round == 0 ? "entry" : "directory"));
      end
      cmd_ready_mode[0] = READY_ALWAYS;
      wait_axi(id);
      queued = scoreboard.watched_cycle(0, 1);
      if (axi_results[id].resp !== RESP_OKAY || queued < 0 || axi_results[id].done_cycle <= queued) begin
        error($sformatf("scenarios: the %s write answered %0d at cycle %0d, the queued command was accepted at cycle %0d",
                        round == 0 ? "entry" : "directory", axi_results[id].resp, axi_results[id].done_cycle, queued));
      end
      send_tagged(0, 1'b0, 2, 0, 0, 0);
      wait_quiet(1000);
      if (scoreboard.watch_channel[2] != 0) begin
        error("scenarios: the read after the response did not leave on channel 0");
      end
    end
    scenario_directory(0, directory_word(1'b1, 1'b1, 0, 2));
  endtask

  // Read of the old block queued while a whole migration runs
  task automatic scenario_end_queued_read();
    logic [31:0] status;
    int waited;
    $display("scenarios: migration_end_queued_read");
    scenario_entry(0, SCENARIO_OLD);
    scenario_entry(1, SCENARIO_FILL);
    fill_channel_two(8);
    send_tagged(0, 1'b0, 16'h0100, 0, 0, 100);
    wait_cycles(40);
    start_migration(0, 0, 0, SCENARIO_OLD, SCENARIO_NEW, 0, RESP_OKAY);

    // The whole copy, then 1,000 cycles more with the read still held
    status = 32'd0;
    waited = 0;
    while (int'(status[31:16]) < LINES && waited < 200000) begin
      wait_cycles(250);
      waited += 250;
      read_migration_status(status);
      if (status[3] || !status[0]) begin
        error($sformatf("scenarios: MIG_STATUS %h with the read of the old block still queued", status));
      end
    end
    for (int i = 0; i < 20; i++) begin
      wait_cycles(50);
      read_migration_status(status);
      if (status[3] || !status[0]) begin
        error($sformatf("scenarios: MIG_STATUS %h with the read of the old block still queued, %0d cycles after W reached 32768",
                        status, 50 * (i + 1)));
      end
    end
    cmd_ready_mode[SCENARIO_FILL[13:12]] = READY_ALWAYS;

    // done only once the read has been accepted at the old channel
    waited = 0;
    while (!status[3] && waited < 4000) begin
      read_migration_status(status);
      waited++;
      if (status[3] && scoreboard.watched_cycle(0, 16'h0100) < 0) begin
        error("scenarios: MIG_STATUS done with the read of the old block still queued");
      end
    end
    $display("scenarios: the queued read was accepted at cycle %0d, done was read at cycle %0d",
             scoreboard.watched_cycle(0, 16'h0100), now_cycle);
    if (!status[3]) begin
      error($sformatf("scenarios: the migration did not end (MIG_STATUS %h)", status));
    end

    // The old media block is reused at once
    entry_plan[0][0] = table_entry(1'b1, 1'b1, 12'hFFF, SCENARIO_NEW);
    scenario_entry(1, SCENARIO_OLD);
    send_block(0, 1'b1, 0, 0, 1, 100);
    wait_quiet(2000);
    if (scoreboard.watch_channel[16'h0100] != 0) begin
      error("scenarios: the read queued before the migration did not leave on the old channel");
    end
  endtask

  // rst_n low for 16 cycles, with a request offered for the first cycle after it
  task automatic scenario_reset(logic [103:0] request, output int alone);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    alone = media_unpaired[SCENARIO_NEW[13:12]];
    port_queue[0].push_back(request);
    repeat (12) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // One migration with the fence, reset and rewrite cases
  task automatic scenario_migration_cases();
    logic [31:0] status;
    int channel;
    int line;
    int alone;
    int waited;
    int old_reads;
    int new_reads;
    longint copy_read;
    longint queued;
    longint done_seen;
    int last_old;
    int first_new;
    $display("scenarios: migration_fence_queued_write");
    scenario_entry(0, SCENARIO_OLD);
    scenario_entry(1, SCENARIO_FILL);
    channel = SCENARIO_NEW[13:12];

    // A write translated before the start, queued behind a command for channel 2
    fill_channel_two(8);
    send_tagged(0, 1'b1, 16'h0105, 0, 0, 5);
    wait_cycles(40);
    start_migration(0, 0, 0, SCENARIO_OLD, SCENARIO_NEW, 0, RESP_OKAY);
    wait_cycles(500);
    cmd_ready_mode[SCENARIO_FILL[13:12]] = READY_ALWAYS;
    wait_watermark(128, 20000);
    queued = scoreboard.watched_cycle(0, 16'h0105);
    copy_read = scoreboard.first_copy_read_cycle;
    $display("scenarios: the queued write was accepted at cycle %0d, the first copy read of the batch at cycle %0d", queued,
             copy_read);
    if (queued < 0 || copy_read < 0 || copy_read < queued) begin
      error("scenarios: a copy read of lines 0 to 63 was accepted before the write queued ahead of the migration");
    end

    // clk reset with one and then three copy write commands accepted without their data
    for (int round = 0; round < 2; round++) begin
      $display("scenarios: migration_reset_split_command, %0d command%s alone", round == 0 ? 1 : 3, round == 0 ? "" : "s");
      wait_watermark(round == 0 ? 200 : 2000, 100000);
      wr_ready_mode[channel] = READY_NEVER;
      waited = 0;
      while (media_unpaired_commands[channel] < (round == 0 ? 1 : 3) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      line = scoreboard.w_bench;
      scenario_reset(make_header(opcode(1'b0, 0), 16'(next_tag[0]), source_of(0),
                                 fabric_address(window_value, 0, 0, 0, line + 1, 0)), alone);
      next_tag[0]++;
      wr_ready_mode[channel] = READY_ALWAYS;
      $display("scenarios: rst_n fell with the command of line %0d waiting for its data, %0d commands alone at the third edge",
               line, alone);
      if (alone < 1) begin
        error("scenarios: no copy write command was waiting for its data at the reset");
      end
    end

    // clk reset with a data beat accepted without its command, and a write to its line
    $display("scenarios: migration_reset_split_data");
    wait_watermark(6000, 100000);
    cmd_ready_mode[channel] = READY_NEVER;
    waited = 0;
    while (media_unpaired_beats[channel] < 1 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    line = scoreboard.w_bench;
    scoreboard.watch(0, 16'h0200);
    scenario_reset(make_header(opcode(1'b1, 0), 16'h0200, source_of(0), fabric_address(window_value, 0, 0, 0, line, 0)),
                   alone);

    // The missing command is held back a while, so that the write reaches the slice's
    // input before W can pass its line
    wait_cycles(40);
    cmd_ready_mode[channel] = READY_ALWAYS;
    $display("scenarios: rst_n fell with the data of line %0d waiting for its command, %0d beats alone at the third edge",
             line, alone);
    wait_watermark(line + 64, 20000);
    wait_quiet(2000);
    if (scoreboard.watch_channel[16'h0200] != channel || !scoreboard.watch_migrated[16'h0200]) begin
      error($sformatf("scenarios: the write to line %0d after the reset left on channel %0d with migrated %0d, expected the new block",
                      line, scoreboard.watch_channel[16'h0200], scoreboard.watch_migrated[16'h0200]));
    end

    // Reads of the last line that pass the input over the cycles around the rewrite. The
    // channel is released eight lines before the last copy write, so the train of 24
    // reads passes the input from before the final W arrives until well after it.
    $display("scenarios: migration_rewrite_stale_watermark");
    wait_watermark(32700, 200000);
    fill_channel_two(16);
    for (int k = 0; k < 24; k++) begin
      send_tagged(0, 1'b0, 16'h7FE8 + k, 0, 0, LINES - 1);
    end
    waited = 0;
    while (scoreboard.w_bench < LINES - 8 && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    cmd_ready_mode[SCENARIO_FILL[13:12]] = READY_ALWAYS;
    status = 32'd0;
    waited = 0;
    while (!status[3] && waited < 4000) begin
      read_migration_status(status);
      waited++;
    end
    done_seen = now_cycle;
    entry_plan[0][0] = table_entry(1'b1, 1'b1, 12'hFFF, SCENARIO_NEW);
    scenario_entry(1, SCENARIO_OLD);
    wait_quiet(2000);
    old_reads = 0;
    new_reads = 0;
    last_old = -1000;
    first_new = 1000;
    for (int k = 0; k < 24; k++) begin
      int key;
      int offset;
      key = 16'h7FE8 + k;
      offset = int'(scoreboard.watch_cycle[key] - scoreboard.mig_full_cycle);
      if (scoreboard.watch_channel[key] == SCENARIO_OLD[13:12] && !scoreboard.watch_migrated[key] &&
          scoreboard.watch_cycle[key] < done_seen) begin
        old_reads++;
        last_old = offset > last_old ? offset : last_old;
      end else if (scoreboard.watch_channel[key] == channel && scoreboard.watch_migrated[key]) begin
        new_reads++;
        first_new = offset < first_new ? offset : first_new;
      end else begin
        error($sformatf("scenarios: the read with tag %h of the last line left on channel %0d with migrated %0d at cycle %0d, done at cycle %0d",
                        key, scoreboard.watch_channel[key], scoreboard.watch_migrated[key], scoreboard.watch_cycle[key],
                        done_seen));
      end
    end
    $display("scenarios: of 24 reads of the last line, %0d went to the old block before done (the last %0d cycles after the last copy write)",
             old_reads, last_old);
    $display("scenarios: and %0d to the new block (the first %0d cycles after it); done was read %0d cycles after it",
             new_reads, first_new, done_seen - scoreboard.mig_full_cycle);
    if (old_reads == 0 || new_reads == 0) begin
      error("scenarios: the reads of the last line did not straddle the final watermark");
    end
    read_written_lines(0, 0, 0);
  endtask

  // Run: the protocol models' counterexamples
  task automatic run_scenarios();
    $display("scenarios: the protocol models' counterexamples as directed tests on slice 0");
    window_value = 12'h001;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 256; i++) begin
        dir_plan[s][i] = 32'd0;
      end
      for (int e = 0; e < 4096; e++) begin
        entry_plan[s][e] = 28'd0;
      end
    end
    word_plan.delete();
    for (int segment = 0; segment < 72; segment++) begin
      dir_plan[0][segment] = directory_word(1'b1, 1'b1, 16 * segment, 1);
      entry_plan[0][16 * segment] = table_entry(1'b1, 1'b1, 12'hFFF, 14'(segment));
      word_plan.push_back(8 * segment);
    end
    entry_plan[0][1] = table_entry(1'b1, 1'b1, 12'hFFF, 14'h0100);
    init_slices = 1;
    init_directory_words = 72;
    initialise();
    scenario_busy_register();
    scenario_queued_command();
    next_tag[0] = 32'h8000;
    scoreboard.track_block(0, 0, 0, SCENARIO_OLD);
    scenario_end_queued_read();
    scenario_migration_cases();
  endtask

  // Test selection and the verdict
  initial begin
    string test;
    longint unsigned seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      run_seed = seed;
    end
    scoreboard = new();
    test_random = new(run_seed * 7919 + 17);
    for (int p = 0; p < 4; p++) begin
      port_random[p] = new(run_seed * 104729 + 64'(p) * 31 + 1);
    end
    case (test)
      "migration", "resets", "faults", "scenarios": watchdog_limit = 1500000;
      default: watchdog_limit = 200000;
    endcase
    power_on();
    case (test)
      "workload": run_workload();
      "idle": run_idle();
      "migration": run_migration();
      "resets": run_resets();
      "faults": run_faults();
      "backpressure": run_backpressure();
      "onebank": run_stream(1'b0);
      "dirwrite": run_stream(1'b1);
      "tablewrites": run_tablewrites();
      "random": run_random();
      "scenarios": run_scenarios();
      default: error($sformatf("unknown test %s", test));
    endcase
    stop_traffic();
    wait_quiet(8000);
    wait_axi_idle(8000);
    if (scoreboard.unknown_skipped > 0) begin
      error($sformatf("%0d requests used table words that the bench had not initialised", scoreboard.unknown_skipped));
    end
    $display("%s: %0d commands, %0d faults, %0d line data checks, %0d cycles, %0d errors", test, scoreboard.commands_total,
             scoreboard.faults_total, scoreboard.data_checks, now_cycle, error_count);
    report_repeats();
    $display("FIGURE cycles %0d", now_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  end

endmodule
