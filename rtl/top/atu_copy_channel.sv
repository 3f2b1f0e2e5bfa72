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
  output logic write_ready,
  input  logic [LINE_W-1:0] write_load_data,
  output logic med_wr_valid,
  input  logic med_wr_ready,
  output logic [LINE_W-1:0] med_wr_data,
  output logic write_accepted
);

  logic read_handshake;
  logic read_store;
  logic read_load;
  logic write_handshake;
  logic read_clk;

  assign read_handshake = med_rd_valid & med_rd_ready;
  assign read_store = read_handshake & read_keep;
  assign read_load = med_rd_ready & read_keep;
  assign write_handshake = med_wr_valid & med_wr_ready;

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

  // The data register loads in every cycle that a beat may come, so its gate
  // sees only registers and not the late med_rd_valid. A load without a beat
  // is never used, since read_valid stays low after it.
  atu_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= med_rd_data;
  end

  // Write pin station
  atu_pin_station #(
    .WIDTH(LINE_W)
  ) u_write_station (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(write_offer),
    .in_ready(write_ready),
    .in_data(write_load_data),
    .out_valid(med_wr_valid),
    .out_ready(med_wr_ready),
    .out_data(med_wr_data)
  );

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
