// SEC-DED (64,56) correction of a block table word from its syndrome
module atu_ecc_decode (
  input  logic [55:0] stored,
  input  logic [7:0] syndrome,
  output logic [55:0] data,
  output logic single,
  output logic double
);

  logic [55:0] data_flip;
  logic [7:0] check_flip;

  // Data columns, the same subsets as in the encoder
  for (genvar a = 0; a < 6; a++) begin : g_first
    for (genvar b = a + 1; b < 7; b++) begin : g_second
      for (genvar c = b + 1; c < 8; c++) begin : g_third
        localparam int J = 56 - (8 - a) * (7 - a) * (6 - a) / 6 + (7 - a) * (6 - a) / 2
                           - (8 - b) * (7 - b) / 2 + c - b - 1;
        localparam logic [7:0] COLUMN = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
        assign data_flip[J] = syndrome == COLUMN;
      end
    end
  end

  // Check bit columns
  for (genvar i = 0; i < 8; i++) begin : g_check
    assign check_flip[i] = syndrome == (8'd1 << i);
  end

  assign data = stored ^ data_flip;
  assign single = (|data_flip) | (|check_flip);
  assign double = (syndrome != 8'd0) & ~single;

endmodule
