module rx_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [15:0]  in_seq,
  output logic         credit,
  input  logic         sender_up,
  input  logic [15:0]  head,
  input  logic         head_valid,
  output logic [3:0]   out_request,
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
  logic [SLOTS-1:0] next_read_slot;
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
  assign next_read_slot = pop ? {read_slot[SLOTS-2:0], read_slot[SLOTS-1]} : read_slot;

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
      read_slot <= next_read_slot;
      if (push && !pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  // Oldest flit, straight from the entry register when the queue is empty. Its select
  // is kept one-hot in flops, as it steers 144 bits on the way to the banks.
  logic [SLOTS:0]   oldest_select;
  logic             next_queue_empty;
  logic [WIDTH-1:0] oldest_flit;
  logic             out_valid;

  assign next_queue_empty = queue_empty ? ~push : (queue_count == 2'd1) & pop & ~push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_select <= (SLOTS+1)'(1);
    end else begin
      oldest_select <= next_queue_empty ? (SLOTS+1)'(1) : {next_read_slot, 1'b0};
    end
  end

  always_comb begin
    oldest_flit = {WIDTH{oldest_select[0]}} & entry_flit;
    for (int i = 0; i < SLOTS; i++) begin
      oldest_flit |= {WIDTH{oldest_select[i+1]}} & queue_flit[i];
    end
  end

  assign out_valid = queue_empty ? entry_valid : 1'b1;
  assign {out_seq, out_data} = oldest_flit;

  // The bank request is registered for the flit that will be oldest in the next cycle,
  // with its window check against the present head. The head never passes a flit that
  // is still waiting, so a flit found inside the window stays inside it.
  logic [SLOTS-1:0] following_slot;
  logic [15:0]      queued_seq;
  logic             following_valid;
  logic [15:0]      following_seq;
  logic [6:0]       head_upper_next;

  assign following_slot = {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
  assign head_upper_next = head[15:9] + 7'd1;

  always_comb begin
    queued_seq = '0;
    for (int i = 0; i < SLOTS; i++) begin
      queued_seq |= {16{following_slot[i]}} & queue_flit[i][WIDTH-1 -: 16];
    end
    if (queue_count[1]) begin
      following_valid = 1'b1;
      following_seq = queued_seq;
    end else if (queue_count[0] && entry_valid) begin
      following_valid = 1'b1;
      following_seq = entry_flit[WIDTH-1 -: 16];
    end else begin
      following_valid = in_valid;
      following_seq = in_seq;
    end
  end

  function automatic logic [3:0] request_of(input logic valid, input logic [15:0] seq);
    logic in_window;
    if (seq[8:0] >= head[8:0]) begin
      in_window = seq[15:9] == head[15:9];
    end else begin
      in_window = seq[15:9] == head_upper_next;
    end
    return {4{valid & head_valid & in_window}} & (4'd1 << seq[1:0]);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_request <= 4'd0;
    end else if (out_valid && !out_taken) begin
      out_request <= request_of(1'b1, out_seq);
    end else begin
      out_request <= request_of(following_valid, following_seq);
    end
  end

  // credits: the free entries once the partition is up, then one per flit written to a bank
  logic [2:0] credit_owed;
  logic [2:0] held;

  assign held = 3'(entry_valid) + 3'(queue_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 3'(CREDITS);
      credit <= 1'b0;
    end else if (!sender_up) begin
      credit_owed <= 3'(CREDITS) - held + 3'(out_taken);
      credit <= 1'b0;
    end else begin
      credit <= out_taken | (credit_owed != 3'd0);
      if (!out_taken && credit_owed != 3'd0) begin
        credit_owed <= credit_owed - 3'd1;
      end
    end
  end

  // the simulator's start values are no state, so the check waits for a first reset
  logic reset_seen;
  initial reset_seen = 1'b0;

  // a flit sent without a credit would overwrite the waiting one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      no_overflow: assert (!(in_valid && entry_valid && !entry_leaves));
    end
  end

endmodule
