// Round-robin arbiter over four requesters
module atu_xbar_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] request,
  input  logic advance,
  output logic [3:0] grant
);

  logic [1:0] last;
  logic [1:0] winner;
  logic [1:0] candidate;
  logic found;

  // The search starts one past the last winner
  always_comb begin
    grant = 4'b0000;
    winner = last;
    found = 1'b0;
    candidate = 2'd0;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last + offset[1:0];
      if (request[candidate] && !found) begin
        grant[candidate] = 1'b1;
        winner = candidate;
        found = 1'b1;
      end
    end
  end

  // Last winner, moved only by a transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (advance) begin
      last <= winner;
    end
  end

endmodule
