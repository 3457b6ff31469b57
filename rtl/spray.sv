module spray (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load,
  input  logic [2:0]   load_count,
  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [5:0]   beat_dest,
  input  logic [63:0]  beat_sequence,
  output logic         finish,

  input  logic [3:0]   active_next,
  input  logic [3:0]   partition_up,
  input  logic [3:0]   partition_up_next,

  output logic [3:0]   top_tx_valid,
  output logic [511:0] top_tx_data,
  output logic [87:0]  top_tx_tag,
  input  logic [3:0]   top_tx_credit
);

  // partition credits, cleared while a partition is down
  // has_credit takes the level that partition_up takes at the same edge, so that no
  // flit leaves on a count that is being cleared.
  logic [3:0]      credit_in;
  logic [3:0][3:0] credit_count;
  logic [3:0][3:0] credit_next;
  logic [3:0]      has_credit;
  logic [3:0]      send;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      credit_next[l] = partition_up[l] ? credit_count[l] + {3'd0, credit_in[l]} - {3'd0, send[l]} : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 4'd0;
      credit_count <= '0;
      has_credit <= 4'd0;
    end else begin
      credit_in <= top_tx_credit;
      credit_count <= credit_next;
      for (int l = 0; l < 4; l++) begin
        has_credit[l] <= partition_up_next[l] && (credit_next[l] != 4'd0);
      end
    end
  end

  // order of the active links from each pointer position, registered together with the
  // active set so that the spray decision is a table lookup
  logic [3:0][3:0][3:0] mask_next;
  logic [3:0][3:0][1:0] after_next;
  logic [3:0][3:0][1:0] rank_next;
  logic [2:0]           count_next;
  logic [2:0]           seen;
  logic [2:0]           used;

  always_comb begin
    count_next = 3'd0;
    for (int l = 0; l < 4; l++) begin
      count_next = count_next + {2'd0, active_next[l]};
    end
    for (int p = 0; p < 4; p++) begin
      seen = 3'd0;
      for (int j = 0; j < 4; j++) begin
        rank_next[p][(p+j)%4] = seen[1:0];
        seen = seen + {2'd0, active_next[(p+j)%4]};
      end
      for (int k = 0; k < 4; k++) begin
        used = 3'd0;
        after_next[p][k] = 2'(p);
        for (int j = 0; j < 4; j++) begin
          mask_next[p][k][(p+j)%4] = 1'b0;
          if (active_next[(p+j)%4] && used <= 3'(k)) begin
            mask_next[p][k][(p+j)%4] = 1'b1;
            after_next[p][k] = 2'((p + j + 1) % 4);
            used = used + 3'd1;
          end
        end
      end
    end
  end

  logic [2:0]           active_count;
  logic [3:0][3:0][3:0] mask;
  logic [3:0][3:0][1:0] after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_count <= 3'd0;
      mask <= '0;
      after <= '0;
    end else begin
      active_count <= count_next;
      mask <= mask_next;
      after <= after_next;
    end
  end

  // chunk of the beat for this cycle
  logic [1:0] pointer;
  logic [2:0] remaining;
  logic [1:0] sent;
  logic [1:0] step;
  logic [3:0] target;
  logic       fire;

  assign step = 2'(remaining - 3'd1);
  assign target = mask[pointer][step];
  assign fire = beat_valid && (active_count != 3'd0) && (&(has_credit | ~target));
  assign finish = fire && (remaining <= active_count);
  assign send = fire ? target : 4'd0;

  logic [1:0] pointer_next;
  logic [1:0] sent_next;

  always_comb begin
    pointer_next = fire ? after[pointer][step] : pointer;
    sent_next = sent;
    if (load) begin
      sent_next = 2'd0;
    end else if (fire && !finish) begin
      sent_next = sent + active_count[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      remaining <= 3'd0;
      sent <= 2'd0;
    end else begin
      pointer <= pointer_next;
      sent <= sent_next;
      if (load) begin
        remaining <= load_count;
      end else if (fire && !finish) begin
        remaining <= remaining - active_count;
      end
    end
  end

  // lane of the beat that each link takes next, registered so that the wide lane
  // multiplexers by the partitions are driven from flops
  logic [3:0][1:0] lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        lane[l] <= sent_next + rank_next[pointer_next][l];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_tx_valid <= 4'd0;
    end else begin
      top_tx_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      top_tx_data[128*l +: 128] <= beat_data[128*lane[l] +: 128];
      top_tx_tag[22*l +: 22] <= {beat_sequence[16*lane[l] +: 16], beat_dest};
    end
  end

endmodule
