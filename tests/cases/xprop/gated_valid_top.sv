// Bad case of the reset X check: the station's clock gate enable is not ORed
// with the reset, so with the port idle in reset the valid is never clocked.
module gated_valid_top (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  output logic in_ready,
  input  logic [7:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [7:0] out_data
);

  logic load;
  logic station_clk;

  assign load = in_valid & in_ready;

  atu_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(1'b0),
    .gated_clk(station_clk)
  );

  always_ff @(posedge station_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= 1'b1;
    end
  end

  always_ff @(posedge station_clk) begin
    out_data <= in_data;
  end

  assign in_ready = ~out_valid;

endmodule
