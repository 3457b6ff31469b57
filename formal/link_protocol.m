-- one link, both directions, flit by flit. side 0 takes one core reset at
-- any time and side 1 keeps its state. each direction is an ordered channel
-- that may lose or corrupt a flit. the window and the lseq modulus are the
-- smallest with an expected, an ahead and a duplicate flit at once: at most
-- WINDOW unacknowledged flits and lseq modulo 2*WINDOW, as 256 and 512 on
-- the link.
--
-- left out: link credits (the channel depth stands for them), the timing of
-- the replay timer and of the INIT repeat (both may fire at any time), CRC
-- and ECC arithmetic (a corrupted flit reaches the receiver as a CRC
-- failure), link failure and credit totals.

const
  WINDOW: 2;
  LSEQ_MOD: 4;
  FLITS: 5;
  FLITS_RESET_SIDE: 2;
  DEPTH: 2;
  FAULTS: 1;

  -- protocol rules; make model also runs each with one rule reverted
  INIT_RESTART: true;
  RESET_FLUSH: true;
  NAK_DUPLICATES: false;

type
  side_t: 0..1;
  lseq_t: 0..LSEQ_MOD-1;
  seq_t: 0..FLITS;
  slot_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  fault_t: 0..FAULTS;
  nak_count_t: 0..FAULTS+1;
  kind_t: enum { DATA, CONTROL, INIT, CORRUPT };

  flit_t: record
    kind: kind_t;
    lseq: lseq_t;
    tag: seq_t;
    ack_valid: boolean;
    ack_nak: boolean;
    ack_lseq: lseq_t;
  end;

  channel_t: record
    count: count_t;
    slot: array [slot_t] of flit_t;
  end;

  link_t: record
    -- initialization
    got_peer_init: boolean;
    initialized: boolean;

    -- transmit and replay
    next_seq: seq_t;
    next_lseq: lseq_t;
    ack_ptr: lseq_t;
    replay: boolean;
    replay_ptr: lseq_t;
    window: array [0..WINDOW-1] of seq_t;

    -- receive
    expected: lseq_t;
    head: seq_t;
    episode: boolean;
    nak_due: boolean;
    ack_due: boolean;
  end;

var
  link: array [side_t] of link_t;
  channel: array [side_t] of channel_t;
  reset_done: boolean;

  -- faults on each channel, FAULTS in all, and the naks that answer them
  faults: array [side_t] of fault_t;
  naks: array [side_t] of nak_count_t;

function distance(first: lseq_t; last: lseq_t): lseq_t;
begin
  return (last + LSEQ_MOD - first) % LSEQ_MOD;
end;

-- side 1 sends enough flits to wrap lseq; side 0 sends fewer to keep the
-- states in hand, and as many again after its reset
function flits(s: side_t): seq_t;
begin
  if s = 0 then
    return FLITS_RESET_SIDE;
  end;
  return FLITS;
end;

procedure push(c: side_t; f: flit_t);
begin
  assert channel[c].count < DEPTH "channel overflow";
  channel[c].slot[channel[c].count] := f;
  channel[c].count := channel[c].count + 1;
end;

procedure remove(c: side_t);
begin
  for j: slot_t do
    if j + 1 < channel[c].count then
      channel[c].slot[j] := channel[c].slot[j + 1];
    end;
  end;
  undefine channel[c].slot[channel[c].count - 1];
  channel[c].count := channel[c].count - 1;
end;

-- power-on and core reset state
procedure clear_link(s: side_t);
begin
  undefine link[s];
  link[s].got_peer_init := false;
  link[s].initialized := false;
  link[s].next_seq := 0;
  link[s].next_lseq := 0;
  link[s].ack_ptr := 0;
  link[s].replay := false;
  link[s].nak_due := false;
  link[s].ack_due := false;
end;

-- a peer reset seen by a link that keeps its port state: the window is
-- emptied, its flits being lost like flits in flight at a reset, and the
-- exchange runs again
procedure restart_link(s: side_t);
var
  sequence: seq_t;
begin
  sequence := link[s].next_seq;
  clear_link(s);
  link[s].next_seq := sequence;
end;

procedure take_ack(s: side_t; nak: boolean; l: lseq_t);
var
  old: lseq_t;
begin
  alias x: link[s] do
    if distance(x.ack_ptr, l) > distance(x.ack_ptr, x.next_lseq) then
      error "ack outside the window";
    end;

    old := x.ack_ptr;
    while x.ack_ptr != l do
      undefine x.window[x.ack_ptr % WINDOW];
      x.ack_ptr := (x.ack_ptr + 1) % LSEQ_MOD;
    end;

    -- an ack that passes the replay pointer moves it
    if x.replay then
      if distance(old, x.replay_ptr) < distance(old, l) then
        x.replay_ptr := l;
      end;
    end;

    if nak then
      x.replay := true;
      x.replay_ptr := l;
    end;

    if x.replay then
      if x.replay_ptr = x.next_lseq then
        x.replay := false;
        undefine x.replay_ptr;
      end;
    end;
  end;
end;

procedure open_episode(s: side_t);
begin
  if !link[s].episode then
    link[s].episode := true;
    link[s].nak_due := true;
    naks[1 - s] := naks[1 - s] + 1;
  end;
end;

procedure take_data(s: side_t; f: flit_t);
var
  behind: lseq_t;
begin
  alias x: link[s] do
    behind := distance(f.lseq, x.expected);
    if behind = 0 then
      assert f.tag = x.head "lseq aliased: flit delivered out of order";
      x.head := x.head + 1;
      x.expected := (x.expected + 1) % LSEQ_MOD;
      x.episode := false;
      x.ack_due := true;
    elsif behind <= WINDOW then
      assert f.tag < x.head "flit taken as a duplicate was never delivered";
      x.ack_due := true;
      if NAK_DUPLICATES then
        open_episode(s);
      end;
    else
      assert f.tag > x.head "flit taken as ahead was already delivered";
      open_episode(s);
    end;
  end;
end;

procedure adopt_init(s: side_t; f: flit_t);
begin
  alias x: link[s] do
    x.expected := f.lseq;
    x.head := f.tag;
    x.got_peer_init := true;
    x.episode := false;
    if f.ack_valid then
      x.initialized := true;
    end;
  end;
end;

procedure receive(s: side_t; f: flit_t);
begin
  alias x: link[s] do
    switch f.kind
    case CORRUPT:
      if x.initialized then
        open_episode(s);
      end;

    case INIT:
      if x.initialized then
        if f.ack_valid then
          take_ack(s, false, f.ack_lseq);
        end;
        if INIT_RESTART & !f.ack_valid then
          restart_link(s);
          adopt_init(s, f);
        else
          x.ack_due := true;
        end;
      else
        adopt_init(s, f);
      end;

    -- before the peer's INIT a flit is dropped and its ack unused, the
    -- window being empty
    case CONTROL, DATA:
      if !x.initialized & x.got_peer_init then
        x.initialized := true;
      end;
      if x.initialized then
        take_ack(s, f.ack_nak, f.ack_lseq);
        if f.kind = DATA then
          take_data(s, f);
        end;
      end;
    end;
  end;
end;

function finished(): boolean;
begin
  for s: side_t do
    if !link[s].initialized then
      return false;
    end;
  end;
  for s: side_t do
    if link[s].next_seq != flits(s) | link[s].ack_ptr != link[s].next_lseq | link[1 - s].head != flits(s) then
      return false;
    end;
  end;
  return true;
end;

function data_ready(s: side_t): boolean;
begin
  return link[s].replay | (link[s].next_seq < flits(s) & distance(link[s].ack_ptr, link[s].next_lseq) < WINDOW);
end;

ruleset s: side_t do

  rule "send init"
    !link[s].initialized & channel[s].count < DEPTH
  ==>
  var
    f: flit_t;
  begin
    undefine f;
    f.kind := INIT;
    f.lseq := 0;
    f.tag := link[s].next_seq;
    f.ack_valid := link[s].got_peer_init;
    f.ack_nak := false;
    f.ack_lseq := 0;
    push(s, f);
  end;

  rule "send data"
    link[s].initialized & !link[s].replay & data_ready(s) & channel[s].count < DEPTH
  ==>
  var
    f: flit_t;
  begin
    alias x: link[s] do
      undefine f;
      f.kind := DATA;
      f.lseq := x.next_lseq;
      f.tag := x.next_seq;
      f.ack_valid := true;
      f.ack_nak := x.nak_due;
      f.ack_lseq := x.expected;
      push(s, f);
      x.window[x.next_lseq % WINDOW] := x.next_seq;
      x.next_lseq := (x.next_lseq + 1) % LSEQ_MOD;
      x.next_seq := x.next_seq + 1;
      x.nak_due := false;
      x.ack_due := false;
    end;
  end;

  rule "send replay"
    link[s].initialized & link[s].replay & channel[s].count < DEPTH
  ==>
  var
    f: flit_t;
  begin
    alias x: link[s] do
      undefine f;
      f.kind := DATA;
      f.lseq := x.replay_ptr;
      f.tag := x.window[x.replay_ptr % WINDOW];
      f.ack_valid := true;
      f.ack_nak := x.nak_due;
      f.ack_lseq := x.expected;
      push(s, f);
      x.replay_ptr := (x.replay_ptr + 1) % LSEQ_MOD;
      if x.replay_ptr = x.next_lseq then
        x.replay := false;
        undefine x.replay_ptr;
      end;
      x.nak_due := false;
      x.ack_due := false;
    end;
  end;

  rule "send control"
    link[s].initialized & (link[s].ack_due | link[s].nak_due) & !data_ready(s) & channel[s].count < DEPTH
  ==>
  var
    f: flit_t;
  begin
    alias x: link[s] do
      undefine f;
      f.kind := CONTROL;
      f.ack_valid := true;
      f.ack_nak := x.nak_due;
      f.ack_lseq := x.expected;
      push(s, f);
      x.nak_due := false;
      x.ack_due := false;
    end;
  end;

  rule "replay timer expires"
    link[s].initialized & link[s].ack_ptr != link[s].next_lseq
  ==>
  begin
    link[s].replay := true;
    link[s].replay_ptr := link[s].ack_ptr;
  end;

  -- a flit is lost or corrupted as it leaves the channel, which keeps the
  -- channel's contents free of damaged flits
  rule "receive"
    channel[1 - s].count > 0
  ==>
  var
    f: flit_t;
  begin
    f := channel[1 - s].slot[0];
    remove(1 - s);
    receive(s, f);
  end;

  rule "receive a corrupted flit"
    channel[1 - s].count > 0 & faults[0] + faults[1] < FAULTS
  ==>
  var
    f: flit_t;
  begin
    remove(1 - s);
    faults[1 - s] := faults[1 - s] + 1;
    undefine f;
    f.kind := CORRUPT;
    receive(s, f);
  end;

  rule "lose a flit"
    channel[1 - s].count > 0 & faults[0] + faults[1] < FAULTS
  ==>
  begin
    remove(1 - s);
    faults[1 - s] := faults[1 - s] + 1;
  end;

end;

-- every flit in flight in either direction is lost at a reset
rule "core reset of side 0"
  !reset_done
==>
begin
  clear_link(0);
  if RESET_FLUSH then
    for c: side_t do
      undefine channel[c];
      channel[c].count := 0;
    end;
  end;
  reset_done := true;
end;

rule "traffic finished"
  finished()
==>
begin
end;

startstate
begin
  for s: side_t do
    clear_link(s);
    undefine channel[s];
    channel[s].count := 0;
    faults[s] := 0;
    naks[s] := 0;
  end;
  reset_done := false;
end;

invariant "a nak only follows a lost or corrupted flit"
  forall c: side_t do naks[c] <= faults[c] end;

liveness "traffic can always finish" finished();
