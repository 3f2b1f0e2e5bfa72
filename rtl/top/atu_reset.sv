// Reset registers of both domains and the joint reset of both
module atu_reset (
  input  logic clk,
  input  logic axi_clk,
  input  logic rst_n,
  input  logic axi_rst_n,
  output logic core_rst_n,
  output logic axi_side_rst_n,
  output logic power_on_rst_n
);

  // Pin registers
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axi_side_rst_n <= axi_rst_n;
  end

  // Joint reset. Both pins are sampled at the same axi_clk edge, so the two
  // resets count as one only when an edge of axi_clk finds both low, and
  // every consumer takes this one register. rst_n is a clk input, and a clk
  // edge coincides with every axi_clk edge, so the path is timed as in clk.
  always_ff @(posedge axi_clk) begin
    power_on_rst_n <= rst_n | axi_rst_n;
  end

endmodule
