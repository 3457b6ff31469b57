module tl_link #(
  parameter int RX_FIFO_DEPTH = 4,
  parameter int LINK_RX_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  output logic         lnk_tx_valid,
  output logic [127:0] lnk_tx_data,
  output logic [1:0]   lnk_tx_kind,
  output logic [8:0]   lnk_tx_lseq,
  output logic [21:0]  lnk_tx_tag,
  output logic [10:0]  lnk_tx_ack,
  output logic [31:0]  lnk_tx_crc,
  input  logic         lnk_tx_credit,

  input  logic         lnk_rx_valid,
  input  logic [127:0] lnk_rx_data,
  input  logic [1:0]   lnk_rx_kind,
  input  logic [8:0]   lnk_rx_lseq,
  input  logic [15:0]  lnk_rx_tag,
  input  logic [10:0]  lnk_rx_ack,
  input  logic [22:0]  lnk_rx_update,
  input  logic [31:0]  lnk_rx_crc,
  output logic         lnk_rx_credit,

  output logic         lnk_port_up,
  input  logic         lnk_adapter_up,

  input  logic         top_tx_valid,
  input  logic [127:0] top_tx_data,
  input  logic [21:0]  top_tx_tag,
  output logic         top_tx_credit,
  input  logic [15:0]  top_tx_next_seq,

  output logic         top_rx_valid,
  output logic [127:0] top_rx_data,
  output logic [15:0]  top_rx_seq,
  input  logic         top_rx_credit,
  output logic [22:0]  top_rx_update,

  output logic         top_partition_up,
  input  logic         top_port_up,

  output logic         top_link_up,
  output logic [15:0]  top_rx_head,
  output logic         top_link_failed,
  output logic         top_window_empty,

  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [7:0]   ring_out_data
);

  // scan chains are stitched by the flow
  assign scan_out = 10'd0;

  // resets
  logic core_rst_n;
  logic ring_core_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // up levels, the own one to both neighbours and theirs through one register
  logic core_up;
  logic adapter_up;
  logic top_up;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_up <= 1'b0;
      adapter_up <= 1'b0;
      top_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
      adapter_up <= lnk_adapter_up;
      top_up <= top_port_up;
    end
  end

  assign lnk_port_up = core_up;
  assign top_partition_up = core_up;

  // quasi-static sequence for the init flit
  logic [15:0] next_seq;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      next_seq <= 16'd0;
    end else begin
      next_seq <= top_tx_next_seq;
    end
  end

  // transmit fifo
  logic         head_valid;
  logic [127:0] head_data;
  logic [21:0]  head_tag;
  logic         send_new;
  logic         fifo_empty;

  tx_fifo u_tx_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .top_up        (top_up),
    .top_tx_valid  (top_tx_valid),
    .top_tx_data   (top_tx_data),
    .top_tx_tag    (top_tx_tag),
    .top_tx_credit (top_tx_credit),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_tag      (head_tag),
    .pop           (send_new),
    .empty         (fifo_empty)
  );

  // window and replay
  logic [8:0]   next_lseq;
  logic [1:0]   ecc_inject;
  logic         inject_applied;
  logic         replay_issue;
  logic [8:0]   replay_lseq;
  logic         read_busy;
  logic         replay_valid;
  logic [8:0]   replay_out_lseq;
  logic [127:0] replay_data;
  logic [21:0]  replay_tag;
  logic         replay_single_error;
  logic         replay_double_error;

  window u_window (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .write            (send_new),
    .write_address    (next_lseq[7:0]),
    .write_data       (head_data),
    .write_tag        (head_tag),
    .inject           (ecc_inject),
    .inject_applied   (inject_applied),
    .read             (replay_issue),
    .read_lseq        (replay_lseq),
    .read_busy        (read_busy),
    .out_valid        (replay_valid),
    .out_lseq         (replay_out_lseq),
    .out_data         (replay_data),
    .out_tag          (replay_tag),
    .out_single_error (replay_single_error),
    .out_double_error (replay_double_error)
  );

  logic        link_up;
  logic [11:0] replay_timeout;
  logic        ack_valid;
  logic        ack_nak;
  logic [8:0]  ack_lseq;
  logic        credit_available;
  logic        replay_active;
  logic        replay_start;
  logic        window_full;
  logic        window_empty;
  logic        failed;

  replay u_replay (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .link_up          (link_up),
    .timeout          (replay_timeout),
    .ack_valid        (ack_valid),
    .ack_nak          (ack_nak),
    .ack_lseq         (ack_lseq),
    .send_new         (send_new),
    .next_lseq        (next_lseq),
    .credit_available (credit_available),
    .double_error     (replay_double_error),
    .issue            (replay_issue),
    .issue_lseq       (replay_lseq),
    .replay_active    (replay_active),
    .replay_start     (replay_start),
    .window_full      (window_full),
    .window_empty     (window_empty),
    .failed           (failed)
  );

  // link initialization
  logic        got_peer_init;
  logic        init_received;
  logic        init_acknowledged;
  logic [15:0] init_head;
  logic        traffic_received;
  logic        init_sent;
  logic        init_due;

  link_init u_link_init (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .init_received     (init_received),
    .init_acknowledged (init_acknowledged),
    .init_head         (init_head),
    .traffic_received  (traffic_received),
    .init_sent         (init_sent),
    .got_peer_init     (got_peer_init),
    .link_up           (link_up),
    .rx_head           (top_rx_head),
    .init_due          (init_due)
  );

  // transmit link
  logic [8:0] expected;
  logic       ack_pending;
  logic       nak_pending;
  logic       ack_taken;
  logic       nak_taken;

  tx_link u_tx_link (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .lnk_tx_valid        (lnk_tx_valid),
    .lnk_tx_data         (lnk_tx_data),
    .lnk_tx_kind         (lnk_tx_kind),
    .lnk_tx_lseq         (lnk_tx_lseq),
    .lnk_tx_tag          (lnk_tx_tag),
    .lnk_tx_ack          (lnk_tx_ack),
    .lnk_tx_crc          (lnk_tx_crc),
    .lnk_tx_credit       (lnk_tx_credit),
    .adapter_up          (adapter_up),
    .head_valid          (head_valid),
    .head_data           (head_data),
    .head_tag            (head_tag),
    .send_new            (send_new),
    .next_lseq           (next_lseq),
    .replay_issue        (replay_issue),
    .replay_busy         (replay_active || read_busy),
    .window_full         (window_full),
    .failed              (failed),
    .credit_available    (credit_available),
    .replay_valid        (replay_valid),
    .replay_lseq         (replay_out_lseq),
    .replay_data         (replay_data),
    .replay_tag          (replay_tag),
    .replay_double_error (replay_double_error),
    .link_up             (link_up),
    .got_peer_init       (got_peer_init),
    .init_due            (init_due),
    .next_seq            (next_seq),
    .init_sent           (init_sent),
    .expected            (expected),
    .ack_pending         (ack_pending),
    .nak_pending         (nak_pending),
    .ack_taken           (ack_taken),
    .nak_taken           (nak_taken)
  );

  // receive link and fifo
  logic         crc_error;
  logic         push_valid;
  logic [127:0] push_data;
  logic [15:0]  push_seq;
  logic         rx_fifo_room;
  logic         rx_fifo_empty;

  rx_link #(
    .LINK_RX_CREDITS (LINK_RX_CREDITS)
  ) u_rx_link (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .lnk_rx_valid      (lnk_rx_valid),
    .lnk_rx_data       (lnk_rx_data),
    .lnk_rx_kind       (lnk_rx_kind),
    .lnk_rx_lseq       (lnk_rx_lseq),
    .lnk_rx_tag        (lnk_rx_tag),
    .lnk_rx_ack        (lnk_rx_ack),
    .lnk_rx_update     (lnk_rx_update),
    .lnk_rx_crc        (lnk_rx_crc),
    .lnk_rx_credit     (lnk_rx_credit),
    .adapter_up        (adapter_up),
    .got_peer_init     (got_peer_init),
    .link_up           (link_up),
    .init_received     (init_received),
    .init_acknowledged (init_acknowledged),
    .init_head         (init_head),
    .traffic_received  (traffic_received),
    .ack_valid         (ack_valid),
    .ack_nak           (ack_nak),
    .ack_lseq          (ack_lseq),
    .expected          (expected),
    .ack_pending       (ack_pending),
    .nak_pending       (nak_pending),
    .ack_taken         (ack_taken),
    .nak_taken         (nak_taken),
    .top_rx_update     (top_rx_update),
    .crc_error         (crc_error),
    .push_valid        (push_valid),
    .push_data         (push_data),
    .push_seq          (push_seq),
    .fifo_room         (rx_fifo_room),
    .fifo_empty        (rx_fifo_empty)
  );

  rx_fifo #(
    .DEPTH (RX_FIFO_DEPTH)
  ) u_rx_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .top_up        (top_up),
    .push_valid    (push_valid),
    .push_data     (push_data),
    .push_seq      (push_seq),
    .room          (rx_fifo_room),
    .empty         (rx_fifo_empty),
    .top_rx_credit (top_rx_credit),
    .top_rx_valid  (top_rx_valid),
    .top_rx_data   (top_rx_data),
    .top_rx_seq    (top_rx_seq)
  );

  // status to the top
  assign top_link_up = link_up;
  assign top_link_failed = failed;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      top_window_empty <= 1'b0;
    end else begin
      top_window_empty <= window_empty && fifo_empty;
    end
  end

  // register ring
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_error;

  ring_node u_ring_node (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  link_regs u_link_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .reg_error         (reg_error),
    .link_up           (link_up),
    .link_failed       (failed),
    .window_empty      (top_window_empty),
    .replay_active     (replay_active),
    .crc_error         (crc_error),
    .replay_start      (replay_start),
    .ecc_corrected     (replay_single_error),
    .ecc_uncorrectable (replay_double_error),
    .inject_applied    (inject_applied),
    .replay_timeout    (replay_timeout),
    .ecc_inject        (ecc_inject)
  );

endmodule
