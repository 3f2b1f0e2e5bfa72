`timescale 1ns/1ps

// AXI4-Lite master on axi_clk, fed from the shared operation queues
module atu_tb_axi
  import atu_tb_pkg::*;
  import atu_ref_model::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic axi_clk,
  input  logic axi_rst_n,
  input  logic judge,
  output logic awvalid,
  input  logic awready,
  output logic [17:0] awaddr,
  output logic [2:0] awprot,
  output logic wvalid,
  input  logic wready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  input  logic bvalid,
  output logic bready,
  input  logic [1:0] bresp,
  output logic arvalid,
  input  logic arready,
  output logic [17:0] araddr,
  output logic [2:0] arprot,
  input  logic rvalid,
  output logic rready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp
);

  int write_ids [$];
  int read_ids [$];
  logic [17:0] read_addrs [$];
  bit read_interrupted [$];
  bit write_busy = 1'b0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  axi_op_t current_write;
  axi_op_t current_read;
  bit read_busy = 1'b0;
  int reset_edges = 0;
  bit reset_violation_shown = 1'b0;
  int core_reset_before = 0;
  longint send_earliest [int];
  longint slice_send_last [4] = '{-1000, -1000, -1000, -1000};
  prng random;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    awprot = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    arprot = '0;
    rready = 1'b0;
    current_write = '{0, 1'b0, 18'd0, 32'd0, 1'b0};
    current_read = '{0, 1'b1, 18'd0, 32'd0, 1'b0};
    random = new(run_seed * 977 + 3);
  end

  // Edges of the present rst_n reset, as of the previous clk edge
  always @(posedge clk) begin
    core_reset_before <= rst_n ? 0 : core_reset_before + 1;
  end

  // Accesses that need the clk domain
  function automatic bit needs_core(logic [17:0] addr);
    return addr < 18'h11000 || addr == ADDR_WORD_WRITE || addr == ADDR_MIG_CONTROL;
  endfunction

  // Slice of a table write, or -1
  function automatic int table_write_slice(logic [17:0] addr, logic [31:0] data);
    if (addr < 18'h10000) begin
      return int'(addr[15:14]);
    end
    if (addr < 18'h11000) begin
      return int'(addr[11:10]);
    end
    if (addr == ADDR_WORD_WRITE) begin
      return int'(data[12:11]);
    end
    return -1;
  endfunction

  // Table writes that cannot yet have been sent on to their slices. Writes to one slice
  // leave at least 16 cycles apart and none before its address is taken, so this is a
  // lower bound of the writes waiting in the slave.
  function automatic int writes_waiting_at_least();
    int count;
    count = 0;
    foreach (send_earliest[id]) begin
      if (send_earliest[id] > now_cycle) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void drop_all();
    foreach (write_ids[i]) begin
      axi_results[write_ids[i]].done = 1'b1;
      axi_results[write_ids[i]].dropped = 1'b1;
      axi_results[write_ids[i]].done_cycle = now_cycle;
    end
    foreach (read_ids[i]) begin
      axi_results[read_ids[i]].done = 1'b1;
      axi_results[read_ids[i]].dropped = 1'b1;
      axi_results[read_ids[i]].done_cycle = now_cycle;
    end
    if (write_busy && !aw_done) begin
      axi_results[current_write.id].done = 1'b1;
      axi_results[current_write.id].dropped = 1'b1;
      axi_results[current_write.id].done_cycle = now_cycle;
    end
    if (read_busy) begin
      axi_results[current_read.id].done = 1'b1;
      axi_results[current_read.id].dropped = 1'b1;
      axi_results[current_read.id].done_cycle = now_cycle;
    end
    write_ids.delete();
    read_ids.delete();
    read_addrs.delete();
    read_interrupted.delete();
    send_earliest.delete();
    for (int s = 0; s < 4; s++) begin
      slice_send_last[s] = -1000;
    end
    write_busy = 1'b0;
    read_busy = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    axi_writes_outstanding = 0;
    axi_reads_outstanding = 0;
    scoreboard.on_axi_reset(now_cycle);
  endfunction

  always @(posedge axi_clk) begin
    logic [3:0] allowed;
    logic [31:0] expected;
    int id;
    int core_reset;
    int s;
    int waiting;
    core_reset = rst_n ? 0 : core_reset_before + 1;
    if (!axi_rst_n) begin
      reset_edges++;
    end else begin
      reset_edges = 0;
      reset_violation_shown = 1'b0;
    end

    if (judge && reset_edges >= RESET_CLOSED_EDGE && !reset_violation_shown) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        error($sformatf("AXI: a ready or valid is high at edge %0d of a reset of axi_clk", reset_edges));
        reset_violation_shown = 1'b1;
      end
    end

    // A reset of clk interrupts the table writes and reads in flight. axi_clk rises at
    // every other clk edge, so its first edge in the reset is the reset's first or second.
    if (core_reset == 1 || core_reset == 2) begin
      foreach (read_interrupted[i]) begin
        read_interrupted[i] = 1'b1;
      end
      foreach (send_earliest[key]) begin
        send_earliest[key] = now_cycle;
      end
      for (int i = 0; i < 4; i++) begin
        slice_send_last[i] = -1000;
      end
    end

    // Transfers at the first two edges of a reset are made as usual
    if (judge && reset_edges < RESET_CLOSED_EDGE) begin
      if ($isunknown(awready) || $isunknown(wready) || $isunknown(bvalid) || $isunknown(arready) || $isunknown(rvalid)) begin
        error("AXI: a ready or valid is unknown");
      end

      // Write response
      if (bvalid && bready) begin
        if (write_ids.size() == 0) begin
          error("AXI: write response with no write outstanding");
        end else begin
          id = write_ids.pop_front();
          axi_results[id].done = 1'b1;
          axi_results[id].resp = bresp;
          axi_results[id].done_cycle = now_cycle;
          send_earliest.delete(id);
          void'(scoreboard.on_axi_b(id, bresp, now_cycle));
        end
      end

      // Read data
      if (rvalid && rready) begin
        if (read_ids.size() == 0) begin
          error("AXI: read data with no read outstanding");
        end else begin
          logic [17:0] addr;
          bit interrupted;
          id = read_ids.pop_front();
          addr = read_addrs.pop_front();
          interrupted = read_interrupted.pop_front();
          axi_results[id].done = 1'b1;
          axi_results[id].resp = rresp;
          axi_results[id].rdata = rdata;
          axi_results[id].done_cycle = now_cycle;
          if (interrupted && rresp == RESP_SLVERR && rdata == 32'd0) begin
            // a table read lost to the reset of clk
          end else if (scoreboard.expected_read(addr, expected, allowed)) begin
            if (!allowed[rresp] || (rresp == RESP_OKAY && rdata != expected)) begin
              error($sformatf("AXI: read of %0h returned %h with response %0d, expected %h (response mask %b)", addr, rdata,
                              rresp, expected, allowed));
            end
          end
          if (addr == ADDR_MIG_STATUS && rresp == RESP_OKAY) begin
            scoreboard.on_mig_status(rdata, now_cycle);
          end
        end
      end

      // Write address and data
      if (write_busy) begin
        if (awvalid && awready) begin
          aw_done = 1'b1;
          if (core_reset > 4 && needs_core(current_write.addr)) begin
            error($sformatf("AXI: write to %0h accepted at edge %0d of a reset of clk", current_write.addr, core_reset));
          end
          write_ids.push_back(current_write.id);
          axi_results[current_write.id].issue_cycle = now_cycle;
          void'(scoreboard.on_axi_aw(current_write.id, current_write.addr, current_write.data, now_cycle, core_reset > 0));
          s = table_write_slice(current_write.addr, current_write.data);
          if (s >= 0) begin
            slice_send_last[s] = now_cycle > slice_send_last[s] + TABLE_WRITE_SPACING ? now_cycle :
                                 slice_send_last[s] + TABLE_WRITE_SPACING;
            send_earliest[current_write.id] = slice_send_last[s];
            waiting = writes_waiting_at_least();
            if (waiting > axi_waiting_peak) begin
              axi_waiting_peak = waiting;
            end
            if (waiting > WRITES_WAITING) begin
              repeated_error("AXI: write address taken while four table writes waited",
                             $sformatf("AXI: write address %0h taken while at least %0d table writes wait to be sent on, the interface allows %0d",
                                       current_write.addr, waiting, WRITES_WAITING));
            end
          end
        end
        if (wvalid && wready) begin
          w_done = 1'b1;
        end
        if (aw_done && w_done) begin
          write_busy = 1'b0;
        end
      end
      if (write_ids.size() > axi_outstanding_peak) begin
        axi_outstanding_peak = write_ids.size();
      end
      if (write_ids.size() > WRITES_OUTSTANDING) begin
        error($sformatf("AXI: %0d writes outstanding, the interface allows %0d", write_ids.size(), WRITES_OUTSTANDING));
      end

      // Read address
      if (read_busy && arvalid && arready) begin
        if (core_reset > 4 && needs_core(current_read.addr)) begin
          error($sformatf("AXI: read of %0h accepted at edge %0d of a reset of clk", current_read.addr, core_reset));
        end
        read_ids.push_back(current_read.id);
        read_addrs.push_back(current_read.addr);
        read_interrupted.push_back(core_reset > 0 && needs_core(current_read.addr));
        axi_results[current_read.id].issue_cycle = now_cycle;
        read_busy = 1'b0;
      end
    end

    if (!axi_rst_n) begin
      if (write_busy || read_busy || write_ids.size() > 0 || read_ids.size() > 0) begin
        drop_all();
      end else begin
        scoreboard.on_axi_reset(now_cycle);
      end
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      bready <= 1'b0;
      rready <= 1'b0;
    end else if (judge) begin
      // Next write
      axi_writes_outstanding = write_ids.size() + (write_busy ? 1 : 0);
      if (!write_busy && axi_write_queue.size() > 0 && write_ids.size() < axi_max_outstanding &&
          !(axi_write_queue[0].barrier && write_ids.size() > 0)) begin
        current_write = axi_write_queue.pop_front();
        write_busy = 1'b1;
        aw_done = 1'b0;
        w_done = 1'b0;
        axi_writes_outstanding = write_ids.size() + 1;
      end
      awvalid <= write_busy && !aw_done;
      awaddr <= current_write.addr;
      awprot <= 3'b010;
      wvalid <= write_busy && !w_done;
      wdata <= current_write.data;
      wstrb <= 4'hF;

      // Next read
      if (!read_busy && read_ids.size() == 0 && axi_read_queue.size() > 0) begin
        current_read = axi_read_queue.pop_front();
        read_busy = 1'b1;
      end
      axi_reads_outstanding = read_ids.size() + (read_busy ? 1 : 0);
      arvalid <= read_busy;
      araddr <= current_read.addr;
      arprot <= 3'b010;
      bready <= bready_mode == READY_ALWAYS ? 1'b1 : random.chance(ready_percent);
      rready <= 1'b1;
    end
  end

endmodule
