module tx_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         top_up,

  input  logic         top_tx_valid,
  input  logic [127:0] top_tx_data,
  input  logic [21:0]  top_tx_tag,
  output logic         top_tx_credit,

  output logic         head_valid,
  output logic [127:0] head_data,
  output logic [21:0]  head_tag,
  input  logic         pop,
  output logic         empty
);

  localparam int DEPTH = 8;

  // partition input register
  logic         in_valid;
  logic [127:0] in_data;
  logic [21:0]  in_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= top_tx_valid;
    end
  end

  // the fields are taken every cycle, so the pins see no enable
  always_ff @(posedge clk) begin
    in_data <= top_tx_data;
    in_tag <= top_tx_tag;
  end

  // pointers
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic       stored;
  logic       bypass;
  logic       push;
  logic       pop_stored;

  assign stored = (count != 4'd0);
  assign bypass = !stored && pop;
  assign push = in_valid && !bypass;
  assign pop_stored = pop && stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 3'(push);
      read_pointer <= read_pointer + 3'(pop_stored);
      count <= count + 4'(push) - 4'(pop_stored);
    end
  end

  // entries, each on its own gated clock
  logic [DEPTH-1:0][149:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic         entry_clk;
    logic [149:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_tag, in_data};
    end

    assign entry[i] = value;
  end

  // head, flow-through when empty
  assign head_valid = stored || in_valid;
  assign {head_tag, head_data} = stored ? entry[read_pointer] : {in_tag, in_data};
  assign empty = !stored && !in_valid;

  // the free entries once the top is up, then one credit for every flit that leaves
  logic [3:0] free;

  assign free = 4'(DEPTH) - count - 4'(in_valid);

  credit_grant #(
    .DEPTH (DEPTH)
  ) u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .sender_up (top_up),
    .free      (free),
    .released  (pop),
    .credit    (top_tx_credit)
  );

endmodule
