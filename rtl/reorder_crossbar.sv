module reorder_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  flit_request,
  input  logic [511:0] flit_data,
  input  logic [63:0]  flit_seq,
  output logic [3:0]   flit_taken,
  output logic [3:0]   write_enable,
  output logic [27:0]  write_row,
  output logic [511:0] write_data
);

  // one write per bank, round robin among links
  logic [3:0] request [4];
  logic [3:0] grant [4];
  logic [1:0] first_link [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int l = 0; l < 4; l++) begin
        request[b][l] = flit_request[4*l + b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      grant[b] = 4'd0;
      for (int k = 3; k >= 0; k--) begin
        logic [1:0] link;
        link = first_link[b] + k[1:0];
        if (request[b][link]) begin
          grant[b] = 4'd1 << link;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n) begin
        first_link[b] <= 2'd0;
      end else begin
        for (int l = 0; l < 4; l++) begin
          if (grant[b][l]) begin
            first_link[b] <= l[1:0] + 2'd1;
          end
        end
      end
    end
  end

  // crossbar
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      flit_taken[l] = grant[0][l] | grant[1][l] | grant[2][l] | grant[3][l];
    end
    for (int b = 0; b < 4; b++) begin
      write_enable[b] = |grant[b];
      write_row[7*b +: 7] = 7'd0;
      write_data[128*b +: 128] = 128'd0;
      for (int l = 0; l < 4; l++) begin
        write_row[7*b +: 7] |= {7{grant[b][l]}} & flit_seq[16*l+2 +: 7];
        write_data[128*b +: 128] |= {128{grant[b][l]}} & flit_data[128*l +: 128];
      end
    end
  end

endmodule
