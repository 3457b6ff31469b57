module tx_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fab_tx_valid,
  output logic         fab_tx_ready,
  input  logic [511:0] fab_tx_data,
  input  logic [3:0]   fab_tx_keep,
  input  logic [5:0]   fab_tx_dest,

  input  logic         port_up,

  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [5:0]   head_dest,
  output logic [2:0]   head_count,
  input  logic         pop,

  output logic         slot,
  output logic [127:0] slot_select,
  output logic [11:0]  slot_dest,
  output logic [5:0]   slot_count
);

  // flit count and decoded destination of the incoming beat
  logic [2:0]  in_count;
  logic [63:0] in_select;

  always_comb begin
    if (fab_tx_keep[3]) begin
      in_count = 3'd4;
    end else if (fab_tx_keep[2]) begin
      in_count = 3'd3;
    end else if (fab_tx_keep[1]) begin
      in_count = 3'd2;
    end else begin
      in_count = 3'd1;
    end
    in_select = 64'd1 << fab_tx_dest;
  end

  // two entries, each loaded from the pins while it is empty, so that pop
  // drives only the valid bits and the read slot
  logic [1:0]         entry_valid;
  logic [1:0][511:0]  entry_data;
  logic [1:0][5:0]    entry_dest;
  logic [1:0][63:0]   entry_select;
  logic [1:0][2:0]    entry_count;
  logic               write_slot;
  logic               read_slot;
  logic               take;
  logic [1:0]         valid_next;

  assign take = fab_tx_valid && fab_tx_ready;

  always_comb begin
    valid_next = entry_valid;
    if (take) begin
      valid_next[write_slot] = 1'b1;
    end
    if (pop) begin
      valid_next[read_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      fab_tx_ready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      write_slot <= write_slot ^ take;
      read_slot <= read_slot ^ pop;
      fab_tx_ready <= port_up && !(&valid_next);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (!entry_valid[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    logic [511:0] data;
    logic [5:0]   dest;
    logic [63:0]  select;
    logic [2:0]   count;

    always_ff @(posedge entry_clk) begin
      data <= fab_tx_data;
      dest <= fab_tx_dest;
      select <= in_select;
      count <= in_count;
    end

    assign entry_data[e] = data;
    assign entry_dest[e] = dest;
    assign entry_select[e] = select;
    assign entry_count[e] = count;
  end

  // head
  assign head_valid = entry_valid[read_slot];
  assign head_data = entry_data[read_slot];
  assign head_dest = entry_dest[read_slot];
  assign head_count = entry_count[read_slot];

  // both entries for the credit check, which selects the head last
  assign slot = read_slot;
  assign slot_select = entry_select;
  assign slot_dest = entry_dest;
  assign slot_count = entry_count;

endmodule
