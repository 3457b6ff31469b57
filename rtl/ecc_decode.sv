module ecc_decode
  import ecc_pkg::*;
(
  input  logic [WORD_BITS-1:0]  word,
  input  logic [CHECK_BITS-1:0] check,
  output logic [WORD_BITS-1:0]  corrected,
  output logic                  single_error,
  output logic                  double_error
);

  logic [CHECK_BITS-1:0] recomputed;
  logic [CHECK_BITS-1:0] syndrome;
  logic [WORD_BITS-1:0]  flip;
  logic [CHECK_BITS-1:0] check_flip;
  logic                  located;

  ecc_encode u_encode (
    .word  (word),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // locate a single error in the word or in the check bits
  always_comb begin
    for (int i = 0; i < WORD_BITS; i++) begin
      flip[i] = (syndrome == COLUMNS[i]);
    end
    for (int j = 0; j < CHECK_BITS; j++) begin
      check_flip[j] = (syndrome == CHECK_BITS'(1 << j));
    end
  end

  assign corrected = word ^ flip;
  assign located = (|flip) | (|check_flip);

  // every column has odd weight, so two flipped bits leave an even syndrome that matches none
  assign single_error = located;
  assign double_error = (syndrome != '0) && !located;

endmodule
