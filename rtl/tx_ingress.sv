module tx_ingress (
  input  logic         clk,
  input  logic         rst_n,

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
  input  logic         pop
);

  // flit count of the incoming beat, keep being contiguous from lane 0
  logic [2:0] in_count;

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
  end

  logic         take;
  logic         skid_valid;
  logic [511:0] skid_data;
  logic [5:0]   skid_dest;
  logic [2:0]   skid_count;
  logic         skid_valid_next;

  assign take = fab_tx_valid && fab_tx_ready;
  assign skid_valid_next = skid_valid ? !pop : (take && head_valid && !pop);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      fab_tx_ready <= 1'b0;
    end else begin
      head_valid <= skid_valid || take || (head_valid && !pop);
      skid_valid <= skid_valid_next;
      fab_tx_ready <= port_up && !skid_valid_next;
    end
  end

  // head entry
  always_ff @(posedge clk) begin
    if (!head_valid || pop) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_dest <= skid_dest;
        head_count <= skid_count;
      end else begin
        head_data <= fab_tx_data;
        head_dest <= fab_tx_dest;
        head_count <= in_count;
      end
    end
  end

  // skid entry, loaded while empty
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= fab_tx_data;
      skid_dest <= fab_tx_dest;
      skid_count <= in_count;
    end
  end

endmodule
