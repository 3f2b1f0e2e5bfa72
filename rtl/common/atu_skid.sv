// Two-entry valid/ready station with a registered ready.
// The input side sees in_ready straight from a flop, so a long wire can sit
// on either side. The spare entry takes the transfer that arrives in the
// cycle the output stalls, so nothing is dropped. Head and spare data sit
// behind their own clock gates, which open only on a load or in reset.
module atu_skid #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic in_valid,
  output logic in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic out_valid,
  input  logic out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic push;
  logic head_free;
  logic head_load;
  logic spare_load;
  logic head_clk;
  logic spare_clk;

  assign push = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;
  assign head_load = head_free & (spare_valid | push);
  assign spare_load = ~head_free & push;

  // Occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid | push;
        spare_valid <= 1'b0;
        in_ready <= 1'b1;
      end else begin
        spare_valid <= spare_valid | push;
        in_ready <= ~(spare_valid | push);
      end
    end
  end

  // Data
  atu_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  atu_clock_gate u_spare_gate (
    .clk(clk),
    .enable(spare_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(spare_clk)
  );

  always_ff @(posedge head_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
