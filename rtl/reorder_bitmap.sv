module reorder_bitmap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  link_up,
  input  logic [63:0] link_head,
  input  logic        egress_room,
  input  logic [3:0]  write_enable,
  input  logic [27:0] write_row,
  output logic [15:0] head,
  output logic        head_valid,
  output logic [3:0]  read_enable,
  output logic [27:0] read_row,
  output logic [3:0]  release_keep,
  output logic [1:0]  release_offset
);

  // Entries head to head+3 lie in four different banks, on the head's row or the next
  // one. A one-hot copy of the row and of head[1:0] keeps the lookup to and-or trees
  // that start at flops.
  logic [127:0] arrived [4];
  logic [127:0] row_onehot;
  logic [127:0] next_row_onehot;
  logic [3:0]   offset_onehot;
  logic [13:0]  head_upper;
  logic [13:0]  next_head_upper;
  logic [6:0]   row;
  logic [6:0]   next_row;

  assign head_upper = head[15:2];
  assign next_head_upper = head_upper + 14'd1;
  assign row = head[8:2];
  assign next_row = next_head_upper[6:0];
  assign next_row_onehot = {row_onehot[126:0], row_onehot[127]};

  // candidate of each bank, on the next row for banks below the offset
  logic [3:0] bank_wraps;
  logic [3:0] present_here;
  logic [3:0] present_next;
  logic [3:0] bank_present;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wraps[b] = |(offset_onehot >> (b + 1));
      present_here[b] = |(arrived[b] & row_onehot);
      present_next[b] = |(arrived[b] & next_row_onehot);
      bank_present[b] = bank_wraps[b] ? present_next[b] : present_here[b];
    end
  end

  // release of consecutive entries from the head, for each possible offset
  logic [3:0] streak [4];
  logic [3:0] bank_release;

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      streak[o][0] = egress_room & offset_onehot[o] & bank_present[o];
      streak[o][1] = streak[o][0] & bank_present[(o + 1) % 4];
      streak[o][2] = streak[o][1] & bank_present[(o + 2) % 4];
      streak[o][3] = streak[o][2] & bank_present[(o + 3) % 4];
    end
    for (int k = 0; k < 4; k++) begin
      release_keep[k] = streak[0][k] | streak[1][k] | streak[2][k] | streak[3][k];
    end
    for (int b = 0; b < 4; b++) begin
      bank_release[b] = streak[0][b] | streak[1][(b + 3) % 4] | streak[2][(b + 2) % 4] | streak[3][(b + 1) % 4];
    end
  end

  assign read_enable = bank_release;
  assign release_offset = head[1:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_row[7*b +: 7] = bank_wraps[b] ? next_row : row;
    end
  end

  // Head advance: the offset moves by the count, the row by one at most. A count of four
  // wraps to zero, which leaves the offset in place while the row moves on.
  logic [1:0]  count;
  logic [1:0]  next_offset;
  logic [15:0] next_head;

  always_comb begin
    count = 2'(release_keep[0]) + 2'(release_keep[1]) + 2'(release_keep[2]) + 2'(release_keep[3]);
  end

  assign next_offset = head[1:0] + count;
  assign next_head = {bank_release[3] ? next_head_upper : head_upper, next_offset};

  // Head from the first link up, the lowest index on a tie. link_up is taken through a
  // flop of its own because its register stands beside the partitions.
  logic [3:0]   link_up_seen;
  logic [15:0]  first_head;
  logic [127:0] first_row_onehot;

  always_comb begin
    first_head = 16'd0;
    for (int i = 3; i >= 0; i--) begin
      if (link_up_seen[i]) begin
        first_head = link_head[16*i +: 16];
      end
    end
  end

  row_decoder u_first_row (
    .enable (1'b1),
    .row    (first_head[8:2]),
    .onehot (first_row_onehot)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_seen <= 4'd0;
    end else begin
      link_up_seen <= link_up;
    end
  end

  // the row moves on once bank 3's entry of the head's row is released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 16'd0;
      head_valid <= 1'b0;
      offset_onehot <= 4'd0;
      row_onehot <= 128'd0;
    end else if (!head_valid) begin
      if (|link_up_seen) begin
        head <= first_head;
        head_valid <= 1'b1;
        offset_onehot <= 4'd1 << first_head[1:0];
        row_onehot <= first_row_onehot;
      end
    end else begin
      head <= next_head;
      offset_onehot <= 4'd1 << next_offset;
      if (bank_release[3]) begin
        row_onehot <= next_row_onehot;
      end
    end
  end

  // arrival bitmap, set on the write edge and cleared on release
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         release_here;
    logic         release_next;
    logic [127:0] written;
    logic [127:0] released;

    assign release_here = bank_release[b] & ~bank_wraps[b];
    assign release_next = bank_release[b] & bank_wraps[b];
    assign released = ({128{release_here}} & row_onehot) | ({128{release_next}} & next_row_onehot);

    row_decoder u_written_row (
      .enable (write_enable[b]),
      .row    (write_row[7*b +: 7]),
      .onehot (written)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrived[b] <= 128'd0;
      end else begin
        arrived[b] <= (arrived[b] & ~released) | written;
      end
    end
  end

endmodule
