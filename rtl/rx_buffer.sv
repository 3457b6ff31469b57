module rx_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_seq,
  output logic         credit,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_seq,
  input  logic         out_taken
);

  // The entry register and three queue slots hold the four flits that the credits allow.
  // A flit waits in the entry register only while the queue is full, and then no other
  // flit can be on its way, so the entry register loads on every arrival.
  localparam int CREDITS = 4;
  localparam int SLOTS = 3;
  localparam int WIDTH = 144;

  // entry register
  logic             entry_valid;
  logic [WIDTH-1:0] entry_flit;
  logic             entry_clk;
  logic             entry_leaves;

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_flit <= {in_seq, in_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= in_valid | (entry_valid & ~entry_leaves);
    end
  end

  // queue, one-hot pointers
  logic [WIDTH-1:0] queue_flit [SLOTS];
  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic [1:0]       queue_count;
  logic             queue_empty;
  logic             queue_full;
  logic             push;
  logic             pop;

  assign queue_empty = queue_count == 2'd0;
  assign queue_full = queue_count == 2'(SLOTS);
  assign pop = ~queue_empty & out_taken;
  assign push = entry_valid & ~(queue_empty & out_taken) & (~queue_full | pop);
  assign entry_leaves = (queue_empty & out_taken) | push;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic             slot_clk;
    logic [WIDTH-1:0] flit;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (push & write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      flit <= entry_flit;
    end

    assign queue_flit[i] = flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot <= SLOTS'(1);
      queue_count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // oldest flit, straight from the entry register when the queue is empty
  logic [WIDTH-1:0] queue_head;

  always_comb begin
    queue_head = '0;
    for (int i = 0; i < SLOTS; i++) begin
      queue_head |= {WIDTH{read_slot[i]}} & queue_flit[i];
    end
  end

  assign out_valid = queue_empty ? entry_valid : 1'b1;
  assign {out_seq, out_data} = queue_empty ? entry_flit : queue_head;

  // credits: the first four after reset, then one per flit written to a bank
  logic [2:0] credit_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 3'(CREDITS);
      credit <= 1'b0;
    end else begin
      credit <= out_taken | (credit_owed != 3'd0);
      if (!out_taken && credit_owed != 3'd0) begin
        credit_owed <= credit_owed - 3'd1;
      end
    end
  end

  // a flit sent without a credit would overwrite the waiting one
  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && entry_valid && !entry_leaves));

endmodule
