module spray (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [5:0]   beat_dest,
  input  logic [2:0]   beat_count,
  input  logic [63:0]  beat_sequence,
  output logic         finish,

  input  logic [3:0]   active,

  output logic [3:0]   top_tx_valid,
  output logic [511:0] top_tx_data,
  output logic [87:0]  top_tx_tag,
  input  logic [3:0]   top_tx_credit
);

  // partition credits
  logic [3:0]      credit_in;
  logic [3:0][3:0] credit_count;
  logic [3:0]      has_credit;
  logic [3:0]      send;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 4'd0;
      credit_count <= '0;
      has_credit <= 4'd0;
    end else begin
      credit_in <= top_tx_credit;
      for (int l = 0; l < 4; l++) begin
        credit_count[l] <= credit_count[l] + {3'd0, credit_in[l]} - {3'd0, send[l]};
        has_credit[l] <= (credit_count[l] + {3'd0, credit_in[l]} - {3'd0, send[l]}) != 4'd0;
      end
    end
  end

  // next active links from the pointer, in rotation order
  logic [1:0]      pointer;
  logic [1:0]      sent;
  logic [2:0]      remaining;
  logic [3:0]      ring_active;
  logic [3:0]      ring_credit;
  logic [4:0][2:0] prefix;
  logic [2:0]      chunk;
  logic [3:0]      ring_target;
  logic [1:0]      last;
  logic            fire;
  logic [3:0][1:0] lane;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ring_active[j] = active[2'(pointer + 2'(j))];
      ring_credit[j] = has_credit[2'(pointer + 2'(j))];
    end
  end

  assign prefix[0] = 3'd0;
  assign prefix[1] = {2'd0, ring_active[0]};
  assign prefix[2] = prefix[1] + {2'd0, ring_active[1]};
  assign prefix[3] = prefix[2] + {2'd0, ring_active[2]};
  assign prefix[4] = prefix[3] + {2'd0, ring_active[3]};

  always_comb begin
    remaining = beat_count - {1'b0, sent};
    chunk = (remaining < prefix[4]) ? remaining : prefix[4];
    last = 2'd0;
    fire = beat_valid && (prefix[4] != 3'd0);
    for (int j = 0; j < 4; j++) begin
      ring_target[j] = ring_active[j] && (prefix[j] < chunk);
      if (ring_target[j]) begin
        last = 2'(j);
        if (!ring_credit[j]) begin
          fire = 1'b0;
        end
      end
    end
    finish = fire && (remaining <= prefix[4]);
    for (int l = 0; l < 4; l++) begin
      send[l] = fire && ring_target[2'(2'(l) - pointer)];
      lane[l] = sent + prefix[2'(2'(l) - pointer)][1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= 2'd0;
      sent <= 2'd0;
    end else if (fire) begin
      pointer <= pointer + last + 2'd1;
      sent <= finish ? 2'd0 : sent + chunk[1:0];
    end
  end

  // spray register, by the partitions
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
