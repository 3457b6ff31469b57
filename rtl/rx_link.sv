module rx_link #(
  parameter int LINK_RX_CREDITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lnk_rx_valid,
  input  logic [127:0] lnk_rx_data,
  input  logic [1:0]   lnk_rx_kind,
  input  logic [8:0]   lnk_rx_lseq,
  input  logic [15:0]  lnk_rx_tag,
  input  logic [10:0]  lnk_rx_ack,
  input  logic [22:0]  lnk_rx_update,
  input  logic [31:0]  lnk_rx_crc,
  output logic         lnk_rx_credit,
  input  logic         adapter_up,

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

  output logic [22:0]  top_rx_update,
  output logic         crc_error,

  output logic         push_valid,
  output logic [127:0] push_data,
  output logic [15:0]  push_seq,
  input  logic         fifo_room,
  input  logic         fifo_empty
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;
  localparam logic [1:0] KIND_NEVER = 2'd3;

  // input register
  logic         in_valid;
  logic [127:0] in_data;
  logic [1:0]   in_kind;
  logic [8:0]   in_lseq;
  logic [15:0]  in_tag;
  logic [10:0]  in_ack;
  logic [22:0]  in_update;
  logic [31:0]  in_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lnk_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= lnk_rx_data;
    in_kind <= lnk_rx_kind;
    in_lseq <= lnk_rx_lseq;
    in_tag <= lnk_rx_tag;
    in_ack <= lnk_rx_ack;
    in_update <= lnk_rx_update;
    in_crc <= lnk_rx_crc;
  end

  // a flit that arrives while the adapter is down is discarded
  logic captured;

  assign captured = in_valid && adapter_up;

  // crc check stage one, the received crc folded into the partial sums
  logic [31:0] upper;
  logic [31:0] lower;

  crc32_partial #(
    .WIDTH (189)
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
  logic [22:0]  check_update;
  logic [31:0]  check_upper;
  logic [31:0]  check_lower;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= captured;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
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
  logic       crc_good;
  logic       good;
  logic       good_data;
  logic       good_control;
  logic       good_init;
  logic       bad;
  logic [8:0] behind_by;
  logic       in_order;
  logic       behind;
  logic       expected_flit;
  logic       accept;
  logic       overflow;
  logic       duplicate;
  logic       ahead;
  logic       want_nak;
  logic       first_nak;
  logic       coming_up;
  logic       late_init;
  logic       nak_episode;
  logic       nak_held;
  logic       held_due;

  assign crc_good = (check_upper == check_lower) && (check_kind != KIND_NEVER);
  assign good = check_valid && crc_good;
  assign bad = check_valid && !crc_good;
  assign good_data = good && (check_kind == KIND_DATA);
  assign good_control = good && (check_kind == KIND_CONTROL);
  assign good_init = good && (check_kind == KIND_INIT);

  // behind by 1 to 256 is a duplicate, anything else but zero is ahead
  assign behind_by = expected - check_lseq;
  assign in_order = (behind_by == 9'd0);
  assign behind = !in_order && (!behind_by[8] || (behind_by[7:0] == 8'd0));

  // the expected flit is kept only if rx_fifo has room, and is otherwise dropped unacknowledged
  assign expected_flit = good_data && got_peer_init && in_order;
  assign accept = expected_flit && fifo_room;
  assign overflow = expected_flit && !fifo_room;
  assign duplicate = good_data && got_peer_init && behind;
  assign ahead = good_data && got_peer_init && !in_order && !behind;
  assign want_nak = (bad && link_up) || ahead;
  assign first_nak = want_nak && !nak_episode;
  assign held_due = nak_held && fifo_empty && !accept;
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
      nak_held <= 1'b0;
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
      end else if (want_nak || overflow) begin
        nak_episode <= 1'b1;
      end

      // the nak of a drop on a full fifo waits until the fifo is empty, so that the
      // replay it asks for finds room
      if (overflow) begin
        nak_held <= 1'b1;
      end else if (accept || fifo_empty) begin
        nak_held <= 1'b0;
      end

      // a nak not yet sent when its episode ends is withdrawn, to spare a needless replay
      if (first_nak || held_due) begin
        nak_pending <= 1'b1;
      end else if (nak_taken || accept) begin
        nak_pending <= 1'b0;
      end

      if (accept || duplicate || first_nak || held_due || late_init || coming_up) begin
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
      top_rx_update <= 23'd0;
      crc_error <= 1'b0;
    end else begin
      ack_valid <= (good_data || good_control) && got_peer_init && check_ack[10];
      ack_nak <= check_ack[9];
      ack_lseq <= check_ack[8:0];
      top_rx_update <= (good && check_update[22] && (good_init || got_peer_init)) ? check_update : 23'd0;
      crc_error <= bad;
    end
  end

  // accepted flit, on its way into the fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid <= 1'b0;
    end else begin
      push_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      push_data <= check_data;
      push_seq <= check_tag;
    end
  end

  // link credits: the full grant once the adapter is up, then one for every flit captured
  localparam int CREDIT_BITS = $clog2(LINK_RX_CREDITS + 1);

  credit_grant #(
    .DEPTH (LINK_RX_CREDITS)
  ) u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .sender_up (adapter_up),
    .free      (CREDIT_BITS'(LINK_RX_CREDITS)),
    .released  (captured),
    .credit    (lnk_rx_credit)
  );

endmodule
