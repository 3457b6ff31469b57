module link_init (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_received,
  input  logic        init_acknowledged,
  input  logic [15:0] init_head,
  input  logic        traffic_received,
  input  logic        init_sent,

  output logic        got_peer_init,
  output logic        link_up,
  output logic [15:0] rx_head,
  output logic        init_due
);

  // resend interval of the init flit
  logic [3:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      got_peer_init <= 1'b0;
      link_up <= 1'b0;
      rx_head <= 16'd0;
      wait_count <= 4'd0;
    end else begin
      if (init_received) begin
        got_peer_init <= 1'b1;
      end
      if ((init_received && init_acknowledged) || (traffic_received && got_peer_init)) begin
        link_up <= 1'b1;
      end
      if (init_received && !link_up) begin
        rx_head <= init_head;
      end
      if (init_sent) begin
        wait_count <= 4'd15;
      end else if (wait_count != 4'd0) begin
        wait_count <= wait_count - 4'd1;
      end
    end
  end

  assign init_due = !link_up && (wait_count == 4'd0);

endmodule
