module credit_table (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [91:0]  link_update,
  input  logic [6:0]   limit,

  input  logic         check_slot,
  input  logic [127:0] check_select,
  input  logic [11:0]  check_dest,
  input  logic [5:0]   check_count,
  output logic         check_ok,
  input  logic         accept
);

  // boundary registers for the credit totals
  logic [3:0]       update_valid;
  logic [3:0][5:0]  update_dest;
  logic [3:0][15:0] update_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        update_valid[i] <= link_update[23*i+22];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      update_dest[i] <= link_update[23*i+16 +: 6];
      update_total[i] <= link_update[23*i +: 16];
    end
  end

  // table
  logic [63:0]       zero_point;
  logic [63:0][15:0] held;
  logic [63:0][6:0]  outstanding;

  // the counts are stored inverted because the registers have an inverted output only, which
  // then feeds the reads and the subtraction without an inverter on every bit
  logic [63:0][6:0] outstanding_inverted;

  assign outstanding = ~outstanding_inverted;

  // winning totals, applied to the table in this cycle
  logic [3:0]       win;
  logic [3:0][5:0]  win_dest;
  logic [3:0][15:0] win_total;
  logic [3:0][6:0]  win_delta;

  // pending consume, applied to the table in this cycle
  logic        consume_valid;
  logic [5:0]  consume_dest;
  logic [2:0]  consume_count;
  logic [6:0]  consume_outstanding;

  // decoded totals, with the order of each pair worked out ahead of the table read
  logic [3:0]       total_valid;
  logic [3:0][5:0]  total_dest;
  logic [3:0][15:0] total_value;
  logic [3:0][3:0]  total_same;
  logic [3:0][3:0]  total_further;
  logic [3:0][3:0]  total_behind;

  // read totals with their held total
  logic [3:0]       read_valid;
  logic [3:0][5:0]  read_dest;
  logic [3:0][15:0] read_value;
  logic [3:0][3:0]  read_same;
  logic [3:0][3:0]  read_further;
  logic [3:0][3:0]  read_follows;
  logic [3:0][15:0] read_base;
  logic [3:0]       read_base_valid;

  // behind and follows mark a total for the destination of a total two stages or one stage
  // ahead, whose win is applied in the cycle of this total's table read or comparison
  logic [3:0][3:0] same_next;
  logic [3:0][3:0] further_next;
  logic [3:0][3:0] behind_next;
  logic [3:0][3:0] follows_next;
  logic [15:0]     distance;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      same_next[i][i] = 1'b1;
      further_next[i][i] = 1'b0;
      for (int j = i + 1; j < 4; j++) begin
        distance = update_total[i] - update_total[j];
        same_next[i][j] = (update_dest[i] == update_dest[j]);
        same_next[j][i] = same_next[i][j];
        further_next[i][j] = !distance[15];
        further_next[j][i] = distance[15] && (distance[14:0] != 15'd0);
      end
      for (int j = 0; j < 4; j++) begin
        behind_next[i][j] = (update_dest[i] == read_dest[j]);
        follows_next[i][j] = (total_dest[i] == read_dest[j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 4'd0;
      read_valid <= 4'd0;
    end else begin
      total_valid <= update_valid;
      read_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      total_dest[i] <= update_dest[i];
      total_value[i] <= update_total[i];
    end
    total_same <= same_next;
    total_further <= further_next;
    total_behind <= behind_next;
  end

  // table read, bypassed from the winners being applied
  logic [3:0][63:0] total_select;
  logic [3:0][15:0] base_next;
  logic [3:0]       base_valid_next;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      total_select[i] = 64'd1 << total_dest[i];
      base_next[i] = 16'd0;
      base_valid_next[i] = 1'b0;
      for (int d = 0; d < 64; d++) begin
        base_next[i] = base_next[i] | (held[d] & {16{total_select[i][d]}});
        base_valid_next[i] = base_valid_next[i] | (zero_point[d] & total_select[i][d]);
      end
      for (int j = 0; j < 4; j++) begin
        if (win[j] && total_behind[i][j]) begin
          base_next[i] = win_total[j];
          base_valid_next[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_dest <= total_dest;
    read_value <= total_value;
    read_same <= total_same;
    read_further <= total_further;
    read_follows <= follows_next;
    read_base <= base_next;
    read_base_valid <= base_valid_next;
  end

  // comparison with the held total, or with the winner being applied to the same destination
  logic [3:0]       bypass;
  logic [3:0][15:0] base;
  logic [3:0][15:0] delta;
  logic [3:0]       base_valid;
  logic [3:0]       ahead;
  logic [3:0]       candidate;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      bypass[i] = 1'b0;
      base[i] = 16'd0;
      for (int j = 0; j < 4; j++) begin
        if (win[j] && read_follows[i][j]) begin
          bypass[i] = 1'b1;
          base[i] = base[i] | win_total[j];
        end
      end
      if (!bypass[i]) begin
        base[i] = read_base[i];
      end
      delta[i] = read_value[i] - base[i];
      base_valid[i] = bypass[i] || read_base_valid[i];
      ahead[i] = (delta[i] != 16'd0) && !delta[i][15];
      candidate[i] = read_valid[i] && (ahead[i] || !base_valid[i]);
    end
  end

  // furthest ahead wins; a destination without a zero point takes the lowest link
  logic [3:0] winner;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && read_same[i][j] && candidate[j]) begin
          if (base_valid[i] ? !read_further[i][j] : (j < i)) begin
            winner[i] = 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win <= 4'd0;
    end else begin
      win <= winner;
    end
  end

  // a return larger than any count clears it, so it is cut to the largest count
  function automatic logic [6:0] returned_of(input logic [15:0] difference);
    return (difference[14:7] != 8'd0) ? 7'h7F : difference[6:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      win_dest[i] <= read_dest[i];
      win_total[i] <= read_value[i];
      win_delta[i] <= base_valid[i] ? returned_of(delta[i]) : 7'd0;
    end
  end

  // credit check of both ingress entries against the pending consume, the head chosen last
  logic [1:0][6:0] check_outstanding;
  logic [1:0]      check_zero_point;
  logic [1:0]      pending;
  logic [1:0][3:0] need;
  logic [1:0][7:0] headroom;
  logic [1:0]      entry_ok;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      check_outstanding[e] = 7'd0;
      check_zero_point[e] = 1'b0;
      for (int d = 0; d < 64; d++) begin
        check_outstanding[e] = check_outstanding[e] | (outstanding[d] & {7{check_select[64*e+d]}});
        check_zero_point[e] = check_zero_point[e] | (zero_point[d] & check_select[64*e+d]);
      end
      pending[e] = consume_valid && (consume_dest == check_dest[6*e +: 6]);
      need[e] = {1'b0, check_count[3*e +: 3]};
      if (pending[e]) begin
        need[e] = need[e] + {1'b0, consume_count};
      end
      headroom[e] = {1'b0, limit} - {4'd0, need[e]};
      entry_ok[e] = check_zero_point[e] && !headroom[e][7] && (check_outstanding[e] <= headroom[e][6:0]);
    end
  end

  assign check_ok = entry_ok[check_slot];

  // rows touched in this cycle
  logic [3:0][63:0] win_row;
  logic [63:0]      consume_row;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      win_row[i] = win[i] ? (64'd1 << win_dest[i]) : 64'd0;
    end
    consume_row = consume_valid ? (64'd1 << consume_dest) : 64'd0;
  end

  // one unit writes the consumed row, applying a return to that row first; it starts from the
  // count read for the check, passed through the writes made in the cycle of the check
  logic [6:0] consume_returned;
  logic [6:0] consume_kept;
  logic [6:0] consume_next;
  logic [5:0] slot_dest;
  logic [6:0] slot_outstanding;
  logic [6:0] slot_returned;
  logic [6:0] slot_kept;
  logic [6:0] consume_base;

  always_comb begin
    consume_returned = 7'd0;
    for (int i = 0; i < 4; i++) begin
      if (win[i] && win_dest[i] == consume_dest) begin
        consume_returned = consume_returned | win_delta[i];
      end
    end
    consume_kept = (consume_outstanding < consume_returned) ? 7'd0 : consume_outstanding - consume_returned;
    consume_next = consume_kept + {4'd0, consume_count};

    slot_dest = check_dest[6*check_slot +: 6];
    slot_outstanding = check_outstanding[check_slot];
    slot_returned = 7'd0;
    for (int i = 0; i < 4; i++) begin
      if (win[i] && win_dest[i] == slot_dest) begin
        slot_returned = slot_returned | win_delta[i];
      end
    end
    slot_kept = (slot_outstanding < slot_returned) ? 7'd0 : slot_outstanding - slot_returned;
    consume_base = pending[check_slot] ? consume_next : slot_kept;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_valid <= 1'b0;
    end else begin
      consume_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    consume_dest <= slot_dest;
    consume_count <= check_count[3*check_slot +: 3];
    consume_outstanding <= consume_base;
  end

  // the simulator's start values are no state, so the check waits for a first reset
  logic reset_seen;
  initial reset_seen = 1'b0;

  // the count is read by select and written by destination, which must name the same row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      select_matches_dest: assert (!accept || check_select[64*check_slot +: 64] == 64'd1 << slot_dest);
    end
  end

  // returns of the winners, for every destination
  logic [63:0]       hit;
  logic [63:0][15:0] hit_total;
  logic [63:0][6:0] returned;
  logic [63:0][6:0] kept;

  always_comb begin
    for (int d = 0; d < 64; d++) begin
      hit[d] = 1'b0;
      hit_total[d] = 16'd0;
      returned[d] = 7'd0;
      for (int i = 0; i < 4; i++) begin
        hit[d] = hit[d] | win_row[i][d];
        hit_total[d] = hit_total[d] | (win_total[i] & {16{win_row[i][d]}});
        returned[d] = returned[d] | (win_delta[i] & {7{win_row[i][d]}});
      end
      kept[d] = (outstanding[d] < returned[d]) ? 7'd0 : outstanding[d] - returned[d];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_point <= 64'd0;
      outstanding_inverted <= '1;
    end else begin
      for (int d = 0; d < 64; d++) begin
        zero_point[d] <= zero_point[d] | hit[d];
        outstanding_inverted[d] <= ~(consume_row[d] ? consume_next : kept[d]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 64; d++) begin
      if (hit[d]) begin
        held[d] <= hit_total[d];
      end
    end
  end

endmodule
