module credit_table (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [59:0] link_update,
  input  logic [6:0]  limit,

  input  logic [5:0]  check_dest,
  input  logic [2:0]  check_count,
  output logic        check_ok,
  input  logic        accept
);

  // boundary registers for the credit totals
  logic [3:0]      update_valid;
  logic [3:0][5:0] update_dest;
  logic [3:0][7:0] update_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        update_valid[i] <= link_update[15*i+14];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      update_dest[i] <= link_update[15*i+8 +: 6];
      update_total[i] <= link_update[15*i +: 8];
    end
  end

  // table
  logic [63:0]      zero_point;
  logic [63:0][7:0] held;
  logic [63:0][6:0] outstanding;

  // winning totals, applied in the next cycle
  logic [3:0]      win;
  logic [3:0][5:0] win_dest;
  logic [3:0][7:0] win_total;
  logic [3:0][6:0] win_delta;

  // pending consume, applied in the next cycle
  logic       consume_valid;
  logic [5:0] consume_dest;
  logic [2:0] consume_count;

  // held total of each update, bypassed from the winners in flight
  logic [3:0][7:0] base;
  logic [3:0]      base_valid;
  logic [3:0][7:0] delta;
  logic [3:0]      ahead;
  logic [3:0]      candidate;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      base[i] = held[update_dest[i]];
      base_valid[i] = zero_point[update_dest[i]];
      for (int j = 0; j < 4; j++) begin
        if (win[j] && win_dest[j] == update_dest[i]) begin
          base[i] = win_total[j];
          base_valid[i] = 1'b1;
        end
      end
      delta[i] = update_total[i] - base[i];
      ahead[i] = (delta[i] != 8'd0) && !delta[i][7];
      candidate[i] = update_valid[i] && (ahead[i] || !base_valid[i]);
    end
  end

  // furthest ahead wins; a destination without a zero point takes the lowest link
  logic [3:0][3:0] same_dest;
  logic [3:0][3:0] beats;
  logic [3:0]      winner;
  logic [7:0]      distance;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        distance = update_total[i] - update_total[j];
        same_dest[i][j] = (update_dest[i] == update_dest[j]);
        if (!base_valid[i] || distance == 8'd0) begin
          beats[i][j] = (i < j);
        end else begin
          beats[i][j] = !distance[7];
        end
      end
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = candidate[i];
      for (int j = 0; j < 4; j++) begin
        if (j != i && same_dest[i][j] && candidate[j] && !beats[i][j]) begin
          winner[i] = 1'b0;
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

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      win_dest[i] <= update_dest[i];
      win_total[i] <= update_total[i];
      win_delta[i] <= base_valid[i] ? delta[i][6:0] : 7'd0;
    end
  end

  // credit check against the pending consume
  logic [6:0] check_outstanding;
  logic [3:0] need;
  logic [7:0] headroom;

  always_comb begin
    check_outstanding = outstanding[check_dest];
    need = {1'b0, check_count};
    if (consume_valid && consume_dest == check_dest) begin
      need = need + {1'b0, consume_count};
    end
    headroom = {1'b0, limit} - {4'd0, need};
    check_ok = zero_point[check_dest] && !headroom[7] && (check_outstanding <= headroom[6:0]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      consume_valid <= 1'b0;
    end else begin
      consume_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    consume_dest <= check_dest;
    consume_count <= check_count;
  end

  // return then consume, for every destination
  logic [63:0]      hit;
  logic [63:0][7:0] hit_total;
  logic [63:0][6:0] returned;
  logic [63:0][6:0] remaining;
  logic [63:0][2:0] consumed;

  always_comb begin
    for (int d = 0; d < 64; d++) begin
      hit[d] = 1'b0;
      hit_total[d] = 8'd0;
      returned[d] = 7'd0;
      for (int i = 0; i < 4; i++) begin
        if (win[i] && win_dest[i] == 6'(d)) begin
          hit[d] = 1'b1;
          hit_total[d] = hit_total[d] | win_total[i];
          returned[d] = returned[d] | win_delta[i];
        end
      end
      remaining[d] = (outstanding[d] > returned[d]) ? outstanding[d] - returned[d] : 7'd0;
      consumed[d] = (consume_valid && consume_dest == 6'(d)) ? consume_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_point <= 64'd0;
      outstanding <= '0;
    end else begin
      for (int d = 0; d < 64; d++) begin
        zero_point[d] <= zero_point[d] | hit[d];
        outstanding[d] <= remaining[d] + {4'd0, consumed[d]};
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
