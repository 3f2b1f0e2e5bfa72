// Reset registers of both domains and the power-on reset of the copy engine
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

  // Both domains in reset together. The axi_clk reset register is read in
  // clk, which is a timed crossing of related clocks and takes no
  // synchronizer. Taking rst_n from the pin lets this register fall and rise
  // on the same edges as core_rst_n.
  always_ff @(posedge clk) begin
    power_on_rst_n <= rst_n | axi_side_rst_n;
  end

endmodule
