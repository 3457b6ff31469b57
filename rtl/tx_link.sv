module tx_link (
  input  logic         clk,
  input  logic         rst_n,

  output logic         lnk_tx_valid,
  output logic [127:0] lnk_tx_data,
  output logic [1:0]   lnk_tx_kind,
  output logic [8:0]   lnk_tx_lseq,
  output logic [21:0]  lnk_tx_tag,
  output logic [10:0]  lnk_tx_ack,
  output logic [31:0]  lnk_tx_crc,
  input  logic         lnk_tx_credit,
  input  logic         adapter_up,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  input  logic [21:0]  head_tag,
  output logic         send_new,
  output logic [8:0]   next_lseq,

  input  logic         replay_issue,
  input  logic         replay_busy,
  input  logic         window_full,
  input  logic         failed,
  output logic         credit_available,

  input  logic         replay_valid,
  input  logic [8:0]   replay_lseq,
  input  logic [127:0] replay_data,
  input  logic [21:0]  replay_tag,
  input  logic         replay_double_error,

  input  logic         link_up,
  input  logic         got_peer_init,
  input  logic         init_due,
  input  logic [15:0]  next_seq,
  output logic         init_sent,

  input  logic [8:0]   expected,
  input  logic         ack_pending,
  input  logic         nak_pending,
  output logic         ack_taken,
  output logic         nak_taken
);

  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_CONTROL = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;

  // link credits from the adapter, none while it is down
  logic       credit_in;
  logic [7:0] link_credits;
  logic       send_replay;
  logic       refund;
  logic       send_control;
  logic       consume;

  assign credit_available = adapter_up && ((link_credits != 8'd0) || credit_in);

  // link mux, where a replayed flit holds its credit already and goes first
  assign send_replay = replay_valid && !replay_double_error && !failed && adapter_up;
  assign refund = replay_valid && !send_replay;
  assign send_new = link_up && !failed && !replay_busy && head_valid && credit_available
      && !window_full;
  assign init_sent = init_due && credit_available;
  assign send_control = link_up && ack_pending && credit_available && !send_new && !send_replay
      && !replay_issue;
  assign consume = replay_issue || send_new || init_sent || send_control;

  assign ack_taken = send_replay || send_new || send_control;
  assign nak_taken = ack_taken && nak_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      link_credits <= 8'd0;
      next_lseq <= 9'd0;
    end else begin
      credit_in <= lnk_tx_credit;
      if (adapter_up) begin
        link_credits <= link_credits + 8'(credit_in) + 8'(refund) - 8'(consume);
      end else begin
        link_credits <= 8'd0;
      end
      next_lseq <= next_lseq + 9'(send_new);
    end
  end

  // mux register
  logic         mux_valid;
  logic [127:0] mux_data;
  logic [1:0]   mux_kind;
  logic [8:0]   mux_lseq;
  logic [21:0]  mux_tag;
  logic [10:0]  mux_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mux_valid <= 1'b0;
    end else begin
      mux_valid <= send_replay || send_new || init_sent || send_control;
    end
  end

  always_ff @(posedge clk) begin
    if (send_replay) begin
      mux_data <= replay_data;
      mux_lseq <= replay_lseq;
      mux_tag <= replay_tag;
    end else if (send_new) begin
      mux_data <= head_data;
      mux_lseq <= next_lseq;
      mux_tag <= head_tag;
    end else if (init_sent) begin
      mux_data <= 128'd0;
      mux_lseq <= 9'd0;
      mux_tag <= {next_seq, 6'd0};
    end else begin
      mux_data <= 128'd0;
      mux_lseq <= 9'd0;
      mux_tag <= 22'd0;
    end

    if (init_sent) begin
      mux_kind <= KIND_INIT;
      mux_ack <= {got_peer_init, 1'b0, 9'd0};
    end else if (send_control) begin
      mux_kind <= KIND_CONTROL;
      mux_ack <= {1'b1, nak_pending, expected};
    end else begin
      mux_kind <= KIND_DATA;
      mux_ack <= {1'b1, nak_pending, expected};
    end
  end

  // crc stage one, two partial sums
  logic [31:0] upper;
  logic [31:0] lower;

  crc32_partial #(
    .WIDTH (172)
  ) u_crc (
    .message ({mux_data, mux_kind, mux_lseq, mux_tag, mux_ack}),
    .fold    (32'd0),
    .upper   (upper),
    .lower   (lower)
  );

  logic         sum_valid;
  logic [127:0] sum_data;
  logic [1:0]   sum_kind;
  logic [8:0]   sum_lseq;
  logic [21:0]  sum_tag;
  logic [10:0]  sum_ack;
  logic [31:0]  sum_upper;
  logic [31:0]  sum_lower;

  // crc stage two
  // A flit still in the stages when the adapter goes down is dropped, so that
  // nothing reaches an adapter that has seen its own reset.
  logic         crc_valid;
  logic [127:0] crc_data;
  logic [1:0]   crc_kind;
  logic [8:0]   crc_lseq;
  logic [21:0]  crc_tag;
  logic [10:0]  crc_ack;
  logic [31:0]  crc_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      crc_valid <= 1'b0;
      lnk_tx_valid <= 1'b0;
    end else begin
      sum_valid <= mux_valid && adapter_up;
      crc_valid <= sum_valid && adapter_up;
      lnk_tx_valid <= crc_valid && adapter_up;
    end
  end

  always_ff @(posedge clk) begin
    sum_data <= mux_data;
    sum_kind <= mux_kind;
    sum_lseq <= mux_lseq;
    sum_tag <= mux_tag;
    sum_ack <= mux_ack;
    sum_upper <= upper;
    sum_lower <= lower;

    crc_data <= sum_data;
    crc_kind <= sum_kind;
    crc_lseq <= sum_lseq;
    crc_tag <= sum_tag;
    crc_ack <= sum_ack;
    crc_value <= sum_upper ^ sum_lower;

    // east output register
    lnk_tx_data <= crc_data;
    lnk_tx_kind <= crc_kind;
    lnk_tx_lseq <= crc_lseq;
    lnk_tx_tag <= crc_tag;
    lnk_tx_ack <= crc_ack;
    lnk_tx_crc <= crc_value;
  end

endmodule
