module rx_datapath (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   link_rx_valid,
  input  logic [511:0] link_rx_data,
  input  logic [63:0]  link_rx_seq,
  output logic [3:0]   link_rx_credit,
  input  logic [3:0]   partition_up,
  input  logic [3:0]   link_up,
  input  logic [63:0]  link_head,
  output logic         fab_rx_valid,
  output logic [511:0] fab_rx_data,
  output logic [3:0]   fab_rx_keep,
  input  logic         fab_rx_ready,
  output logic [15:0]  reorder_head
);

  logic [15:0]  head;
  logic         head_valid;
  logic [15:0]  flit_request;
  logic [511:0] flit_data;
  logic [63:0]  flit_seq;
  logic [3:0]   flit_taken;
  logic         egress_room;
  logic         release_valid;
  logic [3:0]   release_keep;
  logic [1:0]   release_offset;
  logic [511:0] bank_data;

  for (genvar i = 0; i < 4; i++) begin : g_link
    rx_buffer u_buffer (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .in_valid    (link_rx_valid[i]),
      .in_data     (link_rx_data[128*i +: 128]),
      .in_seq      (link_rx_seq[16*i +: 16]),
      .credit      (link_rx_credit[i]),
      .sender_up   (partition_up[i]),
      .head        (head),
      .head_valid  (head_valid),
      .out_request (flit_request[4*i +: 4]),
      .out_data    (flit_data[128*i +: 128]),
      .out_seq     (flit_seq[16*i +: 16]),
      .out_taken   (flit_taken[i])
    );
  end

  reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_up        (link_up),
    .link_head      (link_head),
    .flit_request   (flit_request),
    .flit_data      (flit_data),
    .flit_seq       (flit_seq),
    .flit_taken     (flit_taken),
    .egress_room    (egress_room),
    .release_valid  (release_valid),
    .release_keep   (release_keep),
    .release_offset (release_offset),
    .bank_data      (bank_data),
    .head           (head),
    .head_valid     (head_valid)
  );

  rx_egress u_egress (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .release_valid  (release_valid),
    .release_keep   (release_keep),
    .release_offset (release_offset),
    .bank_data      (bank_data),
    .room           (egress_room),
    .fab_rx_valid   (fab_rx_valid),
    .fab_rx_data    (fab_rx_data),
    .fab_rx_keep    (fab_rx_keep),
    .fab_rx_ready   (fab_rx_ready)
  );

  assign reorder_head = head;

endmodule
