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

  // Entries head to head+3 lie in four different banks, on the head's row or the next one.
  // A one-hot copy of the head's row picks them out of the bitmap with a shallow and-or tree.
  logic [127:0] arrived [4];
  logic [127:0] row_onehot;
  logic [127:0] next_row_onehot;
  logic [6:0]   row;
  logic [6:0]   next_row;
  logic [1:0]   offset;

  assign row = head[8:2];
  assign next_row = row + 7'd1;
  assign offset = head[1:0];
  assign next_row_onehot = {row_onehot[126:0], row_onehot[127]};

  // candidate of each bank
  logic [3:0]   bank_wraps;
  logic [127:0] candidate_onehot [4];
  logic [3:0]   bank_present;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_wraps[b] = 2'(b) < offset;
      candidate_onehot[b] = bank_wraps[b] ? next_row_onehot : row_onehot;
      bank_present[b] = |(arrived[b] & candidate_onehot[b]);
    end
  end

  // release in sequence order, lane 0 at the head
  logic [3:0] lane_present;
  logic [3:0] bank_release;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane_present[k] = bank_present[2'(offset + 2'(k))];
    end
  end

  assign release_keep[0] = egress_room & lane_present[0];
  assign release_keep[1] = release_keep[0] & lane_present[1];
  assign release_keep[2] = release_keep[1] & lane_present[2];
  assign release_keep[3] = release_keep[2] & lane_present[3];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_release[b] = release_keep[2'(2'(b) - offset)];
    end
  end

  assign release_offset = offset;
  assign read_enable = bank_release;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_row[7*b +: 7] = bank_wraps[b] ? next_row : row;
    end
  end

  // head advance
  logic [15:0] next_head;

  always_comb begin
    if (release_keep[3]) begin
      next_head = head + 16'd4;
    end else if (release_keep[2]) begin
      next_head = head + 16'd3;
    end else if (release_keep[1]) begin
      next_head = head + 16'd2;
    end else if (release_keep[0]) begin
      next_head = head + 16'd1;
    end else begin
      next_head = head;
    end
  end

  // head from the first link up, the lowest index on a tie
  logic [15:0] first_head;

  always_comb begin
    first_head = 16'd0;
    for (int i = 3; i >= 0; i--) begin
      if (link_up[i]) begin
        first_head = link_head[16*i +: 16];
      end
    end
  end

  // the row moves on once bank 3's entry of the head's row is released
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 16'd0;
      head_valid <= 1'b0;
      row_onehot <= 128'd0;
    end else if (!head_valid) begin
      if (|link_up) begin
        head <= first_head;
        head_valid <= 1'b1;
        row_onehot <= 128'd1 << first_head[8:2];
      end
    end else begin
      head <= next_head;
      if (bank_release[3]) begin
        row_onehot <= next_row_onehot;
      end
    end
  end

  // arrival bitmap, set on the write edge and cleared on release
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        arrived[b] <= 128'd0;
      end else begin
        arrived[b] <= (arrived[b] & ~({128{bank_release[b]}} & candidate_onehot[b]))
                    | ({128{write_enable[b]}} & (128'd1 << write_row[7*b +: 7]));
      end
    end
  end

endmodule
