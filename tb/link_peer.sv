module link_peer (
  input  logic         clk,
  input  int           cycle,
  input  int           index,
  input  logic         port_reset,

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
  output logic [14:0]  lnk_rx_update,
  output logic [31:0]  lnk_rx_crc,
  input  logic         lnk_rx_credit,

  input  logic         push_valid,
  input  logic [15:0]  push_seq,
  input  logic [127:0] push_data,
  output int           queue_space,
  input  logic [15:0]  init_head,
  input  logic [511:0] totals,
  input  logic [15:0]  port_next_seq,

  output logic         taken_valid,
  output logic [15:0]  taken_seq,
  output logic [5:0]   taken_dest,
  output logic [127:0] taken_data,
  output logic         seen_valid,
  output logic [15:0]  seen_seq,
  output logic [5:0]   seen_dest,
  output logic         update_valid,
  output logic [5:0]   update_dest,
  output logic [7:0]   update_total,
  output logic         link_up,
  output int           counts [COUNTERS]
);
  import tl_bench_pkg::*;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CREDITS = 16;
  localparam int GRANT_DELAY = 4;
  localparam int QUEUE_DEPTH = 256;
  localparam int HISTORY = 64;
  localparam int INIT_INTERVAL = 8;
  localparam int REFRESH_INTERVAL = 2;
  localparam int MOST_PORT_CREDITS = 15;

  // settings
  int          update_delay = 0;
  int          send_error_permille = 0;
  int          receive_error_permille = 0;
  int          kind3_permille = 0;
  int          replay_timeout = 200;
  int          credit_percent = 100;
  int          data_paused_until = 0;
  int          corrupt_update_dest = 0;

  // one-shot requests, served by the link process
  int          lose_acks_requested = 0;
  int          lose_acks_served = 0;
  int          ignore_acks_requested = 0;
  int          ignore_acks_served = 0;
  int          corrupt_data_requested = 0;
  int          corrupt_data_served = 0;
  int          corrupt_updates_requested = 0;
  int          corrupt_updates_served = 0;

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
  int          inits_received = 0;
  int          last_lost_update_cycle = -1;

  // link state
  bit          initialized = 1'b0;
  bit          got_port_init = 1'b0;
  bit          init_ack_sent = 1'b0;
  int          inits_sent = 0;
  int          init_wait = 0;
  int          reset_age = 0;
  int          port_credits = 0;
  int          grants_owed = 0;
  int          granted = 0;
  int          data_received = 0;

  // receive side of the peer (port transmit)
  logic [8:0]  expected = 9'd0;
  bit          episode = 1'b0;
  bit          ack_due = 1'b0;
  bit          nak_due = 1'b0;
  int          nak_allowance = 0;

  // the port's receiver as seen from here: a NAK is due after each first drop
  logic [8:0]  port_expected = 9'd0;
  bit          port_episode = 1'b0;
  int          nak_deadline = -1;
  bit          port_active = 1'b0;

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
  logic [7:0]  history [HISTORY][64];
  logic [7:0]  sent_total [64];
  bit          sent_known [64];
  int          dirty_pointer = 0;
  int          refresh_pointer = 0;
  int          refresh_wait = 0;
  logic [31:0] random_state;

  initial begin
    lnk_tx_credit = 1'b0;
    lnk_rx_valid = 1'b0;
    lnk_rx_data = '0;
    lnk_rx_kind = 2'd0;
    lnk_rx_lseq = 9'd0;
    lnk_rx_tag = 16'd0;
    lnk_rx_ack = 11'd0;
    lnk_rx_update = 15'd0;
    lnk_rx_crc = 32'd0;
    taken_valid = 1'b0;
    seen_valid = 1'b0;
    update_valid = 1'b0;
    taken_seq = 16'd0;
    taken_dest = 6'd0;
    taken_data = '0;
    seen_seq = 16'd0;
    seen_dest = 6'd0;
    update_dest = 6'd0;
    update_total = 8'd0;
    link_up = 1'b0;
    queue_space = QUEUE_DEPTH;
    for (int number = 0; number < COUNTERS; number++)
      counts[number] = 0;
    random_state = 32'h9e37_79b9;
  end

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

  function automatic logic [7:0] delayed_total(input int dest);
    return history[(cycle - update_delay) & (HISTORY - 1)][dest];
  endfunction

  function automatic int dirty_dest();
    int dest;
    int found;
    found = -1;
    for (int k = 0; k < 64; k++) begin
      dest = (dirty_pointer + k) % 64;
      if (found < 0 && (!sent_known[dest] || sent_total[dest] != delayed_total(dest)))
        found = dest;
    end
    return found;
  endfunction

  task automatic restart();
    initialized = 1'b0;
    got_port_init = 1'b0;
    init_ack_sent = 1'b0;
    inits_sent = 0;
    // the peers of links 2 and 3 answer the port's INIT late, after their own credits
    init_wait = index >= 2 ? 12 * index : 0;
    reset_age = 0;
    port_credits = 0;
    grants_owed = 0;
    granted = 0;
    episode = 1'b0;
    ack_due = 1'b0;
    nak_due = 1'b0;
    nak_allowance = 0;
    port_expected = next_lseq;
    port_episode = 1'b0;
    nak_deadline = -1;
    port_active = 1'b0;
    ack_pointer = next_lseq;
    replaying = 1'b0;
    timer = 0;
    queue.delete();
    for (int slot = 0; slot < HISTORY; slot++)
      for (int dest = 0; dest < 64; dest++)
        history[slot][dest] = totals[8*dest +: 8];
    for (int dest = 0; dest < 64; dest++)
      sent_known[dest] = 1'b0;
  endtask

  // a flit from the port
  task automatic receive();
    logic [31:0] crc;
    logic        good;
    logic [8:0]  distance;
    logic [8:0]  span;
    crc = tx_flit_crc(lnk_tx_data, lnk_tx_kind, lnk_tx_lseq, lnk_tx_tag, lnk_tx_ack);
    if (granted == 0)
      fail("flit from the port without a link credit");
    granted--;
    grants_owed++;
    if (crc != lnk_tx_crc)
      fail($sformatf("flit from the port has crc %h, expected %h", lnk_tx_crc, crc));
    if (lnk_tx_kind == 2'd3)
      fail("flit from the port has kind 3");
    if (lnk_tx_kind == 2'd0) begin
      data_received++;
      seen_valid <= 1'b1;
      seen_seq <= lnk_tx_tag[21:6];
      seen_dest <= lnk_tx_tag[5:0];
    end

    // injected errors
    good = 1'b1;
    if (initialized && port_active && lnk_tx_kind != 2'd2) begin
      if (ignore_acks_requested != ignore_acks_served)
        good = 1'b0;
      else if (lnk_tx_kind == 2'd0 && corrupt_data_requested != corrupt_data_served) begin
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
        if (lnk_tx_kind == 2'd0)
          data_naks++;
      end
      return;
    end

    // initialization
    if (lnk_tx_kind == 2'd2) begin
      inits_received++;
      if (lnk_tx_lseq != 9'd0 || lnk_tx_tag != {port_next_seq, 6'd0} || lnk_tx_data != '0)
        fail($sformatf("INIT from the port carries lseq %0d tag %h data %h, expected lseq 0 tag %h",
                       lnk_tx_lseq, lnk_tx_tag, lnk_tx_data, {port_next_seq, 6'd0}));
      if (lnk_tx_ack[10] && inits_sent == 0)
        fail("INIT from the port acknowledges an INIT that was never sent");
      if (initialized) begin
        ack_due = 1'b1;
      end else begin
        expected = lnk_tx_lseq;
        got_port_init = 1'b1;
        if (lnk_tx_ack[10])
          initialized = 1'b1;
      end
      return;
    end
    if (!got_port_init)
      fail("data or control flit from the port before its INIT");
    if (!lnk_tx_ack[10])
      fail("data or control flit from the port without a valid acknowledgment");
    if (lnk_tx_kind == 2'd1 && (lnk_tx_data != '0 || lnk_tx_lseq != 9'd0 || lnk_tx_tag != 22'd0))
      fail("control flit from the port with data, lseq or tag not 0");
    initialized = 1'b1;
    port_active = 1'b1;

    // acknowledgment of the flits sent here
    if (lnk_tx_ack[10]) begin
      distance = lnk_tx_ack[8:0] - ack_pointer;
      span = next_lseq - ack_pointer;
      if (distance > span)
        fail($sformatf("ack of lseq %0d outside the window %0d to %0d", lnk_tx_ack[8:0], ack_pointer, next_lseq));
      if (distance != 9'd0) begin
        ack_pointer = lnk_tx_ack[8:0];
        timer = 0;
      end
      if (lnk_tx_ack[9]) begin
        if (nak_allowance == 0)
          fail($sformatf("NAK of lseq %0d without a failed flit sent", lnk_tx_ack[8:0]));
        if (9'(port_expected - lnk_tx_ack[8:0]) > 9'd256)
          fail($sformatf("NAK of lseq %0d, ahead of the %0d flits sent intact", lnk_tx_ack[8:0], port_expected));
        nak_deadline = -1;
        nak_allowance = 0;
        nak_replays++;
        timer = 0;
        replaying = (lnk_tx_ack[8:0] != next_lseq);
        replay_pointer = lnk_tx_ack[8:0];
      end
    end

    // data
    if (lnk_tx_kind == 2'd0) begin
      if (lnk_tx_lseq == expected) begin
        expected = expected + 9'd1;
        episode = 1'b0;
        ack_due = 1'b1;
        data_taken++;
        taken_valid <= 1'b1;
        taken_seq <= lnk_tx_tag[21:6];
        taken_dest <= lnk_tx_tag[5:0];
        taken_data <= lnk_tx_data;
      end else if (9'(expected - lnk_tx_lseq) <= 9'd256) begin
        duplicates++;
        ack_due = 1'b1;
        if (lose_acks_requested != lose_acks_served)
          lose_acks_served = lose_acks_requested;
      end else begin
        if (!episode)
          fail($sformatf("data flit lseq %0d skips ahead of expected %0d", lnk_tx_lseq, expected));
      end
    end
  endtask

  // a flit to the port
  task automatic transmit();
    logic [127:0] data;
    logic [1:0]   kind;
    logic [8:0]   lseq;
    logic [15:0]  tag;
    logic [10:0]  ack;
    logic [14:0]  update;
    logic [180:0] message;
    logic [31:0]  crc;
    bit           send;
    bit           corrupt;
    bit           kind3;
    int           dest;
    int           dirty;
    int           bit_number;
    send = 1'b0;
    data = '0;
    kind = 2'd1;
    lseq = 9'd0;
    tag = 16'd0;
    ack = 11'd0;
    update = 15'd0;
    if (port_credits == 0)
      return;
    dirty = initialized ? dirty_dest() : -1;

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
      end else if (ack_due || nak_due || dirty >= 0 || refresh_wait == 0) begin
        send = 1'b1;
        kind = 2'd1;
      end
      if (send) begin
        ack = {1'b1, nak_due, expected};
        if (nak_due)
          naks_sent++;
        nak_due = 1'b0;
        ack_due = 1'b0;
        // every destination is repeated at least every 128 cycles
        dest = refresh_wait == 0 ? -1 : dirty;
        if (dest >= 0) begin
          dirty_pointer = (dest + 1) % 64;
        end else begin
          dest = refresh_pointer;
          refresh_pointer = (refresh_pointer + 1) % 64;
          refresh_wait = REFRESH_INTERVAL;
        end
        update = {1'b1, 6'(dest), delayed_total(dest)};
        sent_total[dest] = delayed_total(dest);
        sent_known[dest] = 1'b1;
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
      else if (corrupt_updates_requested != corrupt_updates_served && update[14] &&
               update[13:8] == 6'(corrupt_update_dest)) begin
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
    crc = crc32(message, 181);
    if (corrupt) begin
      bit_number = int'(random32() % 181);
      message[bit_number] = !message[bit_number];
    end
    if (kind != 2'd2) begin
      if (corrupt || kind3 || (kind == 2'd0 && lseq != port_expected && 9'(lseq - port_expected) < 9'd256)) begin
        if (!port_episode)
          nak_deadline = credit_percent == 100 ? cycle + 64 : -1;
        port_episode = 1'b1;
      end else if (kind == 2'd0 && lseq == port_expected) begin
        port_expected = port_expected + 9'd1;
        port_episode = 1'b0;
        nak_deadline = -1;
      end
    end
    if (corrupt || kind3) begin
      sent_corrupt++;
      nak_allowance++;
    end else if (update[14]) begin
      update_valid <= 1'b1;
      update_dest <= update[13:8];
      update_total <= update[7:0];
    end
    {lnk_rx_data, lnk_rx_kind, lnk_rx_lseq, lnk_rx_tag, lnk_rx_ack, lnk_rx_update} <= message;
    lnk_rx_crc <= crc;
    lnk_rx_valid <= 1'b1;
    port_credits--;
    sent_flits++;
    if (kind == 2'd0)
      sent_data++;
  endtask

  always @(posedge clk) begin
    taken_valid <= 1'b0;
    seen_valid <= 1'b0;
    update_valid <= 1'b0;
    lnk_rx_valid <= 1'b0;
    lnk_tx_credit <= 1'b0;
    for (int dest = 0; dest < 64; dest++)
      history[cycle & (HISTORY - 1)][dest] = totals[8*dest +: 8];
    if (port_reset) begin
      restart();
    end else begin
      if (reset_age <= GRANT_DELAY)
        reset_age++;
      if (reset_age == GRANT_DELAY)
        grants_owed += CREDITS;
      if (lnk_tx_valid)
        receive();
      if (push_valid)
        queue.push_back({push_seq, push_data});
      if (lnk_rx_credit)
        port_credits++;
      if (port_credits > MOST_PORT_CREDITS)
        fail($sformatf("port granted %0d link credits, more than its receive pipeline holds", port_credits));
      if (init_wait > 0)
        init_wait--;
      if (refresh_wait > 0)
        refresh_wait--;
      transmit();

      if (nak_deadline >= 0 && cycle > nak_deadline)
        fail($sformatf("no NAK from the port within 64 cycles of a failed flit, lseq %0d expected", port_expected));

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

      if (grants_owed > 0 && (credit_percent == 100 || (random32() % 100) < 32'(credit_percent))) begin
        lnk_tx_credit <= 1'b1;
        grants_owed--;
        granted++;
      end
    end
    queue_space <= QUEUE_DEPTH - queue.size();
    link_up <= initialized;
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
  end

endmodule
