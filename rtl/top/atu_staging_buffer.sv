// Staging buffer of the copy engine, one 64x256 macro for each half of a line
module atu_staging_buffer
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Line write, with priority over a read in the same cycle
  input  logic write_valid,
  input  logic [5:0] write_address,
  input  logic [LINE_W-1:0] write_data,

  // Line read
  input  logic read_valid,
  input  logic [5:0] read_address,
  output logic [LINE_W-1:0] read_data
);

  localparam int HALF_W = LINE_W / 2;

  logic access;
  logic [5:0] access_address;

  logic west_enable;
  logic west_write;
  logic west_pending;
  logic [5:0] west_address;
  logic [HALF_W-1:0] west_write_data;
  logic [HALF_W-1:0] west_macro_data;
  logic [HALF_W-1:0] west_read_data;
  logic west_write_clk;
  logic west_read_clk;

  logic east_enable;
  logic east_write;
  logic east_pending;
  logic [5:0] east_address;
  logic [HALF_W-1:0] east_write_data;
  logic [HALF_W-1:0] east_macro_data;
  logic [HALF_W-1:0] east_read_data;
  logic east_write_clk;
  logic east_read_clk;

  assign access = write_valid | read_valid;
  assign access_address = write_valid ? write_address : read_address;

  // West port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_enable <= 1'b0;
      west_write <= 1'b0;
      west_pending <= 1'b0;
    end else begin
      west_enable <= access;
      west_write <= write_valid;
      west_pending <= west_enable & ~west_write;
    end
  end

  always_ff @(posedge clk) begin
    west_address <= access_address;
  end

  atu_clock_gate u_west_write_gate (
    .clk(clk),
    .enable(write_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(west_write_clk)
  );

  always_ff @(posedge west_write_clk) begin
    west_write_data <= write_data[HALF_W-1:0];
  end

  // West macro, line bits 255:0
  atu_sram_64x256 u_stage_west (
    .clk(clk),
    .enable(west_enable),
    .write(west_write),
    .address(west_address),
    .write_data(west_write_data),
    .read_data(west_macro_data)
  );

  // West read station. It loads only in the cycle after a read, so a line
  // arrives here three cycles after its request and stays until the next read.
  atu_clock_gate u_west_read_gate (
    .clk(clk),
    .enable(west_pending | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(west_read_clk)
  );

  always_ff @(posedge west_read_clk) begin
    west_read_data <= west_macro_data;
  end

  // East port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_enable <= 1'b0;
      east_write <= 1'b0;
      east_pending <= 1'b0;
    end else begin
      east_enable <= access;
      east_write <= write_valid;
      east_pending <= east_enable & ~east_write;
    end
  end

  always_ff @(posedge clk) begin
    east_address <= access_address;
  end

  atu_clock_gate u_east_write_gate (
    .clk(clk),
    .enable(write_valid | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(east_write_clk)
  );

  always_ff @(posedge east_write_clk) begin
    east_write_data <= write_data[LINE_W-1:HALF_W];
  end

  // East macro, line bits 511:256
  atu_sram_64x256 u_stage_east (
    .clk(clk),
    .enable(east_enable),
    .write(east_write),
    .address(east_address),
    .write_data(east_write_data),
    .read_data(east_macro_data)
  );

  // East read station
  atu_clock_gate u_east_read_gate (
    .clk(clk),
    .enable(east_pending | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(east_read_clk)
  );

  always_ff @(posedge east_read_clk) begin
    east_read_data <= east_macro_data;
  end

  assign read_data = {east_read_data, west_read_data};

endmodule
