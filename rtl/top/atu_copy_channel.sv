// Copy data registers at the pins of one media channel
module atu_copy_channel
  import atu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic power_on_rst_n,
  input  logic scan_en,

  // Read data from the media port
  input  logic read_owed_several,
  input  logic read_owed_one,
  input  logic read_keep,
  input  logic med_rd_valid,
  output logic med_rd_ready,
  input  logic [LINE_W-1:0] med_rd_data,
  output logic read_valid,
  output logic [LINE_W-1:0] read_data,
  output logic read_accepted,

  // Write data to the media port
  input  logic write_offer,
  input  logic [LINE_W-1:0] write_load_data,
  output logic med_wr_valid,
  input  logic med_wr_ready,
  output logic [LINE_W-1:0] med_wr_data,
  output logic write_accepted
);

  logic read_handshake;
  logic read_store;
  logic write_handshake;
  logic write_load;
  logic read_clk;
  logic write_clk;

  assign read_handshake = med_rd_valid & med_rd_ready;
  assign read_store = read_handshake & read_keep;
  assign write_handshake = med_wr_valid & med_wr_ready;
  assign write_load = write_offer & (~med_wr_valid | med_wr_ready);

  // Read pin register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      med_rd_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      med_rd_ready <= read_owed_several | (read_owed_one & ~read_handshake);
      read_valid <= read_store;
    end
  end

  atu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_store | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= med_rd_data;
  end

  // Write pin register, reloaded in the cycle of its handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      med_wr_valid <= 1'b0;
    end else begin
      med_wr_valid <= write_load | (med_wr_valid & ~med_wr_ready);
    end
  end

  atu_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    med_wr_data <= write_load_data;
  end

  // Handshakes seen at the pins. These count through a reset of rst_n alone,
  // because the media controller on the other side is not reset with it.
  always_ff @(posedge clk) begin
    if (!power_on_rst_n) begin
      read_accepted <= 1'b0;
      write_accepted <= 1'b0;
    end else begin
      read_accepted <= read_handshake;
      write_accepted <= write_handshake;
    end
  end

endmodule
