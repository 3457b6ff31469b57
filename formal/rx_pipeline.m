-- the receive path, one rule firing per clock edge, at a reduced size: two
-- links, two banks by sequence residue, a reorder window of four entries in
-- two rows, a one-entry rx_fifo and two rx_buffer credits. a flit is named by
-- its sequence number, which is also the data written to and read from the
-- banks. sequence numbers run modulo 16, above the most flits that can lie
-- between the head and the newest flit sent (the window and, for each link,
-- its link credit, output register and rx_buffer); modulo 8 a new flit
-- aliases into the window. traffic never ends.
--
-- the link stands for everything up to the lseq check: the peer gives each
-- sequence number to one link, at most one a link in a cycle and against a
-- link credit, and the link hands its flits to the rx_fifo in order after
-- any delay, which covers replays and the input stages. left out: the INIT
-- exchange (the head starts valid at 0), credit totals, the rx_buffer's
-- look-ahead of its bank request (the window check here uses the present
-- head), lanes beyond the two banks, and an rx_fifo of two or more entries,
-- whose states run past five minutes.

const
  LINKS: 2;
  BANKS: 2;
  ROWS: 2;
  WINDOW: 4;
  SEQ_MOD: 16;
  FIFO_DEPTH: 1;
  BUFFER_CREDITS: 2;

  -- pipeline rules; make model also runs each with one rule reverted
  HEAD_SEES_WRITES: false;
  EGRESS_ROOM_CHECK: true;
  ADMISSION_CHECK: true;
  CREDIT_SURPLUS: 0;

type
  link_t: 0..LINKS-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  seq_t: 0..SEQ_MOD-1;
  lane_t: 0..BANKS-1;
  lanes_t: 0..BANKS;

  queue_t: record
    count: 0..FIFO_DEPTH;
    slot: array [0..FIFO_DEPTH-1] of seq_t;
  end;

  register_t: record
    valid: boolean;
    seq: seq_t;
  end;

  beat_t: record
    valid: boolean;
    lanes: lanes_t;
    lane: array [lane_t] of seq_t;
  end;

  partition_t: record
    -- peer side of the link
    link_credits: 0..FIFO_DEPTH;
    credit_return: boolean;
    flight: queue_t;

    -- rx_fifo and the west output register
    fifo: queue_t;
    output: register_t;
    top_credit_in: boolean;
    top_credits: 0..BUFFER_CREDITS+1;
  end;

  buffer_t: record
    entry: register_t;
    queue: array [0..BUFFER_CREDITS-2] of register_t;
    credit: boolean;
    owed: 0..BUFFER_CREDITS+1;
  end;

  pipe_t: record
    partition: array [link_t] of partition_t;
    buffer: array [link_t] of buffer_t;
    priority: array [bank_t] of link_t;
    arrived: array [bank_t] of array [row_t] of boolean;
    bank: array [bank_t] of array [row_t] of seq_t;
    head: seq_t;
    read: beat_t;
    skid: beat_t;
    output: beat_t;
  end;

var
  pipe: pipe_t;
  sent: seq_t;
  released: seq_t;

function bank_of(s: seq_t): bank_t;
begin
  return s % BANKS;
end;

function row_of(s: seq_t): row_t;
begin
  return (s / BANKS) % ROWS;
end;

function admitted(s: seq_t; head: seq_t): boolean;
begin
  return !ADMISSION_CHECK | (s + SEQ_MOD - head) % SEQ_MOD < WINDOW;
end;

procedure push(var q: queue_t; s: seq_t);
begin
  assert q.count < FIFO_DEPTH "queue overflow";
  q.slot[q.count] := s;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..FIFO_DEPTH-1 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    end;
  end;
  undefine q.slot[q.count - 1];
  q.count := q.count - 1;
end;

procedure clear_beat(var b: beat_t);
begin
  undefine b;
  b.valid := false;
end;

-- oldest flit of a link's rx_buffer, straight from the entry register when
-- the queue is empty
function oldest(b: buffer_t): register_t;
begin
  if b.queue[0].valid then
    return b.queue[0];
  end;
  return b.entry;
end;

-- every unit reads the state before the edge from old and writes its own
-- part of pipe. the choices are the peer's spray, the links' deliveries and
-- fab_rx_ready.
ruleset first: 0..LINKS; second: 0..LINKS; deliver0: boolean; deliver1: boolean; ready: boolean do
  rule "clock"
    -- first and second name the links given the next one or two sequence
    -- numbers, LINKS meaning none
    (second = LINKS | first != LINKS) &
    (first = LINKS | pipe.partition[first].link_credits > 0) &
    (second = LINKS | (second != first & pipe.partition[second].link_credits > 0)) &
    (!deliver0 | pipe.partition[0].flight.count > 0) &
    (!deliver1 | pipe.partition[1].flight.count > 0)
  ==>
  var
    old: pipe_t;
    pop_beat: boolean;
    room: boolean;
    count: lanes_t;
    s: seq_t;
    request: array [link_t] of boolean;
    taken: array [link_t] of boolean;
    granted: boolean;
    l: link_t;
    flit: register_t;
    deliver: boolean;
    stored: boolean;
    forward: boolean;
    credit_available: boolean;
  begin
    old := pipe;

    -- egress: output register and skid entry, then the read registers
    pop_beat := old.output.valid & ready;
    if pop_beat then
      for k: lane_t do
        if k < old.output.lanes then
          assert old.output.lane[k] = released "released out of order";
          released := (released + 1) % SEQ_MOD;
        end;
      end;
    end;

    clear_beat(pipe.output);
    clear_beat(pipe.skid);
    if old.output.valid & !pop_beat then
      pipe.output := old.output;
      pipe.skid := old.skid;
    elsif old.skid.valid then
      pipe.output := old.skid;
    end;
    if old.read.valid then
      if !pipe.output.valid then
        pipe.output := old.read;
        clear_beat(pipe.read);
      elsif !pipe.skid.valid then
        pipe.skid := old.read;
        clear_beat(pipe.read);
      end;
    end;

    -- head advance over the bitmap before this edge's writes, and the read
    room := !old.read.valid | !old.skid.valid | !EGRESS_ROOM_CHECK;
    count := 0;
    if room & !HEAD_SEES_WRITES then
      while count < BANKS & old.arrived[bank_of((old.head + count) % SEQ_MOD)][row_of((old.head + count) % SEQ_MOD)] do
        count := count + 1;
      end;
    end;

    -- crossbar: one write per bank, round robin among the links
    for i: link_t do
      flit := oldest(old.buffer[i]);
      request[i] := flit.valid & admitted(flit.seq, old.head);
      taken[i] := false;
    end;
    for b: bank_t do
      granted := false;
      for k: link_t do
        l := (old.priority[b] + k) % LINKS;
        flit := oldest(old.buffer[l]);
        if !granted & request[l] & bank_of(flit.seq) = b then
          granted := true;
          taken[l] := true;
          pipe.priority[b] := (l + 1) % LINKS;
          assert !old.arrived[b][row_of(flit.seq)] "bank entry overwritten before release";
          pipe.arrived[b][row_of(flit.seq)] := true;
          pipe.bank[b][row_of(flit.seq)] := flit.seq;
        end;
      end;
    end;

    -- a head that looks at this edge's writes: the reverted rule
    if room & HEAD_SEES_WRITES then
      while count < BANKS & pipe.arrived[bank_of((old.head + count) % SEQ_MOD)][row_of((old.head + count) % SEQ_MOD)] do
        count := count + 1;
      end;
    end;

    if count > 0 then
      assert !(old.read.valid & pipe.read.valid) "read registers overwritten";
      clear_beat(pipe.read);
      pipe.read.valid := true;
      pipe.read.lanes := count;
      for k: lane_t do
        if k < count then
          s := (old.head + k) % SEQ_MOD;
          assert old.arrived[bank_of(s)][row_of(s)] "entry read in the edge that writes it";
          pipe.read.lane[k] := old.bank[bank_of(s)][row_of(s)];
          pipe.arrived[bank_of(s)][row_of(s)] := false;
          undefine pipe.bank[bank_of(s)][row_of(s)];
        end;
      end;
      pipe.head := (old.head + count) % SEQ_MOD;
    end;

    -- rx_buffer: the oldest leaves when written, the entry register moves
    -- into the queue, and the flit crossing the boundary loads the entry
    for i: link_t do
      alias b: pipe.buffer[i] do
        if taken[i] then
          if old.buffer[i].queue[0].valid then
            for j: 0..BUFFER_CREDITS-2 do
              if j + 1 <= BUFFER_CREDITS - 2 then
                b.queue[j] := old.buffer[i].queue[j + 1];
              else
                undefine b.queue[j];
                b.queue[j].valid := false;
              end;
            end;
          else
            undefine b.entry;
            b.entry.valid := false;
          end;
        end;

        if b.entry.valid then
          for j: 0..BUFFER_CREDITS-2 do
            if b.entry.valid & !b.queue[j].valid then
              b.queue[j] := b.entry;
              undefine b.entry;
              b.entry.valid := false;
            end;
          end;
        end;

        if old.partition[i].output.valid then
          assert !b.entry.valid "flit lost at the boundary: rx_buffer full";
          b.entry := old.partition[i].output;
        end;

        -- credits: the first ones after reset, then one per flit written
        b.credit := taken[i] | old.buffer[i].owed > 0;
        if !taken[i] & old.buffer[i].owed > 0 then
          b.owed := old.buffer[i].owed - 1;
        end;
      end;
    end;

    -- partition: rx_fifo, flow-through when empty, and the output register
    for i: link_t do
      alias p: pipe.partition[i] do
        if i = 0 then
          deliver := deliver0;
        else
          deliver := deliver1;
        end;

        credit_available := old.partition[i].top_credits > 0 | old.partition[i].top_credit_in;
        stored := old.partition[i].fifo.count > 0;
        forward := (stored | deliver) & credit_available;

        undefine p.output;
        p.output.valid := forward;
        if forward then
          if stored then
            p.output.seq := old.partition[i].fifo.slot[0];
            pop(p.fifo);
          else
            p.output.seq := old.partition[i].flight.slot[0];
          end;
        end;
        if deliver then
          if stored | !forward then
            push(p.fifo, old.partition[i].flight.slot[0]);
          end;
          pop(p.flight);
        end;

        p.top_credit_in := old.buffer[i].credit;
        p.top_credits := old.partition[i].top_credits
                         + (old.partition[i].top_credit_in ? 1 : 0)
                         - (forward ? 1 : 0);

        p.credit_return := forward;
        if old.partition[i].credit_return then
          p.link_credits := p.link_credits + 1;
        end;
      end;
    end;

    -- peer: the next sequence numbers, each to one link
    if first != LINKS then
      push(pipe.partition[first].flight, sent);
      pipe.partition[first].link_credits := pipe.partition[first].link_credits - 1;
      sent := (sent + 1) % SEQ_MOD;
    end;
    if second != LINKS then
      push(pipe.partition[second].flight, sent);
      pipe.partition[second].link_credits := pipe.partition[second].link_credits - 1;
      sent := (sent + 1) % SEQ_MOD;
    end;
  end;
end;

startstate
begin
  undefine pipe;
  for i: link_t do
    pipe.partition[i].link_credits := FIFO_DEPTH;
    pipe.partition[i].credit_return := false;
    pipe.partition[i].flight.count := 0;
    pipe.partition[i].fifo.count := 0;
    pipe.partition[i].output.valid := false;
    pipe.partition[i].top_credit_in := false;
    pipe.partition[i].top_credits := 0;
    pipe.buffer[i].entry.valid := false;
    for j: 0..BUFFER_CREDITS-2 do
      pipe.buffer[i].queue[j].valid := false;
    end;
    pipe.buffer[i].credit := false;
    pipe.buffer[i].owed := BUFFER_CREDITS + CREDIT_SURPLUS;
  end;
  for b: bank_t do
    pipe.priority[b] := 0;
    for r: row_t do
      pipe.arrived[b][r] := false;
    end;
  end;
  pipe.head := 0;
  clear_beat(pipe.read);
  clear_beat(pipe.skid);
  clear_beat(pipe.output);
  sent := 0;
  released := 0;
end;

liveness "a beat can always reach the fabric" pipe.output.valid;
