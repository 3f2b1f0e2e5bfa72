// Fully associative translation cache. S1 compares the tag with every entry
// and selects the hit entry's fields in one cycle. S5 fills a miss into the
// lowest invalid entry, or into the round-robin victim when all are valid,
// and an invalidation clears every entry and wins over a fill in its cycle.
module atu_slice_cache #(
  parameter int ENTRIES = 64
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Lookup
  input  logic [16:0] lookup_tag,
  output logic hit,
  output logic [26:0] hit_fields,

  // Fill and invalidation
  input  logic fill,
  input  logic [16:0] fill_tag,
  input  logic [26:0] fill_fields,
  input  logic invalidate
);

  localparam int INDEX_W = $clog2(ENTRIES);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0][16:0] tag;
  logic [ENTRIES-1:0][26:0] fields;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] invalid;
  logic [ENTRIES-1:0] first_invalid;
  logic [ENTRIES-1:0] victim;
  logic [INDEX_W-1:0] next_victim;
  logic any_invalid;
  logic fill_enable;
  logic valid_clk;

  // Compare and select
  always_comb begin
    hit_fields = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = valid[i] & (tag[i] == lookup_tag);
      hit_fields = hit_fields | (fields[i] & {27{match[i]}});
    end
  end

  assign hit = |match;

  // Victim
  assign invalid = ~valid;
  assign any_invalid = |invalid;
  assign first_invalid = invalid & (~invalid + 1'b1);
  assign fill_enable = fill & ~invalidate;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      victim[i] = any_invalid ? first_invalid[i] : (next_victim == INDEX_W'(i));
    end
  end

  // Valid bits and round-robin pointer
  atu_clock_gate u_valid_gate (
    .clk(clk),
    .enable(fill | invalidate | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid <= '0;
      next_victim <= '0;
    end else if (invalidate) begin
      valid <= '0;
    end else if (fill) begin
      valid <= valid | victim;
      if (!any_invalid) begin
        if (next_victim == INDEX_W'(ENTRIES - 1)) begin
          next_victim <= '0;
        end else begin
          next_victim <= next_victim + 1'b1;
        end
      end
    end
  end

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [16:0] entry_tag;
    logic [26:0] entry_fields;

    atu_clock_gate u_entry_gate (
      .clk(clk),
      .enable((fill_enable & victim[i]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_tag <= fill_tag;
      entry_fields <= fill_fields;
    end

    assign tag[i] = entry_tag;
    assign fields[i] = entry_fields;
  end

endmodule
