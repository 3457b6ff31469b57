module sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [511:0] head_data,
  input  logic [5:0]   head_dest,
  input  logic [2:0]   head_count,
  input  logic         check_ok,
  output logic         accept,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [5:0]   beat_dest,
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
    end else begin
      beat_valid <= accept || !free;
    end
  end

  // sequence counter
  // the count of an accepted beat is added one cycle later, so that accept does not reach the
  // adder; a beat accepted in the next cycle is numbered from the sum
  logic        added;
  logic [2:0]  added_count;
  logic [15:0] committed;

  assign next_sequence = committed + (added ? {13'd0, added_count} : 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      added <= 1'b0;
      committed <= 16'd0;
    end else begin
      added <= accept;
      committed <= next_sequence;
    end
  end

  always_ff @(posedge clk) begin
    added_count <= head_count;
  end

  // the beat register loads whenever it is free, since a beat not accepted stays invalid
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (free),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= head_data;
    beat_dest <= head_dest;
    for (int i = 0; i < 4; i++) begin
      beat_sequence[16*i +: 16] <= next_sequence + 16'(i);
    end
  end

endmodule
