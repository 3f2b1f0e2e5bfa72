// S0 window check and migration steering of one request
module atu_slice_steer
  import atu_pkg::*;
(
  input  request_header_t header,
  input  broadcast_t broadcast,
  output logic window_fault,
  output logic steered,
  output logic to_new,
  output logic hold
);

  logic [16:0] block;
  logic [15:0] line;
  logic write;
  logic below_watermark;
  logic at_read_pointer;
  logic copy_window;

  assign block = {header.address[39:32], header.address[29:21]};
  assign line = {1'b0, header.address[20:6]};
  assign write = header.opcode[0];

  assign window_fault = header.address[51:40] != broadcast.window_base;

  // Block under migration
  assign steered = broadcast.active
                 & ~window_fault
                 & (block == broadcast.block)
                 & (header.address[31:30] == broadcast.block_slice);

  assign below_watermark = line < broadcast.watermark;
  assign at_read_pointer = line >= broadcast.read_pointer;
  assign to_new = below_watermark;

  // A write between W and R has been read from the old block but not yet
  // written to the new one, so it waits for the watermark
  assign copy_window = ~below_watermark & ~at_read_pointer;
  assign hold = steered & write & (broadcast.fence | copy_window);

endmodule
