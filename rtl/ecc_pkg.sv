package ecc_pkg;

  localparam int WORD_BITS = 150;
  localparam int CHECK_BITS = 9;

  function automatic int weight(input logic [CHECK_BITS-1:0] value);
    int count;
    count = 0;
    for (int k = 0; k < CHECK_BITS; k++) begin
      count += int'(value[k]);
    end
    return count;
  endfunction

  // hsiao code: every weight-3 column first, then weight-5 columns in ascending order
  function automatic logic [WORD_BITS-1:0][CHECK_BITS-1:0] columns();
    logic [WORD_BITS-1:0][CHECK_BITS-1:0] table_out;
    int found;
    table_out = '0;
    found = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int value = 0; value < (1 << CHECK_BITS); value++) begin
        if (weight(CHECK_BITS'(value)) == target && found < WORD_BITS) begin
          table_out[found] = CHECK_BITS'(value);
          found++;
        end
      end
    end
    return table_out;
  endfunction

  function automatic logic [CHECK_BITS-1:0][WORD_BITS-1:0] rows();
    logic [WORD_BITS-1:0][CHECK_BITS-1:0] column_table;
    logic [CHECK_BITS-1:0][WORD_BITS-1:0] row_table;
    column_table = columns();
    for (int i = 0; i < WORD_BITS; i++) begin
      for (int j = 0; j < CHECK_BITS; j++) begin
        row_table[j][i] = column_table[i][j];
      end
    end
    return row_table;
  endfunction

  localparam logic [WORD_BITS-1:0][CHECK_BITS-1:0] COLUMNS = columns();
  localparam logic [CHECK_BITS-1:0][WORD_BITS-1:0] ROWS = rows();

endpackage
