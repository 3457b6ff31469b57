module rx_link #(
  parameter int RX_FIFO_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lnk_rx_valid,
  input  logic [127:0] lnk_rx_data,
  input  logic [1:0]   lnk_rx_kind,
  input  logic [8:0]   lnk_rx_lseq,
  input  logic [15:0]  lnk_rx_tag,
  input  logic [10:0]  lnk_rx_ack,
  input  logic [14:0]  lnk_rx_update,
  input  logic [31:0]  lnk_rx_crc,
  output logic         lnk_rx_credit,

  input  logic         got_peer_init,
  input  logic         link_up,
  output logic         init_received,
  output logic         init_acknowledged,
  output logic [15:0]  init_head,
  output logic         traffic_received,

  output logic         ack_valid,
  output logic         ack_nak,
  output logic [8:0]   ack_lseq,

  output logic [8:0]   expected,
  output logic         ack_pending,
  output logic         nak_pending,
  input  logic         ack_taken,
  input  logic         nak_taken,

  output logic [14:0]  top_rx_update,
  output logic         crc_error,

  output logic         push_valid,
  output logic [127:0] push_data,
  output logic [15:0]  push_seq,
  input  logic         fifo_full,
  input  logic         fifo_pop
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;
  localparam logic [1:0] KIND_NEVER = 2'd3;

  // the three stages hold when the fifo is full, and a bubble closes up behind a held flit
  logic ready_in;
  logic ready_check;
  logic ready_accept;

  // input register
  logic         in_valid;
  logic [127:0] in_data;
  logic [1:0]   in_kind;
  logic [8:0]   in_lseq;
  logic [15:0]  in_tag;
  logic [10:0]  in_ack;
  logic [14:0]  in_update;
  logic [31:0]  in_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else if (ready_in) begin
      in_valid <= lnk_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_in) begin
      in_data <= lnk_rx_data;
      in_kind <= lnk_rx_kind;
      in_lseq <= lnk_rx_lseq;
      in_tag <= lnk_rx_tag;
      in_ack <= lnk_rx_ack;
      in_update <= lnk_rx_update;
      in_crc <= lnk_rx_crc;
    end
  end

  // crc check stage one, the received crc folded into the partial sums
  logic [31:0] upper;
  logic [31:0] lower;

  crc32_partial #(
    .WIDTH (181)
  ) u_crc (
    .message ({in_data, in_kind, in_lseq, in_tag, in_ack, in_update}),
    .fold    (in_crc),
    .upper   (upper),
    .lower   (lower)
  );

  logic         check_valid;
  logic [127:0] check_data;
  logic [1:0]   check_kind;
  logic [8:0]   check_lseq;
  logic [15:0]  check_tag;
  logic [10:0]  check_ack;
  logic [14:0]  check_update;
  logic [31:0]  check_upper;
  logic [31:0]  check_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (ready_check) begin
      check_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ready_check && in_valid) begin
      check_data <= in_data;
      check_kind <= in_kind;
      check_lseq <= in_lseq;
      check_tag <= in_tag;
      check_ack <= in_ack;
      check_update <= in_update;
      check_upper <= upper;
      check_lower <= lower;
    end
  end

  // crc check stage two and lseq check
  logic       advance;
  logic       crc_good;
  logic       good;
  logic       good_data;
  logic       good_control;
  logic       good_init;
  logic       bad;
  logic [8:0] behind_by;
  logic       in_order;
  logic       behind;
  logic       accept;
  logic       duplicate;
  logic       ahead;
  logic       want_nak;
  logic       first_nak;
  logic       coming_up;
  logic       late_init;
  logic       nak_episode;

  assign advance = check_valid && ready_accept;
  assign crc_good = (check_upper == check_lower) && (check_kind != KIND_NEVER);
  assign good = advance && crc_good;
  assign bad = advance && !crc_good;
  assign good_data = good && (check_kind == KIND_DATA);
  assign good_control = good && (check_kind == KIND_CONTROL);
  assign good_init = good && (check_kind == KIND_INIT);

  // behind by 1 to 256 is a duplicate, anything else but zero is ahead
  assign behind_by = expected - check_lseq;
  assign in_order = (behind_by == 9'd0);
  assign behind = !in_order && (!behind_by[8] || (behind_by[7:0] == 8'd0));

  assign accept = good_data && got_peer_init && in_order;
  assign duplicate = good_data && got_peer_init && behind;
  assign ahead = good_data && got_peer_init && !in_order && !behind;
  assign want_nak = (bad && link_up) || ahead;
  assign first_nak = want_nak && !nak_episode;
  assign late_init = good_init && link_up;
  assign coming_up = !link_up
      && ((good_init && check_ack[10]) || ((good_data || good_control) && got_peer_init));

  assign init_received = good_init;
  assign init_acknowledged = check_ack[10];
  assign init_head = check_tag;
  assign traffic_received = good_data || good_control;

  // ack state for the transmitter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected <= 9'd0;
      nak_episode <= 1'b0;
      nak_pending <= 1'b0;
      ack_pending <= 1'b0;
    end else begin
      if (good_init && !link_up) begin
        expected <= check_lseq;
      end else if (accept) begin
        expected <= expected + 9'd1;
      end

      if (accept) begin
        nak_episode <= 1'b0;
      end else if (want_nak) begin
        nak_episode <= 1'b1;
      end

      // a nak not yet sent when its episode ends is withdrawn, to spare a needless replay
      if (first_nak) begin
        nak_pending <= 1'b1;
      end else if (nak_taken || accept) begin
        nak_pending <= 1'b0;
      end

      if (accept || duplicate || first_nak || late_init || coming_up) begin
        ack_pending <= 1'b1;
      end else if (ack_taken) begin
        ack_pending <= 1'b0;
      end
    end
  end

  // fields used from every good flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_nak <= 1'b0;
      ack_lseq <= 9'd0;
      top_rx_update <= 15'd0;
      crc_error <= 1'b0;
    end else begin
      ack_valid <= (good_data || good_control) && got_peer_init && check_ack[10];
      ack_nak <= check_ack[9];
      ack_lseq <= check_ack[8:0];
      top_rx_update <= (good && check_update[14]) ? check_update : 15'd0;
      crc_error <= bad;
    end
  end

  // accepted flit, waiting for the fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else if (ready_accept) begin
      push_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      push_data <= check_data;
      push_seq <= check_tag;
    end
  end

  assign ready_accept = !push_valid || !fifo_full;
  assign ready_check = !check_valid || ready_accept;
  assign ready_in = !in_valid || ready_check;

  // link credits cover the fifo and the three stages, and come back as a flit is dropped or leaves
  logic dropped;

  assign dropped = advance && !accept;

  credit_grant #(
    .INITIAL (RX_FIFO_DEPTH + 3)
  ) u_credit (
    .clk      (clk),
    .rst_n    (rst_n),
    .released ({1'b0, dropped} + {1'b0, fifo_pop}),
    .credit   (lnk_rx_credit)
  );

endmodule
