module sequencer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         head_valid,
  input  logic [511:0] head_data,
  input  logic [5:0]   head_dest,
  input  logic [2:0]   head_count,
  input  logic         check_ok,
  output logic         accept,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [5:0]   beat_dest,
  output logic [2:0]   beat_count,
  output logic [63:0]  beat_sequence,
  input  logic         finish,

  output logic [15:0]  next_sequence
);

  logic free;

  assign free = !beat_valid || finish;
  assign accept = head_valid && check_ok && free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      next_sequence <= 16'd0;
    end else begin
      beat_valid <= accept || !free;
      if (accept) begin
        next_sequence <= next_sequence + {13'd0, head_count};
      end
    end
  end

  // the beat register loads whenever it is free, since a beat not accepted stays invalid
  always_ff @(posedge clk) begin
    if (free) begin
      beat_data <= head_data;
      beat_dest <= head_dest;
      beat_count <= head_count;
      for (int i = 0; i < 4; i++) begin
        beat_sequence[16*i +: 16] <= next_sequence + 16'(i);
      end
    end
  end

endmodule
