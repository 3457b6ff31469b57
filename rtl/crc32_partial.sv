module crc32_partial #(
  parameter int WIDTH = 172
) (
  input  logic [WIDTH-1:0] message,
  input  logic [31:0]      fold,
  output logic [31:0]      upper,
  output logic [31:0]      lower
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam int SPLIT = WIDTH / 2;

  function automatic logic [31:0] shift(input logic [31:0] crc);
    return crc[31] ? ({crc[30:0], 1'b0} ^ POLYNOMIAL) : {crc[30:0], 1'b0};
  endfunction

  // column of message bit i is the register after a lone one and i zeros, from a zero register
  function automatic logic [31:0][WIDTH-1:0] masks();
    logic [31:0][WIDTH-1:0] mask_table;
    logic [31:0] crc;
    crc = POLYNOMIAL;
    for (int i = 0; i < WIDTH; i++) begin
      for (int j = 0; j < 32; j++) begin
        mask_table[j][i] = crc[j];
      end
      crc = shift(crc);
    end
    return mask_table;
  endfunction

  // the all-ones start value shifted through an all-zero message
  function automatic logic [31:0] start_term();
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < WIDTH; i++) begin
      crc = shift(crc);
    end
    return crc;
  endfunction

  localparam logic [31:0][WIDTH-1:0] MASKS = masks();
  localparam logic [31:0] START = start_term();

  always_comb begin
    for (int j = 0; j < 32; j++) begin
      upper[j] = START[j] ^ fold[j] ^ (^(message[WIDTH-1:SPLIT] & MASKS[j][WIDTH-1:SPLIT]));
      lower[j] = ^(message[SPLIT-1:0] & MASKS[j][SPLIT-1:0]);
    end
  end

endmodule
