module rx_fifo #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         top_up,

  input  logic         push_valid,
  input  logic [127:0] push_data,
  input  logic [15:0]  push_seq,
  output logic         room,
  output logic         empty,

  input  logic         top_rx_credit,
  output logic         top_rx_valid,
  output logic [127:0] top_rx_data,
  output logic [15:0]  top_rx_seq
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // credits from the top's receive buffer, none while the top is down
  logic       credit_in;
  logic [3:0] top_credits;
  logic       credit_available;
  logic       pop;

  assign credit_available = top_up && ((top_credits != 4'd0) || credit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      top_credits <= 4'd0;
    end else begin
      credit_in <= top_rx_credit;
      if (top_up) begin
        top_credits <= top_credits + 4'(credit_in) - 4'(pop);
      end else begin
        top_credits <= 4'd0;
      end
    end
  end

  // pointers
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    stored;
  logic                    bypass;
  logic                    push;
  logic                    pop_stored;
  logic                    at_limit;

  assign stored = (count != '0);
  assign pop = (stored || push_valid) && credit_available;
  assign bypass = !stored && pop;
  assign push = push_valid && !bypass;
  assign pop_stored = pop && stored;

  // a flit is accepted only if it finds a place, counting the one on its way in
  assign at_limit = (count == COUNT_BITS'(DEPTH)) || (push_valid && (count == COUNT_BITS'(DEPTH - 1)));
  assign room = !at_limit || pop;
  assign empty = !stored && !push_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop_stored) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop_stored);
    end
  end

  // entries, each on its own gated clock
  logic [DEPTH-1:0][143:0] entry;

  for (genvar i = 0; i < DEPTH; i++) begin : entries
    logic         entry_clk;
    logic [143:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (push && (write_pointer == POINTER_BITS'(i))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {push_seq, push_data};
    end

    assign entry[i] = value;
  end

  // west output register, flow-through when empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_rx_valid <= 1'b0;
      top_rx_data <= 128'd0;
      top_rx_seq <= 16'd0;
    end else begin
      top_rx_valid <= pop;
      if (pop) begin
        {top_rx_seq, top_rx_data} <= stored ? entry[read_pointer] : {push_seq, push_data};
      end
    end
  end

  // the room rule leaves no push waiting on a full fifo
  always_ff @(posedge clk) begin
    if (rst_n) begin
      no_overflow: assert (!(push_valid && count == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
