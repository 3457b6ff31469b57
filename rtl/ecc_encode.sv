module ecc_encode
  import ecc_pkg::*;
(
  input  logic [WORD_BITS-1:0]  word,
  output logic [CHECK_BITS-1:0] check
);

  always_comb begin
    for (int j = 0; j < CHECK_BITS; j++) begin
      check[j] = ^(word & ROWS[j]);
    end
  end

endmodule
