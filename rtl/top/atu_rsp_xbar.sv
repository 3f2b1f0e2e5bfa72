// Response crossbar: faults of every slice to the fabric port they name
module atu_rsp_xbar
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Fault outputs of the slices: ingress port and fault
  input  logic [SLICES-1:0] flt_valid,
  output logic [SLICES-1:0][PORTS-1:0] flt_ready,
  input  logic [SLICES-1:0][FAULT_W+1:0] flt_data,

  // Response feedthrough inputs of the slices, one for each fabric port
  output logic [PORTS-1:0] ft_rsp_in_valid,
  input  logic [PORTS-1:0] ft_rsp_in_ready,
  output logic [PORTS-1:0][FAULT_W-1:0] ft_rsp_in_data
);

  logic [SLICES-1:0][FAULT_W-1:0] fault;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_fault
    assign fault[slice] = flt_data[slice][FAULT_W-1:0];
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic [SLICES-1:0] queue_in_valid;
    logic [SLICES-1:0] queue_in_ready;

    // Port decode
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign queue_in_valid[slice] = flt_valid[slice] & (flt_data[slice][FAULT_W+1:FAULT_W] == 2'(port));
      assign flt_ready[slice][port] = queue_in_ready[slice];
    end

    // Queues and arbiter below the port's slice
    atu_xbar_merge #(
      .WIDTH(FAULT_W)
    ) u_merge (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(queue_in_valid),
      .in_ready(queue_in_ready),
      .in_data(fault),
      .out_valid(ft_rsp_in_valid[port]),
      .out_ready(ft_rsp_in_ready[port]),
      .out_data(ft_rsp_in_data[port])
    );
  end

endmodule
