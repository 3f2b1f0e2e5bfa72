// Saturating 32-bit count of one slice's error pulses
module atu_ctrl_error_counter (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic error_pulse,
  output logic [31:0] count
);

  logic error_seen;
  logic count_enable;
  logic count_clk;

  // Pulse from the slice, registered before the gate enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_seen <= 1'b0;
    end else begin
      error_seen <= error_pulse;
    end
  end

  // The gate closes at all ones, which makes the count saturate
  assign count_enable = error_seen & ~(&count);

  atu_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
