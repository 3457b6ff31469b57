module row_decoder (
  input  logic         enable,
  input  logic [6:0]   row,
  output logic [127:0] onehot
);

  // predecoded in two groups
  logic [7:0]  upper;
  logic [15:0] lower;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      upper[i] = enable & (row[6:4] == 3'(i));
    end
    for (int i = 0; i < 16; i++) begin
      lower[i] = row[3:0] == 4'(i);
    end
    for (int r = 0; r < 128; r++) begin
      onehot[r] = upper[r/16] & lower[r%16];
    end
  end

endmodule
