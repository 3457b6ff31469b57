import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import tl_model as tl  # noqa: E402


def link_pair(latency=30, forward_fault=None, backward_fault=None, replay_timeout=256):
    near = tl.LinkEnd(replay_timeout=replay_timeout)
    far = tl.LinkEnd(replay_timeout=replay_timeout)
    forward = tl.Channel(latency, forward_fault)
    backward = tl.Channel(latency, backward_fault)
    return near, far, forward, backward


def bring_up(near, far, forward, backward, cycles=200):
    cycle = tl.run_link(near, far, forward, backward, cycles)
    assert near.initialized and far.initialized
    return cycle


def table_with_zero_point(destination=0, total=0):
    table = tl.CreditTable()
    table.take_totals([(0, destination, total)])
    return table


# crc, figures from the specification

def test_crc_reference_values():
    data = 0x00112233445566778899AABBCCDDEEFF
    assert tl.tx_flit_crc(0, 0, 0, 0, 0) == 0xEC4FCCBE
    assert tl.tx_flit_crc(data, 0, 5, (0x1234 << 6) | 0x2A, (1 << 10) | 3) == 0x165C22EB
    assert tl.rx_flit_crc(0, 0, 0, 0, 0, 0) == 0xDC254631
    assert tl.rx_flit_crc(data, 0, 5, 0x1234, (1 << 10) | 3, (1 << 22) | (0x2A << 16) | 0x40) == 0xC4EE19B9


# R3: credits come only from the peer's totals, and a lost total is repaired

def test_no_credit_before_the_first_total():
    table = tl.CreditTable()
    assert not table.can_accept(5, 1, 64)
    table.take_totals([(2, 5, 200)])
    assert table.held[5] == 200
    assert table.outstanding[5] == 0
    assert table.can_accept(5, 4, 64)


def test_lost_total_at_zero_credits_is_repaired_by_the_repeat():
    table = table_with_zero_point(destination=9, total=0)
    table.consume(9, 64)
    assert not table.can_accept(9, 1, 64)

    # the peer frees all 64 at cycle 10, repeats every total every 256
    # cycles, and the first update is lost
    returned_at = 10
    first_accept = None
    for cycle in range(0, 600):
        update_due = cycle >= returned_at and (cycle - returned_at) % 256 == 0
        if update_due and cycle != returned_at:
            table.take_totals([(1, 9, 64)])
        if table.can_accept(9, 4, 64):
            first_accept = cycle
            break
    assert first_accept == returned_at + 256


# R4: stale totals, the furthest total and the signed limit

def test_stale_total_from_a_slower_plane_is_ignored():
    table = table_with_zero_point(destination=3, total=0)
    table.consume(3, 100)
    table.take_totals([(2, 3, 90)])
    table.take_totals([(1, 3, 40)])
    assert table.held[3] == 90
    assert table.outstanding[3] == 10


def test_furthest_total_of_one_cycle_wins():
    table = table_with_zero_point(destination=7, total=65530)
    table.consume(7, 60)
    table.take_totals([(0, 7, 4), (3, 7, 20), (1, 7, 12)])
    assert table.held[7] == 20
    assert table.outstanding[7] == 34


def test_total_ahead_by_half_the_range_or_more_is_ignored():
    table = table_with_zero_point(destination=0, total=10)
    table.consume(0, 50)
    table.take_totals([(0, 0, 10 + 32768)])
    assert table.held[0] == 10
    assert table.outstanding[0] == 50
    table.take_totals([(0, 0, 10 + 32767)])
    assert table.held[0] == 10 + 32767
    assert table.outstanding[0] == 0


# case 3: a total held back on one plane while 200 flits return on the others
# reads as stale in 16 bits; in 8 bits it read as 116 ahead and made credits

def test_total_delayed_past_128_returns_is_ignored():
    table = table_with_zero_point(destination=4, total=0)
    table.consume(4, 64)
    table.take_totals([(1, 4, 60)])
    table.consume(4, 60)
    table.take_totals([(2, 4, 200)])
    assert table.held[4] == 200
    outstanding = table.outstanding[4]
    table.take_totals([(3, 4, 60)])
    assert table.held[4] == 200
    assert table.outstanding[4] == outstanding
    assert 1 <= tl.ahead(60, 200, 256) <= 127


def test_returned_credits_never_drive_outstanding_below_zero():
    table = table_with_zero_point(destination=1, total=0)
    table.consume(1, 5)
    table.take_totals([(0, 1, 30)])
    assert table.outstanding[1] == 0


def test_limit_below_outstanding_is_compared_signed():
    table = table_with_zero_point(destination=2, total=0)
    table.consume(2, 60)
    assert table.room(2, 10) == -50
    assert not table.can_accept(2, 1, 10)
    table.take_totals([(0, 2, 55)])
    assert table.room(2, 10) == 5
    assert table.can_accept(2, 4, 10)


def test_outstanding_never_exceeds_the_limit_with_totals_out_of_order():
    generator = random.Random(4)
    limit = 64
    table = table_with_zero_point(destination=0, total=0)
    taken = 0
    in_transit = []
    for cycle in range(3000):
        if table.can_accept(0, 4, limit):
            table.consume(0, 4)
        assert table.outstanding[0] <= limit
        if table.outstanding[0] and generator.random() < 0.5:
            taken += 1
            link = generator.randrange(tl.LINKS)
            in_transit.append((cycle + generator.randrange(1, 40), link, taken % tl.TOTAL_MODULUS))
        arrivals = [entry for entry in in_transit if entry[0] == cycle]
        in_transit = [entry for entry in in_transit if entry[0] != cycle]
        table.take_totals([(link, 0, total) for _, link, total in arrivals])


# R6: one destination is held to its limit over the credit round trip

def credit_loop_rate(destinations, limit=64, round_trip=23, cycles=2000):
    table = tl.CreditTable()
    totals = [0] * destinations
    for destination in range(destinations):
        table.take_totals([(0, destination, 0)])
    returns = {}
    sent = 0
    turn = 0
    for cycle in range(cycles):
        for returned in returns.pop(cycle, []):
            totals[returned] = (totals[returned] + 4) % tl.TOTAL_MODULUS
            table.take_totals([(0, returned, totals[returned])])
        destination = turn % destinations
        if table.can_accept(destination, 4, limit):
            table.consume(destination, 4)
            returns.setdefault(cycle + round_trip, []).append(destination)
            sent += 4
            turn += 1
    return sent / cycles


def test_single_destination_rate_is_its_limit_over_the_round_trip():
    rate = credit_loop_rate(destinations=1)
    assert abs(rate - 64 / 23) < 0.1


def test_eight_destinations_sustain_four_flits_a_cycle():
    assert credit_loop_rate(destinations=8) == 4.0


# spray

def test_spray_sends_a_beat_to_the_next_links_in_order():
    spray = tl.Spray()
    for link in range(tl.LINKS):
        spray.grant(link, 8)
    active = [True] * tl.LINKS
    spray.number(5, [10, 11, 12])
    assert spray.cycle(active) == [(0, (0, 5, 10)), (1, (1, 5, 11)), (2, (2, 5, 12))]
    spray.number(6, [13, 14])
    assert spray.cycle(active) == [(3, (3, 6, 13)), (0, (4, 6, 14))]
    assert spray.pointer == 1


def test_beat_waits_whole_for_a_link_credit():
    spray = tl.Spray()
    spray.grant(0, 1)
    spray.grant(1, 1)
    spray.number(0, [1, 2, 3])
    assert spray.cycle([True] * tl.LINKS) == []
    spray.grant(2, 1)
    assert [link for link, _ in spray.cycle([True] * tl.LINKS)] == [0, 1, 2]


# R9: a failed link leaves the active set, a disabled one takes no new flit

def test_failed_link_leaves_the_active_set_and_beats_keep_flowing():
    link_up = [True] * tl.LINKS
    link_failed = [False, False, True, False]
    active = tl.active_links(0xF, link_up, link_failed)
    assert active == [True, True, False, True]

    spray = tl.Spray()
    for link in range(tl.LINKS):
        spray.grant(link, 100)
    used = set()
    for beat in range(40):
        spray.number(beat % 64, [beat] * 4)
        while not spray.idle:
            sent = spray.cycle(active)
            assert sent
            used.update(link for link, _ in sent)
    assert used == {0, 1, 3}
    assert spray.next_sequence == 160

    status = tl.port_status(link_up, link_failed, [True] * tl.LINKS, 0xF)
    assert status == 0x1F4F


def test_disabled_link_takes_no_new_flit():
    active = tl.active_links(0b1101, [True] * tl.LINKS, [False] * tl.LINKS)
    assert active == [True, False, True, True]
    assert tl.fab_tx_ready(0b1101, [True, False, True, True], [False] * tl.LINKS)


def test_fab_tx_ready_waits_for_every_enabled_link():
    assert not tl.fab_tx_ready(0xF, [True, True, True, False], [False] * tl.LINKS)
    assert not tl.fab_tx_ready(0xF, [True] * tl.LINKS, [False] * tl.LINKS, in_reset=True)
    assert not tl.fab_tx_ready(0x1, [True] * tl.LINKS, [True, False, False, False])


def test_failed_link_sends_acks_but_no_data():
    near, far, forward, backward = link_pair(latency=4)
    cycle = bring_up(near, far, forward, backward)
    near.failed = True
    far.send(100)
    near.send(200)
    tl.run_link(near, far, forward, backward, 100, start=cycle)
    assert [entry[0] for entry in near.delivered] == [100]
    assert far.delivered == []
    assert far.window_empty


# R8: a duplicate is acknowledged and never NAKed, so lost acks give one replay

def test_lost_acks_give_one_replay_and_no_nak():
    lost = {"until": None}

    def lose_acks(cycle, flit):
        if lost["until"] is not None and cycle < lost["until"]:
            return "lose"
        return None

    near, far, forward, backward = link_pair(latency=30, backward_fault=lose_acks)
    cycle = bring_up(near, far, forward, backward)
    for sequence in range(20):
        near.send(sequence)
    lost["until"] = cycle + 80
    tl.run_link(near, far, forward, backward, 1000, start=cycle)

    assert [entry[0] for entry in far.delivered] == list(range(20))
    assert near.replays == 1
    assert far.duplicates == 20
    assert far.naks_sent == 0
    assert near.window_empty


def test_lost_data_flit_gives_one_nak_for_its_episode():
    state = {"armed": False}

    def corrupt_lseq_3(cycle, flit):
        if state["armed"] and flit.kind == tl.Kind.DATA and flit.lseq == 3:
            state["armed"] = False
            return "corrupt"
        return None

    near, far, forward, backward = link_pair(latency=10, forward_fault=corrupt_lseq_3)
    cycle = bring_up(near, far, forward, backward)
    for sequence in range(12):
        near.send(sequence)
    state["armed"] = True
    tl.run_link(near, far, forward, backward, 400, start=cycle)

    assert [entry[0] for entry in far.delivered] == list(range(12))
    assert far.naks_sent == 1
    assert far.crc_errors == 1
    assert near.replays == 1


# model-checker findings: the INIT exchange after a reset of one end

def test_peer_reset_restarts_the_link_and_traffic_resumes():
    near, far, forward, backward = link_pair(latency=8)
    cycle = bring_up(near, far, forward, backward)
    for sequence in range(6):
        near.send(sequence)
        far.send(1000 + sequence)
    cycle = tl.run_link(near, far, forward, backward, 100, start=cycle)
    assert [entry[0] for entry in far.delivered] == list(range(6))

    # core reset of the far end in mid-traffic: every flit in flight in
    # either direction is lost
    for sequence in range(6, 10):
        near.send(sequence)
    cycle = tl.run_link(near, far, forward, backward, 3, start=cycle)
    far.core_reset(next_sequence=0)
    forward.flush()
    backward.flush()
    cycle = tl.run_link(near, far, forward, backward, 300, start=cycle)

    assert near.initialized and far.initialized
    assert near.window_empty
    near.send(near.next_sequence)
    far.send(0)
    tl.run_link(near, far, forward, backward, 100, start=cycle)
    received = [entry[0] for entry in far.delivered]
    assert received[-1] == 10
    assert len(received) == len(set(received))
    assert [entry[0] for entry in near.delivered][-1] == 0


def test_init_rule_as_first_written_leaves_a_reset_link_down():
    near, far, forward, backward = link_pair(latency=8)
    near.restart_on_peer_init = False
    far.restart_on_peer_init = False
    cycle = bring_up(near, far, forward, backward)
    far.core_reset(next_sequence=0)
    forward.flush()
    backward.flush()
    tl.run_link(near, far, forward, backward, 2000, start=cycle)
    assert near.initialized
    assert not far.initialized


def test_initialized_link_answers_an_acknowledged_init_with_one_control_flit():
    near, far, forward, backward = link_pair(latency=2)
    bring_up(near, far, forward, backward)
    expected, head = near.expected, near.head
    near.receive(tl.Flit(tl.Kind.INIT, 0, 77, ack=tl.Ack(True, False, 0)))
    assert near.initialized
    assert (near.expected, near.head) == (expected, head)
    answer = near.transmit()
    assert answer.kind == tl.Kind.CONTROL
    assert near.transmit() is None


def test_data_before_the_peer_init_is_dropped_without_an_error():
    end = tl.LinkEnd()
    end.receive(tl.Flit(tl.Kind.DATA, 0, 5, ack=tl.Ack(True, False, 0)))
    assert end.delivered == []
    assert end.crc_errors == 0
    assert not end.initialized


def test_totals_before_the_peer_init_set_no_zero_point():
    end = tl.LinkEnd()
    end.receive(tl.Flit(tl.Kind.CONTROL, ack=tl.Ack(True, False, 0), update=(4, 90)))
    assert end.totals == []
    end.receive(tl.Flit(tl.Kind.INIT, 0, 0, ack=tl.Ack(False, False, 0), update=(4, 91)))
    end.receive(tl.Flit(tl.Kind.CONTROL, ack=tl.Ack(True, False, 0), update=(4, 92)))
    assert end.totals == [(4, 91), (4, 92)]


# reorder window and release

def test_release_in_sequence_order_with_four_flit_beats():
    # 105 and 101 meet on bank 1 in the first cycle and 101 waits one cycle
    reorder = tl.Reorder(head=100)
    arrivals = [[105, 101], [100, 102, 103], [104]]
    waiting = []
    for cycle in range(10):
        waiting += [(sequence, sequence) for sequence in (arrivals[cycle] if cycle < len(arrivals) else [])]
        taken = reorder.cycle(waiting, ready=True)
        if cycle == 0:
            assert taken == [(105, 105)]
        waiting = [write for write in waiting if write not in taken]
    assert reorder.released == [[100, 101, 102, 103], [104, 105]]
    assert [tl.keep_mask(beat) for beat in reorder.released] == [0b1111, 0b0011]


def test_head_does_not_see_writes_of_the_same_cycle():
    reorder = tl.Reorder(head=0)
    reorder.cycle([(0, 0)], ready=True)
    assert reorder.head == 0
    reorder.cycle([], ready=True)
    assert reorder.head == 1


def test_flit_outside_the_window_waits_for_the_head():
    reorder = tl.Reorder(head=65530)
    assert reorder.admitted((65530 + 511) % tl.SEQUENCE_MODULUS)
    assert not reorder.admitted((65530 + 512) % tl.SEQUENCE_MODULUS)
    assert reorder.cycle([((65530 + 512) % tl.SEQUENCE_MODULUS, 1)], ready=True) == []


def test_ready_low_holds_the_head_and_loses_nothing():
    reorder = tl.Reorder(head=0)
    next_sequence = 0
    for cycle in range(600):
        writes = []
        if next_sequence < 1500:
            writes = [(next_sequence + k, next_sequence + k) for k in range(4) if reorder.admitted(next_sequence + k)]
        taken = reorder.cycle(writes, ready=not 100 <= cycle < 300)
        next_sequence += len(taken)
        if 150 <= cycle < 300:
            assert len(reorder.arrived) <= tl.REORDER_FLITS
            assert len(reorder.egress) <= 2
    released = [sequence for beat in reorder.released for sequence in beat]
    assert released == list(range(len(released)))
    assert len(released) + len(reorder.arrived) + (len(reorder.read) if reorder.read else 0) \
        + sum(len(beat) for beat in reorder.egress) == next_sequence


def test_sequence_distance_stays_far_below_the_modulus():
    assert tl.sequence_distance_bound() == 1584
    assert tl.sequence_distance_bound() < tl.SEQUENCE_MODULUS - tl.REORDER_FLITS


# register map

def test_port_registers():
    registers = tl.RegisterFile(tl.PORT_REGISTERS)
    assert registers.access(0) == (0x544C5001, False)
    assert registers.access(1) == (0xF, False)
    assert registers.access(2) == (64, False)
    for data, stored in ((0, 4), (1, 4), (3, 4), (4, 4), (5, 5)):
        registers.access(2, write=True, data=data)
        assert registers.access(2) == (stored, False)
    registers.access(2, write=True, data=0x1FF)
    assert registers.access(2) == (0x7F, False)
    registers.access(0, write=True, data=0)
    assert registers.access(0) == (0x544C5001, False)
    assert registers.access(5) == (0, True)
    registers.in_reset = True
    assert registers.access(1) == (0, True)


def test_link_registers():
    registers = tl.RegisterFile(tl.LINK_REGISTERS)
    assert registers.access(0) == (0x544C4C01, False)
    assert registers.access(1) == (256, False)
    registers.access(1, write=True, data=0)
    assert registers.access(1) == (1, False)
    registers.access(3, write=True, data=0xFFFE)
    registers.count("CRC_ERRORS", 5)
    assert registers.access(3) == (0xFFFF, False)
    registers.access(4, write=True, data=7)
    assert registers.access(4) == (7, False)
    assert registers.access(8) == (0, True)
    registers.core_reset()
    assert registers.access(3) == (0, False)


# case 2: the receiver never stalls; a full rx_fifo drops the expected flit and
# holds its NAK until the fifo is empty, while totals keep passing

def test_full_rx_fifo_drops_and_sends_its_nak_once_the_fifo_is_empty():
    near = tl.LinkEnd()
    far = tl.LinkEnd(rx_fifo_depth=tl.RX_FIFO_DEPTH)
    forward = tl.Channel(6)
    backward = tl.Channel(6)
    cycle = bring_up(near, far, forward, backward)
    for sequence in range(60):
        near.send(sequence)
    stall = range(cycle + 10, cycle + 60)
    tl.run_link(near, far, forward, backward, 1500, start=cycle, far_ready=lambda c: c not in stall)

    assert [entry[0] for entry in far.delivered] == list(range(60))
    assert far.dropped_full > 0
    assert far.naks_sent >= 1
    assert far.nak_fifo_levels and all(level == 0 for level in far.nak_fifo_levels)
    assert near.window_empty


def test_totals_pass_while_rx_fifo_is_full():
    end = tl.LinkEnd(rx_fifo_depth=1)
    end.receive(tl.Flit(tl.Kind.INIT, 0, 0, ack=tl.Ack(True, False, 0)))
    end.receive(tl.Flit(tl.Kind.DATA, 0, 0, data=1, ack=tl.Ack(True, False, 0), update=(3, 10)))
    assert end.rx_fifo_full()
    end.receive(tl.Flit(tl.Kind.DATA, 1, 1, data=2, ack=tl.Ack(True, False, 0), update=(3, 11)))
    end.receive(tl.Flit(tl.Kind.CONTROL, ack=tl.Ack(True, False, 0), update=(5, 7)))
    assert end.totals == [(3, 10), (3, 11), (5, 7)]
    assert end.dropped_full == 1
    assert end.nak_held and not end.nak_due
    end.drain()
    assert end.nak_due and end.expected == 1


# cases 1 and 5: credit boundaries with up levels

def test_boundary_of_four_credits_sustains_one_flit_a_cycle():
    boundary = tl.CreditBoundary(depth=tl.RX_BUFFER_CREDITS)
    sent = sum(boundary.cycle() for _ in range(1000))
    assert sent >= 990
    assert boundary.overruns == 0


def run_boundary(boundary, sender_resets, receiver_resets, cycles, drain_rate, generator):
    for cycle in range(cycles):
        boundary.cycle(sender_reset=cycle in sender_resets, receiver_reset=cycle in receiver_resets,
                       want=generator.random() < 0.9, drain=generator.random() < drain_rate)


# every logic reset lasts at least three cycles, the time a level takes to reach
# the other side and clear what it had granted

def test_reset_of_either_side_alone_overruns_nothing_and_loses_no_credit():
    generator = random.Random(11)
    for trial in range(200):
        depth = generator.choice([tl.RX_BUFFER_CREDITS, tl.TX_FIFO_DEPTH])
        boundary = tl.CreditBoundary(depth)
        resets = [set(), set()]
        for _ in range(3):
            start = generator.randrange(20, 400)
            resets[generator.randrange(2)].update(range(start, start + generator.randrange(3, 30)))
        run_boundary(boundary, resets[0], resets[1], 500, generator.choice([0.2, 0.6, 1.0]), generator)
        assert boundary.overruns == 0
        run_boundary(boundary, set(), set(), 40, 1.0, generator)
        assert boundary.credits_in_loop() == depth


def test_staggered_release_loses_no_credit():
    generator = random.Random(5)
    for lead in range(-5, 6):
        boundary = tl.CreditBoundary(tl.RX_BUFFER_CREDITS)
        sender_reset = set(range(0, 10 + max(lead, 0)))
        receiver_reset = set(range(0, 10 + max(-lead, 0)))
        run_boundary(boundary, sender_reset, receiver_reset, 200, 1.0, generator)
        assert boundary.overruns == 0
        assert boundary.credits_in_loop() == tl.RX_BUFFER_CREDITS


def receiver_reset_under_idle_sender(levels):
    boundary = tl.CreditBoundary(tl.TX_FIFO_DEPTH, levels=levels)
    for _ in range(50):
        boundary.cycle(want=False)
    for _ in range(10):
        boundary.cycle(receiver_reset=True, want=False)
    for _ in range(40):
        boundary.cycle(drain=False)
    return boundary


def test_receiver_reset_clears_the_credits_an_idle_sender_held():
    boundary = receiver_reset_under_idle_sender(levels=True)
    assert boundary.overruns == 0
    assert boundary.held == tl.TX_FIFO_DEPTH


def test_without_levels_a_receiver_reset_overruns_and_a_late_sender_loses_credits():
    # case 1: the receiver's fresh grant meets the credits the sender kept
    assert receiver_reset_under_idle_sender(levels=False).overruns > 0
    generator = random.Random(3)

    # case 5: the receiver leaves reset three cycles first and grants into a sender in reset
    boundary = tl.CreditBoundary(tl.RX_BUFFER_CREDITS, levels=False)
    run_boundary(boundary, set(range(0, 13)), set(range(0, 10)), 200, 1.0, generator)
    assert boundary.credits_in_loop() < tl.RX_BUFFER_CREDITS
