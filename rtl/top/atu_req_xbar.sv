// Request crossbar: fabric port p to the slice named by address bits 31:30
module atu_req_xbar
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Feedthrough outputs of the slices, one for each fabric port
  input  logic [PORTS-1:0] ft_req_out_valid,
  output logic [PORTS-1:0][SLICES-1:0] ft_req_out_ready,
  input  logic [PORTS-1:0][HDR_W-1:0] ft_req_out_hdr,

  // Request inputs of the slices
  output logic [SLICES-1:0] req_valid,
  input  logic [SLICES-1:0] req_ready,
  output logic [SLICES-1:0][HDR_W+1:0] req_data
);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic [PORTS-1:0] queue_in_valid;
    logic [PORTS-1:0] queue_in_ready;

    // Destination decode
    for (genvar port_index = 0; port_index < PORTS; port_index++) begin : g_port
      assign queue_in_valid[port_index] = ft_req_out_valid[port_index] & (ft_req_out_hdr[port_index][HDR_ADDR_LSB+FA_SLICE_LSB+1:HDR_ADDR_LSB+FA_SLICE_LSB] == 2'(slice));
      assign ft_req_out_ready[port_index][slice] = queue_in_ready[port_index];
    end

    // Queues and arbiter below the slice
    atu_xbar_merge #(
      .WIDTH(HDR_W),
      .SOURCE_TAG(1'b1)
    ) u_merge (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(queue_in_valid),
      .in_ready(queue_in_ready),
      .in_data(ft_req_out_hdr),
      .out_valid(req_valid[slice]),
      .out_ready(req_ready[slice]),
      .out_data(req_data[slice])
    );
  end

endmodule
