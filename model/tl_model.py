from collections import deque
from dataclasses import dataclass, field
from enum import IntEnum

LINKS = 4
LANES = 4
DESTINATIONS = 64
SEQUENCE_MODULUS = 1 << 16
LSEQ_MODULUS = 512
WINDOW_FLITS = 256
REORDER_FLITS = 512
TOTAL_MODULUS = 1 << 16
TOTAL_AHEAD_MAX = (1 << 15) - 1
RX_FIFO_DEPTH = 4
RX_INPUT_STAGES = 3
RX_BUFFER_CREDITS = 4
TX_FIFO_DEPTH = 8
LINK_RX_CREDITS = 8
INIT_INTERVAL = 16
CRC_POLYNOMIAL = 0x04C11DB7


class Kind(IntEnum):
    DATA = 0
    CONTROL = 1
    INIT = 2
    RESERVED = 3


# crc-32, msb first, no reflection, no final inversion

def crc32(value, width):
    crc = 0xFFFFFFFF
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 31) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def concatenate(fields):
    value = 0
    width = 0
    for field_value, field_width in fields:
        value = (value << field_width) | (field_value & ((1 << field_width) - 1))
        width += field_width
    return value, width


def tx_flit_crc(data, kind, lseq, tag, ack):
    return crc32(*concatenate([(data, 128), (kind, 2), (lseq, 9), (tag, 22), (ack, 11)]))


def rx_flit_crc(data, kind, lseq, tag, ack, update):
    return crc32(*concatenate([(data, 128), (kind, 2), (lseq, 9), (tag, 16), (ack, 11), (update, 23)]))


def ahead(new, old, modulus):
    return (new - old) % modulus


# flits and acks

@dataclass(frozen=True)
class Ack:
    valid: bool = False
    nak: bool = False
    lseq: int = 0

    def encode(self):
        return (int(self.valid) << 10) | (int(self.nak) << 9) | (self.lseq & 0x1FF)


@dataclass(frozen=True)
class Flit:
    kind: Kind
    lseq: int = 0
    sequence: int = 0
    destination: int = 0
    data: int = 0
    ack: Ack = Ack()
    crc_good: bool = True
    update: tuple = None

    def corrupted(self):
        return Flit(self.kind, self.lseq, self.sequence, self.destination, self.data, self.ack, False, self.update)


# per-destination credits

class CreditTable:
    def __init__(self):
        self.reset()

    def reset(self):
        self.zero_point = [False] * DESTINATIONS
        self.held = [0] * DESTINATIONS
        self.outstanding = [0] * DESTINATIONS

    def take_totals(self, totals):
        # totals: (link, destination, total) of one cycle
        by_destination = {}
        for link, destination, total in sorted(totals):
            by_destination.setdefault(destination, []).append(total)
        for destination, candidates in by_destination.items():
            if not self.zero_point[destination]:
                winner = candidates[0]
                for total in candidates[1:]:
                    if 1 <= ahead(total, winner, TOTAL_MODULUS) <= TOTAL_AHEAD_MAX:
                        winner = total
                self.zero_point[destination] = True
                self.held[destination] = winner
                continue
            best = 0
            for total in candidates:
                delta = ahead(total, self.held[destination], TOTAL_MODULUS)
                if 1 <= delta <= TOTAL_AHEAD_MAX and delta > best:
                    best = delta
            if best:
                self.held[destination] = (self.held[destination] + best) % TOTAL_MODULUS
                self.outstanding[destination] = max(0, self.outstanding[destination] - best)

    def room(self, destination, limit):
        return limit - self.outstanding[destination]

    def can_accept(self, destination, flits, limit):
        return self.zero_point[destination] and self.room(destination, limit) >= flits

    def consume(self, destination, flits):
        self.outstanding[destination] += flits


# sequence numbers and spray over the active links

class Spray:
    def __init__(self, links=LINKS):
        self.links = links
        self.reset()

    def reset(self):
        self.next_sequence = 0
        self.pointer = 0
        self.credits = [0] * self.links
        self.pending = []

    def grant(self, link, count=1):
        self.credits[link] += count

    @property
    def idle(self):
        return not self.pending

    def active_order(self, active):
        order = []
        link = self.pointer
        for _ in range(self.links):
            if active[link]:
                order.append(link)
            link = (link + 1) % self.links
        return order

    def number(self, destination, data):
        # one beat at a time: the next is numbered once this one has gone
        assert self.idle and 1 <= len(data) <= LANES
        flits = []
        for word in data:
            flits.append((self.next_sequence, destination, word))
            self.next_sequence = (self.next_sequence + 1) % SEQUENCE_MODULUS
        self.pending.extend(flits)

    def cycle(self, active):
        # as many pending flits as active links, to the next links in order;
        # the group waits whole while one of its links lacks a credit
        order = self.active_order(active)
        group = self.pending[:len(order)]
        if not group:
            return []
        targets = order[:len(group)]
        if any(self.credits[link] == 0 for link in targets):
            return []
        sent = []
        for link, flit in zip(targets, group):
            self.credits[link] -= 1
            sent.append((link, flit))
        del self.pending[:len(group)]
        self.pointer = (targets[-1] + 1) % self.links
        return sent


# one credit loop across a boundary, cycle by cycle: the receiver holds depth
# entries and grants, the sender counts. Each side drives its up level from a
# register and takes the other side's through one register. A flit leaves the
# sender's output register and enters the receiver's entry register at the
# next edge. With levels False both sides ignore the levels, which shows the
# faults that the levels prevent.

class CreditBoundary:
    def __init__(self, depth, levels=True):
        self.depth = depth
        self.levels = levels
        self.overruns = 0
        self.sender_reset()
        self.receiver_reset()

    def sender_reset(self):
        self.sender_up = False
        self.sender_sees = False
        self.credit_in = False
        self.count = 0
        self.out = False

    def receiver_reset(self):
        self.receiver_up = False
        self.receiver_sees = False
        self.owed = self.depth
        self.credit = False
        self.held = 0

    def cycle(self, sender_reset=False, receiver_reset=False, want=True, drain=True):
        sender_sees = self.sender_sees or not self.levels
        receiver_sees = self.receiver_sees or not self.levels
        send = want and sender_sees and (self.count > 0 or self.credit_in) and not sender_reset
        drained = drain and self.held > 0 and not receiver_reset
        arrival = self.out
        credit = self.credit
        sender_up = self.sender_up
        receiver_up = self.receiver_up

        if sender_reset:
            self.sender_reset()
        else:
            self.count = self.count + int(self.credit_in) - int(send) if sender_sees else 0
            self.credit_in = credit
            self.sender_sees = receiver_up
            self.sender_up = True
            self.out = send

        if receiver_reset:
            self.receiver_reset()
            return send
        self.held += int(arrival) - int(drained)
        if self.held > self.depth:
            self.overruns += 1
            self.held = self.depth
        if receiver_sees:
            pending = self.owed + int(drained)
            self.credit = pending > 0
            self.owed = pending - int(self.credit)
        else:
            self.owed = self.depth - self.held
            self.credit = False
        self.receiver_sees = sender_up
        self.receiver_up = True
        return send

    def credits_in_loop(self):
        # every entry is free, owed, on its way back or held by the sender
        return self.owed + int(self.credit) + int(self.credit_in) + self.count + int(self.out) + self.held


# one end of a link: go-back-N transmit and replay, receive check, INIT

class LinkEnd:
    # rx_fifo_depth None stands for a receive path that the top never holds
    def __init__(self, replay_timeout=256, restart_on_peer_init=True, rx_fifo_depth=None):
        self.replay_timeout = replay_timeout
        self.restart_on_peer_init = restart_on_peer_init
        self.rx_fifo_depth = rx_fifo_depth
        self.core_reset(next_sequence=0)

    def core_reset(self, next_sequence):
        self.next_sequence = next_sequence
        self.tx_queue = deque()
        self.failed = False
        self.crc_errors = 0
        self.replays = 0
        self.naks_sent = 0
        self.duplicates = 0
        self.dropped_full = 0
        self.delivered = []
        self.totals = []
        self.rx_fifo = deque()
        self.nak_fifo_levels = []
        self.restart()

    def restart(self):
        self.got_peer_init = False
        self.initialized = False
        self.init_timer = 0
        self.next_lseq = 0
        self.ack_pointer = 0
        self.window = {}
        self.replay_pointer = None
        self.timer = 0
        self.expected = 0
        self.head = None
        self.episode = False
        self.nak_held = False
        self.nak_due = False
        self.ack_due = False

    @property
    def unacknowledged(self):
        return ahead(self.next_lseq, self.ack_pointer, LSEQ_MODULUS)

    @property
    def window_empty(self):
        return self.unacknowledged == 0

    def ack_field(self):
        return Ack(True, self.nak_due, self.expected)

    def send(self, sequence, destination=0, data=0):
        self.tx_queue.append((sequence, destination, data))

    # receive

    def take_ack(self, ack):
        if not ack.valid:
            return
        if ahead(ack.lseq, self.ack_pointer, LSEQ_MODULUS) > self.unacknowledged:
            return
        moved = ack.lseq != self.ack_pointer
        passed = ahead(ack.lseq, self.ack_pointer, LSEQ_MODULUS)
        if self.replay_pointer is not None and ahead(self.replay_pointer, self.ack_pointer, LSEQ_MODULUS) < passed:
            self.replay_pointer = ack.lseq
        while self.ack_pointer != ack.lseq:
            del self.window[self.ack_pointer]
            self.ack_pointer = (self.ack_pointer + 1) % LSEQ_MODULUS
        if moved:
            self.timer = 0
        if ack.nak:
            self.start_replay(ack.lseq)
        if self.replay_pointer == self.next_lseq:
            self.replay_pointer = None

    def start_replay(self, lseq):
        self.timer = 0
        if lseq == self.next_lseq:
            self.replay_pointer = None
            return
        self.replay_pointer = lseq
        self.replays += 1

    def open_episode(self):
        if not self.episode:
            self.episode = True
            self.nak_due = True
            self.naks_sent += 1
            self.nak_fifo_levels.append(len(self.rx_fifo))

    def rx_fifo_full(self):
        return self.rx_fifo_depth is not None and len(self.rx_fifo) >= self.rx_fifo_depth

    # the top takes up to count flits from rx_fifo; a NAK held for a drop on a
    # full fifo is released once the fifo is empty
    def drain(self, count=1):
        for _ in range(count):
            if not self.rx_fifo:
                break
            self.delivered.append(self.rx_fifo.popleft())
        if self.nak_held and not self.rx_fifo:
            self.nak_held = False
            self.nak_due = True
            self.naks_sent += 1
            self.nak_fifo_levels.append(0)

    def adopt_init(self, flit):
        self.expected = flit.lseq
        self.head = flit.sequence
        self.got_peer_init = True
        self.episode = False
        if flit.ack.valid:
            self.initialized = True

    def receive(self, flit):
        if not flit.crc_good or flit.kind == Kind.RESERVED:
            self.crc_errors += 1
            if self.initialized:
                self.open_episode()
            return

        # totals pass on from the peer's INIT and every good flit after it, whether or not
        # its data is kept
        if flit.update is not None and (flit.kind == Kind.INIT or self.got_peer_init):
            self.totals.append(flit.update)

        if flit.kind == Kind.INIT:
            if self.initialized:
                self.take_ack(flit.ack)
            if not self.initialized:
                self.adopt_init(flit)
            elif self.restart_on_peer_init and not flit.ack.valid:
                # the peer was reset: its INIT restarts this link
                self.restart()
                self.adopt_init(flit)
            else:
                self.ack_due = True
            return

        if not self.initialized and self.got_peer_init:
            self.initialized = True
        if not self.initialized:
            return
        self.take_ack(flit.ack)
        if flit.kind != Kind.DATA:
            return

        behind = ahead(self.expected, flit.lseq, LSEQ_MODULUS)
        if behind == 0 and self.rx_fifo_full():
            # dropped unacknowledged, the first drop of an episode
            self.dropped_full += 1
            self.episode = True
            self.nak_held = True
        elif behind == 0:
            self.rx_fifo.append((flit.sequence, flit.destination, flit.data))
            self.expected = (self.expected + 1) % LSEQ_MODULUS
            self.episode = False
            self.nak_held = False
            self.nak_due = False
            self.ack_due = True
        elif behind <= WINDOW_FLITS:
            self.duplicates += 1
            self.ack_due = True
        else:
            self.open_episode()

    # transmit, one flit a cycle

    def transmit(self):
        if not self.initialized:
            self.init_timer -= 1
            if self.init_timer > 0:
                return None
            self.init_timer = INIT_INTERVAL
            return Flit(Kind.INIT, 0, self.next_sequence, ack=Ack(self.got_peer_init, False, 0))

        if self.unacknowledged:
            self.timer += 1
            if self.timer >= self.replay_timeout:
                self.start_replay(self.ack_pointer)

        flit = None
        if not self.failed and self.replay_pointer is not None:
            sequence, destination, data = self.window[self.replay_pointer]
            flit = Flit(Kind.DATA, self.replay_pointer, sequence, destination, data, self.ack_field())
            self.replay_pointer = (self.replay_pointer + 1) % LSEQ_MODULUS
            if self.replay_pointer == self.next_lseq:
                self.replay_pointer = None
        elif not self.failed and self.tx_queue and self.unacknowledged < WINDOW_FLITS:
            sequence, destination, data = self.tx_queue.popleft()
            self.window[self.next_lseq] = (sequence, destination, data)
            flit = Flit(Kind.DATA, self.next_lseq, sequence, destination, data, self.ack_field())
            self.next_lseq = (self.next_lseq + 1) % LSEQ_MODULUS
            self.next_sequence = (sequence + 1) % SEQUENCE_MODULUS
        elif self.ack_due or self.nak_due:
            flit = Flit(Kind.CONTROL, ack=self.ack_field())
        if flit is not None:
            self.ack_due = False
            self.nak_due = False
        return flit


# an ordered channel with a fixed latency; fault(cycle, flit) may answer
# "lose" or "corrupt"

class Channel:
    def __init__(self, latency, fault=None):
        self.latency = latency
        self.fault = fault
        self.in_flight = deque()

    def put(self, cycle, flit):
        if flit is None:
            return
        verdict = self.fault(cycle, flit) if self.fault else None
        if verdict == "lose":
            return
        if verdict == "corrupt":
            flit = flit.corrupted()
        self.in_flight.append((cycle + self.latency, flit))

    def take(self, cycle):
        if self.in_flight and self.in_flight[0][0] <= cycle:
            return self.in_flight.popleft()[1]
        return None

    def flush(self):
        self.in_flight.clear()


def run_link(near, far, forward, backward, cycles, start=0, events=None, far_ready=None):
    # events: cycle -> callable, run at the start of that cycle; far_ready(cycle)
    # says whether the far end's top takes a flit from its rx_fifo in that cycle
    for cycle in range(start, start + cycles):
        if events and cycle in events:
            events[cycle]()
        incoming = forward.take(cycle)
        if incoming is not None:
            far.receive(incoming)
        incoming = backward.take(cycle)
        if incoming is not None:
            near.receive(incoming)
        near.drain()
        if far_ready is None or far_ready(cycle):
            far.drain()
        forward.put(cycle, near.transmit())
        backward.put(cycle, far.transmit())
    return start + cycles


# reorder window, banks by residue and release in sequence order

class Reorder:
    def __init__(self, head=0, egress_entries=2):
        self.head = head
        self.arrived = {}
        self.egress_entries = egress_entries
        self.read = None
        self.egress = deque()
        self.released = []

    def admitted(self, sequence):
        return ahead(sequence, self.head, SEQUENCE_MODULUS) < REORDER_FLITS

    def cycle(self, writes, ready):
        # writes: flits (sequence, data) offered to the banks in this cycle,
        # one per bank by residue; the head advance sees only earlier writes
        taken = []
        banks_used = set()
        for sequence, data in writes:
            bank = sequence % LANES
            if self.admitted(sequence) and bank not in banks_used:
                banks_used.add(bank)
                taken.append((sequence, data))

        # the egress holds the output register and the skid entry; a read is
        # issued only while the read registers or the skid entry are free, so
        # fab_rx_ready reaches no head-advance logic
        room = self.read is None or len(self.egress) < self.egress_entries
        if self.egress and ready:
            self.released.append(self.egress.popleft())
        if self.read is not None and len(self.egress) < self.egress_entries:
            self.egress.append(self.read)
            self.read = None

        beat = []
        if room:
            while len(beat) < LANES and (self.head + len(beat)) % SEQUENCE_MODULUS in self.arrived:
                beat.append(self.arrived.pop((self.head + len(beat)) % SEQUENCE_MODULUS))
        if beat:
            assert self.read is None
            self.read = beat
            self.head = (self.head + len(beat)) % SEQUENCE_MODULUS

        for sequence, data in taken:
            assert sequence not in self.arrived
            self.arrived[sequence] = data
        return taken


def keep_mask(beat):
    return (1 << len(beat)) - 1


def sequence_distance_bound():
    # flits that can lie between the reorder head and the newest flit sent:
    # the window, and on each link the peer's replay window and the receive
    # stages (input register, two crc stages, rx_fifo, output register, and
    # rx_buffer, whose credits count its entry register)
    per_link = WINDOW_FLITS + RX_INPUT_STAGES + RX_FIFO_DEPTH + 1 + RX_BUFFER_CREDITS
    return REORDER_FLITS + LINKS * per_link


# register map

@dataclass
class Register:
    name: str
    access: str
    reset: int
    mask: int


PORT_REGISTERS = {
    0: Register("ID", "RO", 0x544C5001, 0xFFFFFFFF),
    1: Register("LINK_ENABLE", "RW", 0xF, 0xF),
    2: Register("CREDIT_LIMIT", "RW", 64, 0x7F),
    3: Register("STATUS", "RO", 0, 0x1FFF),
    4: Register("SEQUENCE", "RO", 0, 0xFFFFFFFF),
}

LINK_REGISTERS = {
    0: Register("ID", "RO", 0x544C4C01, 0xFFFFFFFF),
    1: Register("REPLAY_TIMEOUT", "RW", 256, 0xFFF),
    2: Register("STATUS", "RO", 0, 0xF),
    3: Register("CRC_ERRORS", "RW", 0, 0xFFFF),
    4: Register("REPLAYS", "RW", 0, 0xFFFF),
    5: Register("ECC_CORRECTED", "RW", 0, 0xFFFF),
    6: Register("ECC_UNCORRECTABLE", "RW", 0, 0xFFFF),
    7: Register("ECC_INJECT", "RW", 0, 0x3),
}

# a write below the floor stores the floor: 0 to REPLAY_TIMEOUT stores 1, and a CREDIT_LIMIT
# below 4, the largest beat, stores 4
WRITE_FLOOR = {"CREDIT_LIMIT": 4, "REPLAY_TIMEOUT": 1}
SATURATING = {"CRC_ERRORS", "REPLAYS", "ECC_CORRECTED", "ECC_UNCORRECTABLE"}


@dataclass
class RegisterFile:
    layout: dict
    values: dict = field(default_factory=dict)
    in_reset: bool = False
    status: dict = field(default_factory=dict)

    def __post_init__(self):
        self.core_reset()

    def core_reset(self):
        self.values = {index: register.reset for index, register in self.layout.items()}

    def access(self, index, write=False, data=0):
        # answers (data, error) as the ring's response frame carries them
        if self.in_reset or index not in self.layout:
            return data if write else 0, True
        register = self.layout[index]
        if write:
            if register.access == "RW":
                value = data & register.mask
                value = max(value, WRITE_FLOOR.get(register.name, 0))
                self.values[index] = value
            return data, False
        return self.status.get(register.name, self.values[index]), False

    def count(self, name, amount=1):
        index = next(i for i, register in self.layout.items() if register.name == name)
        if name in SATURATING:
            self.values[index] = min(0xFFFF, self.values[index] + amount)

    def value(self, name):
        index = next(i for i, register in self.layout.items() if register.name == name)
        return self.status.get(name, self.values[index])


def port_status(link_up, link_failed, window_empty, link_enable):
    value = 0
    for link in range(LINKS):
        value |= int(link_up[link]) << link
        value |= int(link_failed[link]) << (4 + link)
        value |= int(window_empty[link]) << (8 + link)
    tx_fatal = any(link_failed[link] and (link_enable >> link) & 1 for link in range(LINKS))
    return value | (int(tx_fatal) << 12)


def active_links(link_enable, link_up, link_failed):
    return [bool((link_enable >> link) & 1) and link_up[link] and not link_failed[link] for link in range(LINKS)]


def fab_tx_ready(link_enable, link_up, link_failed, in_reset=False):
    enabled_up = all(link_up[link] for link in range(LINKS) if (link_enable >> link) & 1)
    return not in_reset and enabled_up and any(active_links(link_enable, link_up, link_failed))
