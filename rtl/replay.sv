module replay (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        link_up,
  input  logic [11:0] timeout,

  input  logic        ack_valid,
  input  logic        ack_nak,
  input  logic [8:0]  ack_lseq,

  input  logic        send_new,
  input  logic [8:0]  next_lseq,
  input  logic        credit_available,
  input  logic        double_error,

  output logic        issue,
  output logic [8:0]  issue_lseq,
  output logic        replay_active,
  output logic        replay_start,
  output logic        window_full,
  output logic        window_empty,
  output logic        failed
);

  // ack pointer and the count of unacknowledged flits, next_lseq less the pointer
  logic [8:0] ack_pointer;
  logic [8:0] window_count;
  logic [8:0] left_after;
  logic       in_range;
  logic       progress;
  logic [8:0] count_base;
  logic [8:0] count_next;

  // an ack is in range when it leaves no more flits than are unacknowledged now
  assign left_after = next_lseq - ack_lseq;
  assign in_range = ack_valid && (left_after <= window_count);
  assign progress = in_range && (ack_lseq != ack_pointer);
  assign count_base = in_range ? left_after : window_count;
  assign count_next = send_new ? count_base + 9'd1 : count_base;

  // replay start on a nak with something to resend, or on a timeout
  logic [11:0] timer;
  logic        expired;
  logic        nak_start;
  logic        timer_start;
  logic        start;

  assign expired = (timer >= timeout);
  assign nak_start = in_range && ack_nak && (ack_lseq != next_lseq);
  assign timer_start = expired && !progress && (window_count != 9'd0);
  assign start = link_up && !failed && (nak_start || timer_start);

  // the read pipeline owns its credit from the cycle it reads
  logic [8:0] replay_pointer;
  logic       last;
  logic       failed_next;

  assign issue = replay_active && credit_available && !failed;
  assign issue_lseq = replay_pointer;
  assign last = (replay_pointer + 9'd1 == next_lseq);
  assign failed_next = failed || double_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_pointer <= 9'd0;
      window_count <= 9'd0;
      replay_pointer <= 9'd0;
      replay_active <= 1'b0;
      replay_start <= 1'b0;
      failed <= 1'b0;
      timer <= 12'd0;
    end else begin
      if (in_range) begin
        ack_pointer <= ack_lseq;
      end
      window_count <= count_next;

      // a start always leaves at least one flit to resend
      if (start) begin
        replay_pointer <= nak_start ? ack_lseq : ack_pointer;
        replay_active <= !failed_next;
      end else begin
        replay_pointer <= replay_pointer + 9'(issue);
        replay_active <= replay_active && !(issue && last) && !failed_next;
      end
      replay_start <= start;
      failed <= failed_next;

      if (!link_up || failed || (window_count == 9'd0) || progress || start) begin
        timer <= 12'd0;
      end else begin
        timer <= timer + 12'd1;
      end
    end
  end

  assign window_full = window_count[8];
  assign window_empty = (window_count == 9'd0);

endmodule
