`timescale 1ns/1ps

// AXI4-Lite master on axi_clk, fed from the shared operation queues
module atu_tb_axi
  import atu_tb_pkg::*;
  import atu_ref_model::*;
(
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
  bit write_busy = 1'b0;
  bit aw_done = 1'b0;
  bit w_done = 1'b0;
  axi_op_t current_write;
  axi_op_t current_read;
  bit read_busy = 1'b0;
  logic reset_previous = 1'b1;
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

  // Accesses that need the clk domain
  function automatic bit needs_core(logic [17:0] addr);
    return addr < 18'h11000 || addr == ADDR_WORD_WRITE || addr == ADDR_MIG_CONTROL;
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
    write_busy = 1'b0;
    read_busy = 1'b0;
    aw_done = 1'b0;
    w_done = 1'b0;
    axi_writes_outstanding = 0;
    axi_reads_outstanding = 0;
    scoreboard.on_axi_reset(now_cycle);
  endfunction

  always @(posedge axi_clk) begin
    bit in_reset;
    logic [3:0] allowed;
    logic [31:0] expected;
    int id;
    in_reset = reset_previous == 1'b0;
    reset_previous = axi_rst_n;

    if (judge && in_reset) begin
      if (awready || wready || arready || bvalid || rvalid) begin
        error("AXI: a ready or valid is high while axi_clk is in reset");
      end
    end

    if (!axi_rst_n) begin
      if (write_busy || read_busy || write_ids.size() > 0 || read_ids.size() > 0) begin
        drop_all();
      end
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      arvalid <= 1'b0;
      bready <= 1'b0;
      rready <= 1'b0;
    end else if (judge) begin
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
          void'(scoreboard.on_axi_b(id, bresp, now_cycle));
        end
      end

      // Read data
      if (rvalid && rready) begin
        if (read_ids.size() == 0) begin
          error("AXI: read data with no read outstanding");
        end else begin
          logic [17:0] addr;
          id = read_ids.pop_front();
          addr = read_addrs.pop_front();
          axi_results[id].done = 1'b1;
          axi_results[id].resp = rresp;
          axi_results[id].rdata = rdata;
          axi_results[id].done_cycle = now_cycle;
          if (scoreboard.expected_read(addr, expected, allowed)) begin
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
          if (clk_reset_since >= 0 && now_cycle - clk_reset_since >= 4 && needs_core(current_write.addr)) begin
            error($sformatf("AXI: write to %0h accepted while clk is in reset", current_write.addr));
          end
          write_ids.push_back(current_write.id);
          axi_results[current_write.id].issue_cycle = now_cycle;
          void'(scoreboard.on_axi_aw(current_write.id, current_write.addr, current_write.data, now_cycle));
        end
        if (wvalid && wready) begin
          w_done = 1'b1;
        end
        if (aw_done && w_done) begin
          write_busy = 1'b0;
        end
      end
      axi_writes_outstanding = write_ids.size() + (write_busy ? 1 : 0);
      if (write_ids.size() > axi_outstanding_peak) begin
        axi_outstanding_peak = write_ids.size();
      end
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

      // Read address
      if (read_busy && arvalid && arready) begin
        if (clk_reset_since >= 0 && now_cycle - clk_reset_since >= 4 && needs_core(current_read.addr)) begin
          error($sformatf("AXI: read of %0h accepted while clk is in reset", current_read.addr));
        end
        read_ids.push_back(current_read.id);
        read_addrs.push_back(current_read.addr);
        axi_results[current_read.id].issue_cycle = now_cycle;
        read_busy = 1'b0;
      end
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
