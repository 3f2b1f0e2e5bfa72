// SEC-DED (64,56) check bits of a block table word
module atu_ecc_encode (
  input  logic [55:0] data,
  output logic [7:0] check
);

  // Data bit j has the j-th three-bit subset of the check bits as its column,
  // in lexicographic order, so bit 0 is {0,1,2} and bit 55 is {5,6,7}
  logic [7:0][55:0] term;

  for (genvar i = 0; i < 8; i++) begin : g_check
    for (genvar a = 0; a < 6; a++) begin : g_first
      for (genvar b = a + 1; b < 7; b++) begin : g_second
        for (genvar c = b + 1; c < 8; c++) begin : g_third
          localparam int J = 56 - (8 - a) * (7 - a) * (6 - a) / 6 + (7 - a) * (6 - a) / 2
                             - (8 - b) * (7 - b) / 2 + c - b - 1;
          localparam bit IN_COLUMN = (i == a) || (i == b) || (i == c);
          assign term[i][J] = IN_COLUMN ? data[J] : 1'b0;
        end
      end
    end
    assign check[i] = ^term[i];
  end

endmodule
