module link_peer (
  input  logic         clk,
  input  int           cycle,
  input  int           index,
  input  logic         port_reset,
  input  logic         adapter_reset,

  input  logic         lnk_tx_valid,
  input  logic [127:0] lnk_tx_data,
  input  logic [1:0]   lnk_tx_kind,
  input  logic [8:0]   lnk_tx_lseq,
  input  logic [21:0]  lnk_tx_tag,
  input  logic [10:0]  lnk_tx_ack,
  input  logic [31:0]  lnk_tx_crc,
  output logic         lnk_tx_credit,

  output logic         lnk_rx_valid,
  output logic [127:0] lnk_rx_data,
  output logic [1:0]   lnk_rx_kind,
  output logic [8:0]   lnk_rx_lseq,
  output logic [15:0]  lnk_rx_tag,
  output logic [10:0]  lnk_rx_ack,
  output logic [22:0]  lnk_rx_update,
  output logic [31:0]  lnk_rx_crc,
  input  logic         lnk_rx_credit,
  input  logic         lnk_port_up,
  output logic         lnk_adapter_up,

  input  logic         push_valid,
  input  logic [15:0]  push_seq,
  input  logic [127:0] push_data,
  output int           queue_space,
  input  logic [15:0]  init_head,
  input  logic [1023:0] totals,
  input  logic         withhold_all,
  input  logic         first_marked,
  input  logic [1023:0] first_totals,
  input  logic [15:0]  port_next_seq,

  output logic         taken_valid,
  output logic         taken_old,
  output logic [15:0]  taken_seq,
  output logic [5:0]   taken_dest,
  output logic [127:0] taken_data,
  output logic         seen_valid,
  output logic [15:0]  seen_seq,
  output logic [5:0]   seen_dest,
  output logic         update_valid,
  output logic [5:0]   update_dest,
  output logic [15:0]  update_total,
  output logic         link_up,
  output logic         port_up_possible,
  output int           counts [COUNTERS]
);
  import tl_bench_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ADAPTER_TX_DEPTH = 16;
  localparam int QUEUE_DEPTH = 256;
  localparam int HISTORY = 512;
  localparam int INIT_INTERVAL = 8;
  localparam int REFRESH_INTERVAL = 2;
  localparam int ADAPTER_DEPTH = 8;
  localparam int PORT_INIT_INTERVAL = 16;
  localparam int NAK_TO_REPLAY = 40;
  // the port samples a credit at the edge after it is driven, and its flit leaves five cycles later
  localparam int CREDIT_TO_FLIT = 1 + 5;
  // The port captures a flit at the edge after it is driven and returns its credit at the next,
  // so the credit is seen here three cycles after the flit was driven, and one a cycle when
  // several are owed.
  localparam int RETURN_CYCLES = 3;
  // flits that an adapter reset may take from the port's output stages
  localparam int PIPELINE_LOSS = 4;

  // settings
  int          update_delay = 0;
  int          send_error_permille = 0;
  int          receive_error_permille = 0;
  int          kind3_permille = 0;
  int          replay_timeout = 200;
  int          credit_percent = 100;
  int          data_paused_until = 0;
  int          corrupt_update_dest = 0;
  int          link_delay = 2;
  int          answer_delay = -1;
  int          grant_delay = 0;
  bit          nak_replays_due = 1'b1;
  bit          prompt_after_reset = 1'b0;
  bit          acks_held = 1'b0;
  logic [8:0]  ack_hold_lseq = 9'd0;

  // one-shot requests, served by the link process
  int          lose_acks_requested = 0;
  int          lose_acks_served = 0;
  int          ignore_acks_requested = 0;
  int          ignore_acks_served = 0;
  int          corrupt_data_requested = 0;
  int          corrupt_data_served = 0;
  int          corrupt_updates_requested = 0;
  int          corrupt_updates_served = 0;
  int          stale_total_requested = 0;
  int          stale_total_served = 0;
  int          stale_total_dest = 0;

  // counters
  int          sent_flits = 0;
  int          sent_data = 0;
  int          sent_corrupt = 0;
  int          received_corrupt = 0;
  int          timer_replays = 0;
  int          nak_replays = 0;
  int          naks_sent = 0;
  int          data_naks = 0;
  int          duplicates = 0;
  int          data_taken = 0;
  int          data_received = 0;
  int          new_data = 0;
  int          replayed_data = 0;
  int          inits_received = 0;
  int          restarts = 0;
  int          up_count = 0;
  int          last_lost_update_cycle = -1;
  int          replay_first_new = -1;
  int          replay_first_old = -1;
  int          discarded_down = 0;
  int          discarded_up = 0;
  int          discarded_inits = 0;
  int          adapter_resets = 0;
  int          room_naks = 0;
  int          longest_return = 0;

  // bench switches that break a duty of the adapter, for seeing a run fail
  bit          keeps_level = 1'b0;
  bit          keeps_counts = 1'b0;

  // adapter, with its own reset, and the link
  bit          port_up_seen = 1'b0;
  int          up_age = 0;
  int          port_credits = 0;
  int          initial_credits_due = 0;
  int          unreturned [$];
  bit          granting = 1'b0;
  int          port_seen_cycle = -1;
  int          level_up_cycle = -1;
  bit          level_before = 1'b0;
  bit          adapter_down = 1'b0;
  bit          port_seen_before = 1'b0;
  int          grants_owed = ADAPTER_TX_DEPTH;
  int          granted = 0;
  int          grant_cycles [$];
  bit          first_since_reset = 1'b0;
  bit          first_since_adapter = 1'b0;
  int          lost_up = 0;
  int          lost_down = 0;
  logic [188:0] down_message [$];
  logic [31:0] down_crc [$];
  bit          down_bad [$];
  int          down_due [$];
  logic [171:0] up_message [$];
  int          up_due [$];

  // the port as seen at its pins since its last reset
  bit          peer_init_delivered = 1'b0;
  bit          up_possible = 1'b0;
  logic [8:0]  port_expected = 9'd0;
  bit          port_episode = 1'b0;
  int          nak_deadline = -1;
  int          nak_allowance = 0;
  bit          port_active = 1'b0;
  logic [8:0]  port_next = 9'd0;
  logic [149:0] port_copy [512];
  bit          copy_known [512];
  int          skip_allowed = 0;
  logic [8:0]  acked_delivered = 9'd0;
  int          last_port_init = -1;
  int          least_granted = 0;
  int          ack_progress_cycle = -1;
  int          nak_replay_deadline = -1;
  logic [8:0]  nak_replay_lseq = 9'd0;
  bit          delivered_since_nak [512];
  int          port_resets = 0;
  int          port_resets_at_init = 0;
  bit          port_reset_before = 1'b1;
  int          port_reset_edges = 0;
  bit          port_settled = 1'b0;

  // transaction layer, restarted only by an INIT from the port
  bit          initialized = 1'b0;
  bit          got_port_init = 1'b0;
  bit          init_ack_sent = 1'b0;
  int          inits_sent = 0;
  int          init_wait = -1;

  // receive side of the peer (port transmit)
  logic [8:0]  expected = 9'd0;
  bit          episode = 1'b0;
  bit          ack_due = 1'b0;
  bit          nak_due = 1'b0;

  // transmit side of the peer (port receive)
  logic [8:0]  next_lseq = 9'd0;
  logic [8:0]  ack_pointer = 9'd0;
  logic [8:0]  replay_pointer = 9'd0;
  bit          replaying = 1'b0;
  int          timer = 0;
  logic [15:0] window_seq [256];
  logic [127:0] window_data [256];
  logic [143:0] queue [$];

  // credit totals
  logic [15:0] history [HISTORY][64];
  logic [15:0] sent_total [64];
  bit          sent_known [64];
  int          dirty_pointer = 0;
  int          refresh_pointer = 0;
  int          refresh_wait = 0;
  logic [31:0] random_state;
  logic [31:0] noise_state;

  initial begin
    lnk_tx_credit = 1'b0;
    lnk_rx_valid = 1'b0;
    lnk_rx_data = '0;
    lnk_rx_kind = 2'd0;
    lnk_rx_lseq = 9'd0;
    lnk_rx_tag = 16'd0;
    lnk_rx_ack = 11'd0;
    lnk_rx_update = 23'd0;
    lnk_rx_crc = 32'd0;
    lnk_adapter_up = 1'b0;
    taken_valid = 1'b0;
    taken_old = 1'b0;
    seen_valid = 1'b0;
    update_valid = 1'b0;
    taken_seq = 16'd0;
    taken_dest = 6'd0;
    taken_data = '0;
    seen_seq = 16'd0;
    seen_dest = 6'd0;
    update_dest = 6'd0;
    update_total = 16'd0;
    link_up = 1'b0;
    port_up_possible = 1'b0;
    queue_space = QUEUE_DEPTH;
    for (int number = 0; number < COUNTERS; number++)
      counts[number] = 0;
    random_state = 32'h9e37_79b9;
    noise_state = 32'h6c8e_9cf5;
    for (int slot = 0; slot < HISTORY; slot++)
      for (int dest = 0; dest < 64; dest++)
        history[slot][dest] = 16'd0;
    for (int dest = 0; dest < 64; dest++) begin
      sent_total[dest] = 16'd0;
      sent_known[dest] = 1'b0;
    end
    for (int lseq = 0; lseq < 512; lseq++)
      delivered_since_nak[lseq] = 1'b0;
    keeps_level = $test$plusargs("break=adapter_level");
    keeps_counts = $test$plusargs("break=adapter_counts");
  end

  // settings at the start of a run
  task automatic defaults();
    update_delay = 0;
    send_error_permille = 0;
    receive_error_permille = 0;
    kind3_permille = 0;
    replay_timeout = 200;
    credit_percent = 100;
    data_paused_until = 0;
    link_delay = 2;
    answer_delay = -1;
    grant_delay = 0;
    nak_replays_due = 1'b1;
    prompt_after_reset = 1'b0;
    if (acks_held)
      release_acks();
  endtask

  task automatic set_errors(input int send_permille, input int receive_permille, input int kind3);
    send_error_permille = send_permille;
    receive_error_permille = receive_permille;
    kind3_permille = kind3;
  endtask

  task automatic set_update_delay(input int delay);
    update_delay = delay;
  endtask

  // a slow plane: no new data flit for a while
  task automatic pause_data(input int cycles);
    data_paused_until = cycle + cycles;
  endtask

  // share of cycles in which an owed link credit is returned
  task automatic set_credit_return(input int percent);
    credit_percent = percent;
  endtask

  task automatic set_replay_timeout(input int cycles);
    replay_timeout = cycles;
  endtask

  // cycles each way between the pins and the peer, and before the peer answers an INIT
  task automatic set_link(input int delay, input int answer);
    link_delay = delay;
    answer_delay = answer;
  endtask

  // cycles from the port's up level seen here to the first link credit
  task automatic set_grant_delay(input int delay);
    grant_delay = delay;
  endtask

  // acknowledge no further than count flits beyond the expected lseq of now
  task automatic hold_acks(input int count);
    ack_hold_lseq = expected + 9'(count);
    acks_held = 1'b1;
  endtask

  // with flits waiting in the port, its first flit after an adapter reset uses the first credit
  task automatic expect_prompt_flit(input bit due);
    prompt_after_reset = due;
  endtask

  // a failing window sends no replay after a NAK
  task automatic expect_nak_replays(input bit due);
    nak_replays_due = due;
  endtask

  task automatic release_acks();
    acks_held = 1'b0;
    ack_due = 1'b1;
  endtask

  // first new and first replayed data flit from the port from now on
  task automatic watch_replay();
    replay_first_new = -1;
    replay_first_old = -1;
  endtask

  // corrupt every flit sent until a duplicate data flit arrives
  task automatic lose_acks();
    lose_acks_requested++;
  endtask

  // corrupt every flit received until its own replay timer fires
  task automatic ignore_acks();
    ignore_acks_requested++;
  endtask

  task automatic corrupt_next_data();
    corrupt_data_requested++;
  endtask

  task automatic corrupt_updates(input int dest, input int count);
    corrupt_update_dest = dest;
    corrupt_updates_requested += count;
  endtask

  // the total of dest once more in the first flit after the port's next reset, before its INIT arrives here
  task automatic send_stale_total(input int dest);
    stale_total_dest = dest;
    stale_total_requested++;
  endtask

  function automatic logic [31:0] random32();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic int unacked();
    return int'(9'(next_lseq - ack_pointer));
  endfunction

  function automatic void fail(input string message);
    $display("BENCH FAIL: link %0d cycle %0d: %s", index, cycle, message);
    $finish;
  endfunction

  function automatic logic [15:0] delayed_total(input int dest);
    return history[(cycle - update_delay) & (HISTORY - 1)][dest];
  endfunction

  // after a reset of the port no total is sent that counts a flit still in a destination buffer
  function automatic bit sendable(input int dest);
    logic [15:0] behind;
    behind = first_totals[16*dest +: 16] - delayed_total(dest);
    return !withhold_all && !(first_marked && behind != 16'd0 && !behind[15]);
  endfunction

  function automatic int dirty_dest();
    int dest;
    int found;
    found = -1;
    for (int k = 0; k < 64; k++) begin
      dest = (dirty_pointer + k) % 64;
      if (found < 0 && sendable(dest) && (!sent_known[dest] || sent_total[dest] != delayed_total(dest)))
        found = dest;
    end
    return found;
  endfunction

  // the port's state as seen at its pins, from its core reset on
  task automatic port_view_reset();
    first_since_reset = 1'b1;
    peer_init_delivered = 1'b0;
    up_possible = 1'b0;
    port_expected = 9'd0;
    port_episode = 1'b0;
    nak_deadline = -1;
    nak_allowance = 0;
    port_active = 1'b0;
    port_next = 9'd0;
    acked_delivered = 9'd0;
    last_port_init = -1;
    nak_replay_deadline = -1;
    lost_down = 0;
    skip_allowed = 0;
    for (int lseq = 0; lseq < 512; lseq++)
      delivered_since_nak[lseq] = 1'b0;
  endtask

  // A reset of the adapter, or the port going down, retrains the link, which loses the flits in
  // flight both ways. After an adapter reset go-back-N repairs the loss.
  task automatic retrain();
    discarded_down += down_due.size();
    discarded_up += up_due.size();
    for (int k = 0; k < down_message.size(); k++)
      if (down_message[k][60:59] == 2'd2)
        discarded_inits++;
    for (int k = 0; k < up_message.size(); k++)
      if (up_message[k][43:42] == 2'd2)
        discarded_inits++;
    // the port may also drop the flits in its own output stages
    lost_down++;
    lost_up++;
    skip_allowed = PIPELINE_LOSS;
    down_message.delete();
    down_crc.delete();
    down_bad.delete();
    down_due.delete();
    up_message.delete();
    up_due.delete();
    forget_port();
  endtask

  // the adapter's counts toward the port restart while the port is down or the adapter in reset
  task automatic forget_port();
    up_age = 0;
    port_credits = 0;
    initial_credits_due = LINK_RX_CREDITS;
    unreturned.delete();
    granting = 1'b0;
    port_seen_cycle = -1;
    grants_owed = ADAPTER_TX_DEPTH;
    granted = 0;
    grant_cycles.delete();
  endtask

  // an INIT without acknowledgment on an initialized link, so the port has been reset
  task automatic restart(input logic [8:0] init_lseq);
    restarts++;
    initialized = 1'b0;
    got_port_init = 1'b1;
    init_ack_sent = 1'b0;
    inits_sent = 0;
    // the switch takes the head to announce one edge after a restart, so the answer waits two
    init_wait = 1 + (answer_delay >= 2 ? answer_delay : index >= 2 ? 12 * index : 2);
    lost_up = 0;
    expected = init_lseq;
    episode = 1'b0;
    ack_due = 1'b0;
    nak_due = 1'b0;
    next_lseq = 9'd0;
    ack_pointer = 9'd0;
    replaying = 1'b0;
    timer = 0;
    queue.delete();
    port_resets_at_init = port_resets;
    for (int slot = 0; slot < HISTORY; slot++)
      for (int dest = 0; dest < 64; dest++)
        history[slot][dest] = totals[16*dest +: 16];
    for (int dest = 0; dest < 64; dest++)
      sent_known[dest] = 1'b0;
  endtask

  task automatic come_up();
    initialized = 1'b1;
    up_count++;
  endtask

  // A flit at the port's transmit pins, taken into the adapter's buffer, which has room for
  // the credits granted since the port was last seen up, or lost while the adapter is in reset.
  // The port's first edges in reset may still send a flit, which is not held to the state of
  // the port's new start.
  task automatic capture(input bit lost);
    logic [31:0] crc;
    crc = tx_flit_crc(lnk_tx_data, lnk_tx_kind, lnk_tx_lseq, lnk_tx_tag, lnk_tx_ack);
    if (crc != lnk_tx_crc)
      fail($sformatf("flit from the port has crc %h, expected %h", lnk_tx_crc, crc));
    if (lnk_tx_kind == 2'd3)
      fail("flit from the port has kind 3");
    if (lost) begin
      discarded_up++;
      lost_up++;
    end else begin
      take_flit();
    end
    if (port_reset)
      return;
    check_flit();
  endtask

  task automatic take_flit();
    if (granted == 0)
      fail("flit from the port without a link credit, which overruns the adapter's buffer");
    if (cycle - grant_cycles[0] < CREDIT_TO_FLIT)
      fail($sformatf("flit from the port %0d cycles after the oldest credit it holds was granted", cycle - grant_cycles[0]));
    // the first INIT after a reset waits for the first credit
    if (first_since_reset && !port_reset && cycle - grant_cycles[0] != CREDIT_TO_FLIT)
      fail($sformatf("first flit from the port after its reset %0d cycles after its first credit", cycle - grant_cycles[0]));
    if (first_since_adapter && cycle - grant_cycles[0] != CREDIT_TO_FLIT)
      fail($sformatf("first flit from the port after an adapter reset %0d cycles after its first credit",
                     cycle - grant_cycles[0]));
    first_since_adapter = 1'b0;
    if (!port_reset)
      first_since_reset = 1'b0;
    void'(grant_cycles.pop_front());
    granted--;
    grants_owed++;
    up_message.push_back({lnk_tx_data, lnk_tx_kind, lnk_tx_lseq, lnk_tx_tag, lnk_tx_ack});
    up_due.push_back(cycle + link_delay);
  endtask

  // the flit against the port's state as seen at its pins
  task automatic check_flit();
    if (lnk_tx_kind == 2'd2) begin
      if (lnk_tx_lseq != 9'd0 || lnk_tx_tag != {port_next_seq, 6'd0} || lnk_tx_data != '0 || lnk_tx_ack[9:0] != 10'd0)
        fail($sformatf("INIT from the port carries lseq %0d tag %h ack %h data %h, expected lseq 0 tag %h",
                       lnk_tx_lseq, lnk_tx_tag, lnk_tx_ack, lnk_tx_data, {port_next_seq, 6'd0}));
      if (lnk_tx_ack[10] && !peer_init_delivered)
        fail("INIT from the port acknowledges an INIT that has not reached it since its reset");
      if (last_port_init >= 0) begin
        if (cycle - last_port_init < PORT_INIT_INTERVAL)
          fail($sformatf("INIT from the port %0d cycles after the one before", cycle - last_port_init));
        if (cycle - last_port_init > PORT_INIT_INTERVAL && least_granted >= 2)
          fail($sformatf("INIT from the port %0d cycles after the one before, with link credits held",
                         cycle - last_port_init));
      end
      last_port_init = cycle;
      least_granted = granted;
    end else begin
      if (!up_possible)
        fail("data or control flit from the port before its link could be initialized");
    end

    if (lnk_tx_kind == 2'd0) begin
      data_received++;
      seen_valid <= 1'b1;
      seen_seq <= lnk_tx_tag[21:6];
      seen_dest <= lnk_tx_tag[5:0];

      // A new flit may leave at most 256 unacknowledged, counting the newest ack the port can hold.
      // After an adapter reset the flits that the port had in its output stages may never appear
      // but in a replay.
      if (9'(lnk_tx_lseq - port_next) < 9'd256) begin
        if (lnk_tx_lseq != port_next && 9'(lnk_tx_lseq - port_next) > 9'(skip_allowed))
          fail($sformatf("data flit from the port with lseq %0d, its next new one is %0d", lnk_tx_lseq, port_next));
        for (logic [8:0] skipped = port_next; skipped != lnk_tx_lseq; skipped++)
          copy_known[skipped] = 1'b0;
        skip_allowed = 0;
        copy_known[lnk_tx_lseq] = 1'b1;
        if (9'(lnk_tx_lseq + 9'd1 - acked_delivered) > 9'd256)
          fail($sformatf("data flit lseq %0d leaves more than 256 unacknowledged, ack %0d reached the port",
                         lnk_tx_lseq, acked_delivered));
        port_next = lnk_tx_lseq + 9'd1;
        port_copy[lnk_tx_lseq] = {lnk_tx_tag, lnk_tx_data};
        new_data++;
        if (replay_first_new < 0)
          replay_first_new = cycle;
      end else begin
        if (!copy_known[lnk_tx_lseq]) begin
          port_copy[lnk_tx_lseq] = {lnk_tx_tag, lnk_tx_data};
          copy_known[lnk_tx_lseq] = 1'b1;
        end
        if ({lnk_tx_tag, lnk_tx_data} != port_copy[lnk_tx_lseq])
          fail($sformatf("replayed flit lseq %0d carries tag %h data %h, first sent with %h", lnk_tx_lseq, lnk_tx_tag,
                         lnk_tx_data, port_copy[lnk_tx_lseq]));
        replayed_data++;
        if (replay_first_old < 0)
          replay_first_old = cycle;
      end
      if (lnk_tx_lseq == nak_replay_lseq)
        nak_replay_deadline = -1;
    end
  endtask

  // a flit from the port, after the link
  task automatic receive(input logic [171:0] message);
    logic [127:0] data;
    logic [1:0]   kind;
    logic [8:0]   lseq;
    logic [21:0]  tag;
    logic [10:0]  ack;
    logic         good;
    logic [8:0]   distance;
    logic [8:0]   span;
    {data, kind, lseq, tag, ack} = message;

    // injected errors
    good = 1'b1;
    if (initialized && port_active && kind != 2'd2) begin
      if (ignore_acks_requested != ignore_acks_served)
        good = 1'b0;
      else if (kind == 2'd0 && corrupt_data_requested != corrupt_data_served) begin
        good = 1'b0;
        corrupt_data_served++;
      end else if (receive_error_permille != 0 && (random32() % 1000) < 32'(receive_error_permille))
        good = 1'b0;
    end
    if (!good) begin
      // the dropped flit may have carried the NAK
      nak_deadline = -1;
      received_corrupt++;
      if (!episode) begin
        episode = 1'b1;
        nak_due = 1'b1;
        if (kind == 2'd0)
          data_naks++;
      end
      return;
    end

    // initialization
    if (kind == 2'd2) begin
      inits_received++;
      if (initialized) begin
        if (ack[10])
          ack_due = 1'b1;
        else
          restart(lseq);
      end else begin
        expected = lseq;
        got_port_init = 1'b1;
        port_resets_at_init = port_resets;
        if (ack[10])
          come_up();
      end
      return;
    end
    if (!got_port_init)
      fail("data or control flit from the port before its INIT");
    if (!ack[10])
      fail("data or control flit from the port without a valid acknowledgment");
    if (kind == 2'd1 && (data != '0 || lseq != 9'd0 || tag != 22'd0))
      fail("control flit from the port with data, lseq or tag not 0");
    if (!initialized)
      come_up();
    port_active = 1'b1;

    // acknowledgment of the flits sent here
    distance = ack[8:0] - ack_pointer;
    span = next_lseq - ack_pointer;
    if (distance > span)
      fail($sformatf("ack of lseq %0d outside the window %0d to %0d", ack[8:0], ack_pointer, next_lseq));
    if (distance != 9'd0) begin
      ack_pointer = ack[8:0];
      timer = 0;
    end
    // a NAK follows a failed flit, a flit lost in the adapter, or the expected flit dropped for want of room
    if (ack[9]) begin
      if (nak_allowance == 0 && lost_down == 0 && !delivered_since_nak[ack[8:0]])
        fail($sformatf("NAK of lseq %0d without a failed, lost or delivered flit of that lseq", ack[8:0]));
      if (9'(port_expected - ack[8:0]) > 9'd256)
        fail($sformatf("NAK of lseq %0d, ahead of the %0d flits sent intact", ack[8:0], port_expected));
      if (nak_allowance == 0 && lost_down == 0)
        room_naks++;
      for (int k = 0; k < 512; k++)
        delivered_since_nak[k] = 1'b0;
      nak_deadline = -1;
      nak_allowance = 0;
      lost_down = 0;
      nak_replays++;
      timer = 0;
      replaying = (ack[8:0] != next_lseq);
      replay_pointer = ack[8:0];
    end

    // data
    if (kind == 2'd0) begin
      if (lseq == expected) begin
        expected = expected + 9'd1;
        episode = 1'b0;
        ack_due = 1'b1;
        data_taken++;
        taken_valid <= 1'b1;
        taken_old <= port_resets != port_resets_at_init;
        taken_seq <= tag[21:6];
        taken_dest <= tag[5:0];
        taken_data <= data;
      end else if (9'(expected - lseq) <= 9'd256) begin
        duplicates++;
        ack_due = 1'b1;
        if (lose_acks_requested != lose_acks_served)
          lose_acks_served = lose_acks_requested;
      end else if (!episode) begin
        if (lost_up == 0)
          fail($sformatf("data flit lseq %0d skips ahead of expected %0d", lseq, expected));
        lost_up = 0;
        episode = 1'b1;
        nak_due = 1'b1;
      end
    end
  endtask

  // a flit to the port, into the link
  task automatic transmit();
    logic [127:0] data;
    logic [1:0]   kind;
    logic [8:0]   lseq;
    logic [15:0]  tag;
    logic [10:0]  ack;
    logic [22:0]  update;
    logic [188:0] message;
    logic [31:0]  crc;
    logic [8:0]   acknowledged;
    bit           send;
    bit           corrupt;
    bit           kind3;
    bit           stale;
    int           dest;
    int           dirty;
    int           bit_number;
    send = 1'b0;
    data = '0;
    kind = 2'd1;
    lseq = 9'd0;
    tag = 16'd0;
    ack = 11'd0;
    update = 23'd0;
    // nothing enters the link while it retrains
    if (adapter_reset || !port_up_seen || down_due.size() >= link_delay + ADAPTER_DEPTH)
      return;
    dirty = initialized ? dirty_dest() : -1;
    stale = initialized && stale_total_requested != stale_total_served && port_resets != port_resets_at_init;

    if (!initialized) begin
      if (init_wait == 0 || (got_port_init && !init_ack_sent && inits_sent != 0)) begin
        send = 1'b1;
        kind = 2'd2;
        lseq = next_lseq;
        tag = init_head;
        ack = {got_port_init, 1'b0, 9'd0};
        init_wait = INIT_INTERVAL;
        init_ack_sent = got_port_init;
        inits_sent++;
      end
    end else begin
      if (replaying) begin
        send = 1'b1;
        kind = 2'd0;
        lseq = replay_pointer;
        tag = window_seq[replay_pointer[7:0]];
        data = window_data[replay_pointer[7:0]];
        replay_pointer = replay_pointer + 9'd1;
        replaying = (replay_pointer != next_lseq);
      end else if (queue.size() != 0 && unacked() < 256 && cycle >= data_paused_until) begin
        send = 1'b1;
        kind = 2'd0;
        lseq = next_lseq;
        {tag, data} = queue.pop_front();
        window_seq[next_lseq[7:0]] = tag;
        window_data[next_lseq[7:0]] = data;
        if (unacked() == 0)
          timer = 0;
        next_lseq = next_lseq + 9'd1;
      end else if (stale || ack_due || nak_due || dirty >= 0 || refresh_wait == 0) begin
        send = 1'b1;
        kind = 2'd1;
      end
      if (send) begin
        acknowledged = acks_held && 9'(expected - ack_hold_lseq) <= 9'd256 ? ack_hold_lseq : expected;
        ack = {1'b1, nak_due, acknowledged};
        if (nak_due)
          naks_sent++;
        nak_due = 1'b0;
        ack_due = 1'b0;
        // every destination that may be sent is repeated at least every 128 cycles
        dest = refresh_wait == 0 ? -1 : dirty;
        if (stale) begin
          dest = stale_total_dest;
          stale_total_served = stale_total_requested;
        end else if (dest >= 0) begin
          dirty_pointer = (dest + 1) % 64;
        end else begin
          for (int k = 0; k < 64 && dest < 0; k++)
            if (sendable((refresh_pointer + k) % 64))
              dest = (refresh_pointer + k) % 64;
          refresh_pointer = dest < 0 ? refresh_pointer : (dest + 1) % 64;
          refresh_wait = REFRESH_INTERVAL;
        end
        if (dest >= 0) begin
          update = {1'b1, 6'(dest), delayed_total(dest)};
          sent_total[dest] = delayed_total(dest);
          sent_known[dest] = 1'b1;
        end
      end
    end
    if (!send)
      return;

    // injected errors
    corrupt = 1'b0;
    kind3 = 1'b0;
    if (kind != 2'd2 && port_active) begin
      if (lose_acks_requested != lose_acks_served)
        corrupt = 1'b1;
      else if (corrupt_updates_requested != corrupt_updates_served && update[22] &&
               update[21:16] == 6'(corrupt_update_dest)) begin
        corrupt = 1'b1;
        corrupt_updates_served++;
        last_lost_update_cycle = cycle;
      end else if (send_error_permille != 0 && (random32() % 1000) < 32'(send_error_permille))
        corrupt = 1'b1;
      else if (kind3_permille != 0 && (random32() % 1000) < 32'(kind3_permille))
        kind3 = 1'b1;
    end
    if (kind3)
      kind = 2'd3;
    message = {data, kind, lseq, tag, ack, update};
    crc = crc32(message, 189);
    if (corrupt) begin
      bit_number = int'(random32() % 189);
      message[bit_number] = !message[bit_number];
    end
    down_message.push_back(message);
    down_crc.push_back(crc);
    down_bad.push_back(corrupt || kind3);
    down_due.push_back(cycle + link_delay);
  endtask

  // flits that reach the adapter while the port is down are dropped
  task automatic discard_toward_port();
    while (down_due.size() != 0 && down_due[0] <= cycle) begin
      if (down_message[0][60:59] == 2'd2)
        discarded_inits++;
      void'(down_due.pop_front());
      void'(down_message.pop_front());
      void'(down_crc.pop_front());
      void'(down_bad.pop_front());
      discarded_down++;
    end
  endtask

  // A link credit from the port, its initial grant first and then one for each flit driven to it.
  // Once the grant has started the port never holds back a credit that it owes, because its
  // receiver takes every flit.
  task automatic take_credits();
    int first_due;
    if (port_seen_cycle < 0)
      port_seen_cycle = cycle;
    if (lnk_rx_credit && !granting) begin
      // the first credit comes in the first cycle that the port and the adapter are both up
      first_due = port_seen_cycle > level_up_cycle + 2 ? port_seen_cycle : level_up_cycle + 2;
      if (cycle != first_due)
        fail($sformatf("first link credit from the port %0d cycles after the port and the adapter were up, %0d expected",
                       cycle - port_seen_cycle, first_due - port_seen_cycle));
    end
    if (lnk_rx_credit) begin
      granting = 1'b1;
      if (initial_credits_due > 0) begin
        initial_credits_due--;
      end else if (unreturned.size() != 0) begin
        if (cycle - unreturned[0] > longest_return)
          longest_return = cycle - unreturned[0];
        void'(unreturned.pop_front());
      end else begin
        fail($sformatf("link credit from the port beyond its %0d, with %0d held here", LINK_RX_CREDITS, port_credits));
      end
      port_credits++;
    end else if (granting && !port_reset &&
                 (initial_credits_due > 0 || (unreturned.size() != 0 && cycle - unreturned[0] >= RETURN_CYCLES))) begin
      fail($sformatf("the port returns no link credit while it owes %0d, the oldest for a flit driven %0d cycles ago",
                     initial_credits_due + unreturned.size(), unreturned.size() != 0 ? cycle - unreturned[0] : 0));
    end
  endtask

  // the adapter drives the oldest flit of the link on a credit from the port
  task automatic deliver();
    logic [188:0] message;
    logic [31:0]  crc;
    bit           bad;
    logic [127:0] data;
    logic [1:0]   kind;
    logic [8:0]   lseq;
    logic [15:0]  tag;
    logic [10:0]  ack;
    logic [22:0]  update;
    if (adapter_reset || !port_up_seen || down_due.size() == 0 || down_due[0] > cycle || port_credits == 0) begin
      // fields are free while valid is low
      noise_state = xorshift32(noise_state);
      lnk_rx_data <= {noise_state, ~noise_state, noise_state ^ 32'h3c3c_3c3c, ~noise_state ^ 32'h3c3c_3c3c};
      lnk_rx_kind <= noise_state[9:8];
      lnk_rx_lseq <= noise_state[24:16];
      lnk_rx_tag <= noise_state[31:16];
      lnk_rx_ack <= noise_state[20:10];
      lnk_rx_update <= {noise_state[7:0], noise_state[14:0]};
      lnk_rx_crc <= ~noise_state;
      return;
    end
    void'(down_due.pop_front());
    message = down_message.pop_front();
    crc = down_crc.pop_front();
    bad = down_bad.pop_front();
    {data, kind, lseq, tag, ack, update} = message;

    // the port's receiver as seen from here, with a NAK due after each first drop
    if (kind == 2'd2 && !bad) begin
      peer_init_delivered = 1'b1;
      if (ack[10])
        up_possible = 1'b1;
      port_expected = lseq;
      port_episode = 1'b0;
    end else if (kind != 2'd2) begin
      if (!bad && peer_init_delivered) begin
        up_possible = 1'b1;
        if (ack[8:0] != acked_delivered)
          ack_progress_cycle = cycle;
        acked_delivered = ack[8:0];

        // a NAK behind the port's newest flit must bring a replay from its lseq
        if (ack[9] && port_active && ack[8:0] != port_next && nak_replays_due && credit_percent == 100) begin
          nak_replay_lseq = ack[8:0];
          nak_replay_deadline = cycle + NAK_TO_REPLAY + 2 * link_delay;
        end
      end
      if (!bad && kind == 2'd0)
        delivered_since_nak[lseq] = 1'b1;
      if (bad || (kind == 2'd0 && lseq != port_expected && 9'(lseq - port_expected) < 9'd256)) begin
        if (!port_episode && port_active)
          nak_deadline = credit_percent == 100 ? cycle + 64 + 2 * link_delay : -1;
        port_episode = 1'b1;
      end else if (kind == 2'd0 && lseq == port_expected) begin
        port_expected = port_expected + 9'd1;
        port_episode = 1'b0;
        nak_deadline = -1;
      end
    end
    if (bad) begin
      sent_corrupt++;
      nak_allowance++;
    end else if (update[22]) begin
      update_valid <= 1'b1;
      update_dest <= update[21:16];
      update_total <= update[15:0];
    end
    {lnk_rx_data, lnk_rx_kind, lnk_rx_lseq, lnk_rx_tag, lnk_rx_ack, lnk_rx_update} <= message;
    lnk_rx_crc <= crc;
    lnk_rx_valid <= 1'b1;
    port_credits--;
    unreturned.push_back(cycle);
    sent_flits++;
    if (kind == 2'd0)
      sent_data++;
  endtask

  always @(posedge clk) begin
    // the peers of links 2 and 3 answer the port's first INIT late, after its repeats
    if (init_wait < 0)
      init_wait = index >= 2 ? 12 * index : 0;
    taken_valid <= 1'b0;
    seen_valid <= 1'b0;
    update_valid <= 1'b0;
    lnk_rx_valid <= 1'b0;
    lnk_tx_credit <= 1'b0;
    for (int dest = 0; dest < 64; dest++)
      history[cycle & (HISTORY - 1)][dest] = totals[16*dest +: 16];
    if (port_reset && !port_reset_before)
      port_resets++;
    port_reset_before = port_reset;
    if (port_reset)
      port_view_reset();

    // Until the first reset reaches the port's output stages at its third edge, they hold the
    // simulator's start values, so the pins are judged from the fourth edge of that reset on.
    port_reset_edges = port_reset ? port_reset_edges + 1 : 0;
    if (port_reset_edges >= 4)
      port_settled = 1'b1;

    // adapter, toward and from the port
    if (lnk_adapter_up && !level_before)
      level_up_cycle = cycle;
    level_before = lnk_adapter_up;
    if (adapter_reset) begin
      if (!adapter_down)
        adapter_resets++;
      adapter_down = 1'b1;
      // a flit that the port had started before it saw the adapter go down is lost here
      if (lnk_tx_valid && port_settled)
        capture(1'b1);
      retrain();
      first_since_adapter = prompt_after_reset;
    end else begin
      adapter_down = 1'b0;
      if (!port_up_seen && port_seen_before && !keeps_counts)
        retrain();
      else if (!port_up_seen && !keeps_counts)
        forget_port();
      if (!port_up_seen)
        discard_toward_port();
    end
    port_seen_before = port_up_seen;
    if (!adapter_reset && port_settled) begin
      if (lnk_tx_valid)
        capture(1'b0);
      if (port_up_seen)
        take_credits();
      else if (lnk_rx_credit)
        fail("link credit from the port while its up level is low");
      if (granted < least_granted)
        least_granted = granted;
    end
    while (up_due.size() != 0 && up_due[0] <= cycle) begin
      void'(up_due.pop_front());
      receive(up_message.pop_front());
    end
    // data pushed while the link restarts belongs to the epoch before
    if (push_valid && initialized)
      queue.push_back({push_seq, push_data});
    if (init_wait > 0)
      init_wait--;
    if (refresh_wait > 0)
      refresh_wait--;
    transmit();
    deliver();

    if (nak_replay_deadline >= 0 && cycle > nak_replay_deadline)
      fail($sformatf("no replay of lseq %0d within %0d cycles of the NAK that asked for it", nak_replay_lseq,
                     NAK_TO_REPLAY + 2 * link_delay));
    if (nak_deadline >= 0 && cycle > nak_deadline)
      fail($sformatf("no NAK from the port within %0d cycles of a failed flit, lseq %0d expected",
                     64 + 2 * link_delay, port_expected));

    // replay timer
    if (initialized && unacked() != 0) begin
      timer++;
      if (timer >= replay_timeout) begin
        timer = 0;
        replaying = 1'b1;
        replay_pointer = ack_pointer;
        timer_replays++;
        if (ignore_acks_requested != ignore_acks_served)
          ignore_acks_served = ignore_acks_requested;
      end
    end else begin
      timer = 0;
    end

    // the adapter grants its buffer once it has seen the port up
    if (!adapter_reset && port_up_seen && up_age >= grant_delay && grants_owed > 0 &&
        (credit_percent == 100 || (random32() % 100) < 32'(credit_percent))) begin
      lnk_tx_credit <= 1'b1;
      grants_owed--;
      granted++;
      grant_cycles.push_back(cycle);
    end
    if (port_up_seen && up_age < grant_delay)
      up_age++;
    port_up_seen = !adapter_reset && port_settled && lnk_port_up;
    lnk_adapter_up <= !adapter_reset || keeps_level;

    queue_space <= QUEUE_DEPTH - queue.size();
    link_up <= initialized;
    port_up_possible <= up_possible;
    counts[SENT_CORRUPT] <= sent_corrupt;
    counts[RECEIVED_CORRUPT] <= received_corrupt;
    counts[TIMER_REPLAYS] <= timer_replays;
    counts[NAK_REPLAYS] <= nak_replays;
    counts[NAKS_SENT] <= naks_sent;
    counts[DUPLICATES] <= duplicates;
    counts[DATA_TAKEN] <= data_taken;
    counts[DATA_RECEIVED] <= data_received;
    counts[SENT_DATA] <= sent_data;
    counts[LOST_UPDATE_CYCLE] <= last_lost_update_cycle;
    counts[LOSE_ACKS_OPEN] <= lose_acks_requested - lose_acks_served;
    counts[IGNORE_ACKS_OPEN] <= ignore_acks_requested - ignore_acks_served;
    counts[CORRUPT_DATA_OPEN] <= corrupt_data_requested - corrupt_data_served;
    counts[CORRUPT_UPDATES_OPEN] <= corrupt_updates_requested - corrupt_updates_served;
    counts[DATA_NAKS] <= data_naks;
    counts[RESTARTS] <= restarts;
    counts[UP_COUNT] <= up_count;
    counts[NEW_DATA] <= new_data;
    counts[REPLAYED_DATA] <= replayed_data;
    counts[REPLAY_FIRST_NEW] <= replay_first_new;
    counts[REPLAY_FIRST_OLD] <= replay_first_old;
    counts[ACK_PROGRESS] <= ack_progress_cycle;
    counts[DISCARDED_DOWN] <= discarded_down;
    counts[DISCARDED_UP] <= discarded_up;
    counts[DISCARDED_INITS] <= discarded_inits;
    counts[RX_CREDITS_HELD] <= initial_credits_due == 0 ? port_credits + unreturned.size() : -1;
    counts[ADAPTER_RESETS] <= adapter_resets;
    counts[ROOM_NAKS] <= room_naks;
    counts[LONGEST_RETURN] <= longest_return;
    counts[TX_CREDITS_HELD] <= granted;
  end

endmodule
