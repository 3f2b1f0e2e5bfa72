// Two-entry station at a media port's outputs
// The media port's inputs arrive late in the cycle, so its ready only moves
// the read pointer and clears a full flag here, and never reaches a clock gate
// or a wide load enable. Each entry loads from the strip side behind its own
// gate when the write pointer selects it, and the pins see the entry under the
// read pointer. Throughput and latency match atu_skid: a transfer taken at an
// edge is offered at the pins from that edge on.
module atu_pin_station #(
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

  logic write_pointer;
  logic read_pointer;
  logic [1:0] full;
  logic [1:0] full_next;
  logic push;
  logic pop;
  logic first_load;
  logic second_load;
  logic first_clk;
  logic second_clk;
  logic [WIDTH-1:0] first_data;
  logic [WIDTH-1:0] second_data;

  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;

  // An entry may load in the cycle after a reset without a push, as the ready
  // is still low there. Its full flag stays clear, so the load is harmless.
  assign first_load = in_valid & ~write_pointer & ~full[0];
  assign second_load = in_valid & write_pointer & ~full[1];

  always_comb begin
    full_next = full;
    if (pop) begin
      full_next[read_pointer] = 1'b0;
    end
    if (push) begin
      full_next[write_pointer] = 1'b1;
    end
  end

  // Pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      full <= full_next;
      in_ready <= ~&full_next;
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Entries
  atu_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  atu_clock_gate u_second_gate (
    .clk(clk),
    .enable(second_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_data <= in_data;
  end

  always_ff @(posedge second_clk) begin
    second_data <= in_data;
  end

  // Output select
  assign out_valid = full[read_pointer];
  assign out_data = read_pointer ? second_data : first_data;

endmodule
