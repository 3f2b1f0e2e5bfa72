`timescale 1ns/1ps
// Bad case of the idle power check: traffic on valid in the workload run only
module power_tb;

  real period_ns = 1.0;
  string test = "workload";
  logic clk = 1'b0;
  logic valid = 1'b0;
  wire q;

  atu_top dut (
    .clk(clk),
    .valid(valid),
    .q(q)
  );

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    repeat (100) @(posedge clk);
    $display("FIGURE %s_start_ns %0d", test, longint'($realtime));
    repeat (1000) begin
      @(negedge clk);
      valid = test == "workload" ? $urandom_range(1) : 1'b0;
    end
    $display("FIGURE %s_end_ns %0d", test, longint'($realtime));
    repeat (10) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
