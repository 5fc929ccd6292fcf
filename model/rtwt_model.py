# ----------------------------------------------------------------------------
# rtwt_model.py
# Transaction-level reference model of pewaukee_rtwt
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass

# ============================================================================
# Constants
# ============================================================================

LINK_COUNT     = 3
FLOW_COUNT     = 64
ENTRY_COUNT    = 64
ROW_COUNT      = 128
SN_MODULUS     = 4096
ROW_BITS       = 256
POOL_SIZE      = 256
LIST_COUNT     = 256
MAX_AMPDU      = 256
BEATS_PER_BA   = 5
WINDOW_MIN     = 32
WINDOW_MAX     = 64
WINDOW_DEFAULT = 48
TU_US          = 1024
MAX_QUIET      = 255
BLOCK_ID       = 0x52545701

MASK32         = (1 << 32) - 1
MASK64         = (1 << 64) - 1

OP_SCHED_WRITE    = 0x1
OP_SCHED_ENABLE   = 0x2
OP_FLOW_SETUP     = 0x3
OP_FLOW_TEARDOWN  = 0x4

EVENT_MPDU     = 0b00
EVENT_START    = 0b01
EVENT_END      = 0b10
EVENT_RESERVED = 0b11

RESP_OKAY      = 0b00
RESP_SLVERR    = 0b10

LINK_BASES     = (0x100, 0x200, 0x300)

# offset: (name, type, reset, field mask)
GLOBAL_REGISTERS = {
    0x000: ("ID",            "RO", BLOCK_ID, MASK32),
    0x004: ("TSF_PRESCALE",  "RW", 800,      0xFFFF),
    0x008: ("GATE_HOLD",     "RW", 16,       0xFF),
    0x00C: ("STATUS",        "RO", None,     0xF),
    0x010: ("DESC_ERRORS",   "RO", 0,        MASK32),
    0x014: ("SETUP_COUNT",   "RO", 0,        MASK32),
    0x018: ("RELEASE_COUNT", "RO", 0,        MASK32),
    0x01C: ("RETRY_COUNT",   "RO", 0,        MASK32),
}

LINK_REGISTERS = {
    0x00: ("BA_RESPONSE",  "RW", 48,  0xFFFF),
    0x04: ("BEACON_INT",   "RW", 100, 0xFFFF),
    0x08: ("NEXT_TBTT",    "RW", 0,   MASK32),
    0x0C: ("TSF_LO",       "RW", 0,   MASK32),
    0x10: ("TSF_HI",       "RW", 0,   MASK32),
    0x14: ("QUIET_CTRL",   "RW", 1,   0x1),
    0x18: ("SP_START",     "RO", 0,   MASK32),
    0x1C: ("SP_STATUS",    "RO", 0,   0x1),
    0x20: ("BA_COUNT",     "RO", 0,   MASK32),
    0x24: ("MARK_COUNT",   "RO", 0,   MASK32),
    0x28: ("CUT_COUNT",    "RO", 0,   MASK32),
    0x2C: ("BA_DROPS",     "RO", 0,   MASK32),
    0x30: ("EVENT_ERRORS", "RO", 0,   MASK32),
}

GLOBAL_COUNTERS = ("DESC_ERRORS", "SETUP_COUNT", "RELEASE_COUNT", "RETRY_COUNT")
LINK_COUNTERS   = ("BA_COUNT", "MARK_COUNT", "CUT_COUNT", "BA_DROPS", "EVENT_ERRORS")


class ProtocolError(Exception):
    """Raised when a source breaks a rule that the block relies on."""


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


# ============================================================================
# Host descriptors
# ============================================================================

@dataclass(frozen=True)
class HostDescriptor:
    op:     int
    link:   int
    row:    int = 0
    data:   int = 0
    entry:  int = 0
    enable: bool = False
    flow:   int = 0
    sn:     int = 0


def decode_descriptor(word):
    """Return the decoded descriptor, or None for an unknown code or link 3."""
    op = field(word, 127, 124)
    link = field(word, 123, 122)
    if link == 3:
        return None

    if op == OP_SCHED_WRITE:
        return HostDescriptor(op, link, row=field(word, 121, 115), data=field(word, 63, 0))
    if op == OP_SCHED_ENABLE:
        return HostDescriptor(op, link, entry=field(word, 113, 108), enable=bool(field(word, 107, 107)))
    if op == OP_FLOW_SETUP:
        return HostDescriptor(op, link, flow=field(word, 113, 108), sn=field(word, 107, 96))
    if op == OP_FLOW_TEARDOWN:
        return HostDescriptor(op, link, flow=field(word, 113, 108))
    return None


# ============================================================================
# Schedule table and next SP
# ============================================================================

@dataclass(frozen=True)
class ServicePeriod:
    entry:    int
    start:    int
    duration: int
    interval: int


class ScheduleTable:

    def __init__(self):
        self.rows = [None] * ROW_COUNT
        self.valid = 0

    def write_row(self, row, data):
        self.rows[row] = data & MASK64

    def set_enable(self, entry, enable):
        if enable and (self.rows[2 * entry] is None or self.rows[2 * entry + 1] is None):
            raise ProtocolError(f"entry {entry} enabled before both rows were written")
        if enable:
            self.valid |= 1 << entry
        else:
            self.valid &= ~(1 << entry)

    def entries(self):
        return [entry for entry in range(ENTRY_COUNT) if self.valid >> entry & 1]

    def timing(self, entry):
        row = self.rows[2 * entry]
        return field(row, 31, 0), field(row, 47, 32), field(row, 63, 48)

    def rolled_wake(self, entry, tsf):
        """New wake time when the entry's SP has ended and it repeats, else None."""
        wake, interval, duration = self.timing(entry)
        if interval == 0:
            return None
        overrun = to_signed(tsf - wake - duration, 32)
        if overrun < 0:
            return None
        if overrun < interval:
            return (wake + interval) & MASK32

        # first SP not ended, in one write-back
        return (tsf - duration + interval - overrun % interval) & MASK32

    def set_wake(self, entry, wake):
        row = self.rows[2 * entry]
        self.rows[2 * entry] = (row & ~MASK32) | (wake & MASK32)

    def walk(self, tsf, host_writes=()):
        tsf &= MASK32

        # engine updates from the current table
        updates = {}
        for entry in self.entries():
            wake = self.rolled_wake(entry, tsf)
            if wake is not None:
                updates[entry] = wake

        # host writes in the same cycle
        written = set()
        for row, data in host_writes:
            self.write_row(row, data)
            written.add(row)

        # The host write wins. An update computed from the old row would
        # overwrite the host's value, so it is dropped and the next walk
        # evaluates the entry.
        for entry, wake in updates.items():
            if 2 * entry not in written:
                self.set_wake(entry, wake)

        for entry in self.entries():
            wake = self.rolled_wake(entry, tsf)
            if wake is not None:
                self.set_wake(entry, wake)

        return self.next_sp(tsf)

    def next_sp(self, tsf):
        tsf &= MASK32
        best = None
        best_key = None
        for entry in self.entries():
            wake, interval, duration = self.timing(entry)
            if to_signed(tsf - wake - duration, 32) >= 0:
                continue
            key = to_signed(wake - tsf, 32)
            if best is None or key < best_key:
                best = ServicePeriod(entry, wake, duration, interval)
                best_key = key
        return best

    def clear_valid(self):
        self.valid = 0


# ============================================================================
# Truncation unit and cut commands
# ============================================================================

@dataclass(frozen=True)
class CutValue:
    count:  int
    no_cut: bool

    def command(self, tag):
        return (self.count & 0x7F) | (int(self.no_cut) << 7) | ((tag & 0xF) << 8)


def ppdu_time(ppdu_start, tsf):
    """TSF[31:0] of a PPDU start that carries only TSF[23:0]."""
    high = field(tsf, 31, 24)
    if field(ppdu_start, 23, 22) == 0 and field(tsf, 23, 22) == 3:
        high += 1
    elif field(ppdu_start, 23, 22) == 3 and field(tsf, 23, 22) == 0:
        high -= 1
    return ((high << 24) | field(ppdu_start, 23, 0)) & MASK32


def cut_limit(sp_start, ppdu_start, ba_response, tsf):
    """Latest end offset that fits, as a signed 32-bit difference."""
    return to_signed(sp_start - ppdu_time(ppdu_start, tsf) - ba_response, 32)


def cut_value(held_offsets, latest_offset, received, window, limit):
    """Cut of an A-MPDU, with limit None when no SP is scheduled."""

    def fits(offset):
        return limit is None or offset <= limit

    if fits(latest_offset):
        return CutValue(min(received, window), True)

    count = 0
    for index, offset in enumerate(held_offsets[:window]):
        if fits(offset):
            count = index + 1
    return CutValue(count, False)


@dataclass(frozen=True)
class Mark:
    link:  int
    flow:  int
    sn:    int
    sent:  int
    total: int


class TruncationUnit:

    def __init__(self, window):
        self.window = window
        self.serial = 0
        self.clear()

    def clear(self):
        self.open = False
        self.tag = 0
        self.flow = 0
        self.sn = 0
        self.ppdu_start = 0
        self.offsets = []
        self.latest = 0
        self.received = 0
        self.value = None

    def start(self, tag, flow, sn, ppdu_start):
        self.clear()
        self.serial += 1
        self.open = True
        self.tag = tag
        self.flow = flow
        self.sn = sn
        self.ppdu_start = ppdu_start

    def add(self, offset):
        if self.received >= MAX_AMPDU:
            raise ProtocolError("more than 256 MPDUs in one A-MPDU")
        if self.received and offset < self.latest:
            raise ProtocolError("end offset decreased within an A-MPDU")
        if self.received < self.window:
            self.offsets.append(offset)
        self.latest = offset
        self.received += 1

    def cut(self, limit):
        return cut_value(self.offsets, self.latest, self.received, self.window, limit)

    def end(self, link, sent):
        if sent > self.received:
            raise ProtocolError("n_sent exceeds the number of MPDU events")
        mark = Mark(link, self.flow, self.sn, sent, self.received)
        self.open = False
        return mark


class CutPort:
    """Commands written toward the link, and those it has not yet accepted."""

    def __init__(self):
        self.written = []
        self.pending = deque()

    def write(self, serial, command):
        self.written.append(command)

        # Replace only a command of the same A-MPDU, so the last value of an
        # earlier aggregate is never overwritten by the next one's first.
        if self.pending and self.pending[-1][0] == serial:
            self.pending[-1] = (serial, command)
        else:
            self.pending.append((serial, command))

    def accept(self):
        if not self.pending:
            return None
        return self.pending.popleft()[1]

    def clear(self):
        self.pending.clear()


# ============================================================================
# BlockAck assembly
# ============================================================================

@dataclass(frozen=True)
class BlockAck:
    link:   int
    flow:   int
    ssn:    int
    bitmap: int


class BlockAckAssembler:

    def __init__(self, link):
        self.link = link
        self.clear()

    def clear(self):
        self.beats = []
        self.discarding = False

    def push(self, data, last):
        """Return (record, dropped) for one beat."""
        if self.discarding:
            if last:
                self.discarding = False
            return None, False

        self.beats.append(data & MASK64)
        count = len(self.beats)

        if last and count == BEATS_PER_BA:
            header = self.beats[0]
            bitmap = 0
            for index, beat in enumerate(self.beats[1:]):
                bitmap |= beat << (64 * index)
            self.beats = []
            return BlockAck(self.link, field(header, 5, 0), field(header, 27, 16), bitmap), False

        if last:
            self.beats = []
            return None, True

        if count == BEATS_PER_BA:
            self.beats = []
            self.discarding = True
            return None, True

        return None, False


# ============================================================================
# Scoreboard
# ============================================================================

@dataclass(frozen=True)
class Setup:
    link: int
    flow: int
    sn:   int


class Scoreboard:

    def __init__(self):
        self.clear()

    def clear(self):
        self.rows = [[0] * FLOW_COUNT for _ in range(LINK_COUNT)]
        self.window_start = [[0] * FLOW_COUNT for _ in range(LINK_COUNT)]

    def outstanding(self, link, flow):
        """SNs whose bits are set, read against the window start."""
        row = self.rows[link][flow]
        start = self.window_start[link][flow]
        result = []
        for distance in range(ROW_BITS):
            sn = (start + distance) % SN_MODULUS
            if row >> (sn % ROW_BITS) & 1:
                result.append(sn)
        return result

    def mark(self, op):
        row = self.rows[op.link][op.flow]

        for index in range(op.sent):
            row |= 1 << ((op.sn + index) % SN_MODULUS % ROW_BITS)

        released = []
        for index in range(op.sent, op.total):
            sn = (op.sn + index) % SN_MODULUS
            released.append(sn)
            row &= ~(1 << (sn % ROW_BITS))

        self.rows[op.link][op.flow] = row
        return released

    def blockack(self, op):
        row = self.rows[op.link][op.flow]
        start = self.window_start[op.link][op.flow]
        before = (op.ssn - start) % SN_MODULUS

        # Walk up from the window start so that releases come out in SN order.
        # Every position falls in one of the two ranges, so the row ends empty.
        released = []
        for distance in range(ROW_BITS):
            sn = (start + distance) % SN_MODULUS
            if not row >> (sn % ROW_BITS) & 1:
                continue
            if distance < before:
                released.append(sn)
            elif not op.bitmap >> (distance - before) & 1:
                released.append(sn)

        self.rows[op.link][op.flow] = 0
        self.window_start[op.link][op.flow] = op.ssn
        return released

    def setup(self, op):
        self.rows[op.link][op.flow] = 0
        self.window_start[op.link][op.flow] = op.sn
        return []


# ============================================================================
# Retry queue manager
# ============================================================================

@dataclass(frozen=True)
class RetryDescriptor:
    link: int
    flow: int
    sn:   int
    tsf:  int

    def encode(self):
        return (self.sn & 0xFFF) | (self.flow << 12) | (self.link << 18) | ((self.tsf & MASK32) << 32)


class RetryManager:

    def __init__(self, capacity=POOL_SIZE):
        self.capacity = capacity
        self.clear()

    def clear(self):
        self.lists = {}
        self.occupancy = 0
        self.last_served = LIST_COUNT - 1

    @staticmethod
    def list_index(link, flow):
        return (link << 6) | flow

    def free(self):
        return self.capacity - self.occupancy

    def enqueue(self, descriptor):
        if self.occupancy >= self.capacity:
            raise ProtocolError("retry pool overflow")
        index = self.list_index(descriptor.link, descriptor.flow)
        self.lists.setdefault(index, deque()).append(descriptor)
        self.occupancy += 1

    def dequeue(self):
        for step in range(1, LIST_COUNT + 1):
            index = (self.last_served + step) % LIST_COUNT
            queue = self.lists.get(index)
            if queue:
                self.last_served = index
                self.occupancy -= 1
                return queue.popleft()
        return None

    def discard(self, link, flow):
        queue = self.lists.pop(self.list_index(link, flow), None)
        if queue:
            self.occupancy -= len(queue)


# ============================================================================
# Quiet element
# ============================================================================

@dataclass(frozen=True)
class QuietElement:
    count:    int
    period:   int
    duration: int
    offset:   int
    tbtt:     int

    def encode(self):
        return (self.count | (self.period << 8) | (self.duration << 16)
                | (self.offset << 32) | (self.tbtt << 48))


def quiet_element(enabled, sp, next_tbtt, beacon_int):
    """Quiet element for the next beacon, or None when none is offered."""
    if not enabled or sp is None:
        return None

    # BEACON_INT of 0 leaves no beacon to carry an element.
    interval_us = beacon_int * TU_US
    if interval_us == 0:
        return None

    ahead = to_signed(sp.start - next_tbtt, 32)
    if ahead < 0:
        return None

    beacons = ahead // interval_us
    remainder = ahead - beacons * interval_us
    offset = remainder // TU_US
    duration = -(-(remainder + sp.duration - offset * TU_US) // TU_US)

    period = 0
    if sp.interval and sp.interval % interval_us == 0 and sp.interval // interval_us <= MAX_QUIET:
        period = sp.interval // interval_us

    # Count 0 is reserved, so an SP in the beacon interval that starts at the
    # TBTT is announced by its repetition one period later.
    count = beacons if beacons else period
    if count == 0 or count > MAX_QUIET:
        return None

    return QuietElement(count, period, duration, offset, field(next_tbtt, 25, 10))


class QuietPort:
    """Latest element value and the one offered but not yet accepted."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.current = None
        self.pending = None

    def update(self, element):
        if element != self.current:
            self.current = element
            self.pending = element

    def accept(self):
        element = self.pending
        self.pending = None
        return element


# ============================================================================
# Link state
# ============================================================================

class Link:

    def __init__(self, index, window):
        self.index = index
        self.table = ScheduleTable()
        self.trunc = TruncationUnit(window)
        self.assembler = BlockAckAssembler(index)
        self.cut_port = CutPort()
        self.quiet_port = QuietPort()
        self.tsf = 0
        self.prescale_phase = 0
        self.sp = None
        self.sp_start = 0
        self.counters = dict.fromkeys(LINK_COUNTERS, 0)
        self.reset_registers()

    def reset_registers(self):
        self.registers = {}
        for name, kind, reset, _ in LINK_REGISTERS.values():
            if kind == "RW":
                self.registers[name] = reset
        self.next_tbtt = 0
        self.tsf_staged = 0
        self.tsf_snapshot = 0

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32


# ============================================================================
# Block
# ============================================================================

class RtwtModel:

    def __init__(self, window=WINDOW_DEFAULT):
        if not WINDOW_MIN <= window <= WINDOW_MAX:
            raise ValueError(f"MPDU_WINDOW {window} outside {WINDOW_MIN}..{WINDOW_MAX}")
        self.window = window
        self.links = [Link(index, window) for index in range(LINK_COUNT)]
        self.scoreboard = Scoreboard()
        self.retry = RetryManager()
        self.operations = deque()
        self.backlog = deque()
        self.counters = dict.fromkeys(GLOBAL_COUNTERS, 0)
        self.reset_registers()
        for link in self.links:
            self.refresh(link)

    def reset_registers(self):
        self.registers = {}
        for name, kind, reset, _ in GLOBAL_REGISTERS.values():
            if kind == "RW":
                self.registers[name] = reset

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & MASK32

    # ------------------------------------------------------------------------
    # Time, schedule, cut and quiet refresh
    # ------------------------------------------------------------------------

    def refresh(self, link, host_writes=()):
        tsf = link.tsf & MASK32

        # schedule walk
        link.sp = link.table.walk(tsf, host_writes)
        if link.sp is not None:
            link.sp_start = link.sp.start

        # beacon time
        interval_us = link.registers["BEACON_INT"] * TU_US
        behind = to_signed(tsf - link.next_tbtt, 32)
        if interval_us and behind >= 0:
            link.next_tbtt = (link.next_tbtt + (behind // interval_us + 1) * interval_us) & MASK32

        self.update_cut(link)

        element = quiet_element(link.registers["QUIET_CTRL"] & 1, link.sp, link.next_tbtt,
                                link.registers["BEACON_INT"])
        link.quiet_port.update(element)

    def update_cut(self, link):
        trunc = link.trunc
        if not trunc.open or trunc.received == 0:
            return

        limit = None
        if link.sp is not None:
            limit = cut_limit(link.sp.start, trunc.ppdu_start, link.registers["BA_RESPONSE"],
                              link.tsf)

        # START clears the held value, so the first MPDU of every A-MPDU writes
        # a command even when its cut equals the one before.
        value = trunc.cut(limit)
        if value != trunc.value:
            link.cut_port.write(trunc.serial, value.command(trunc.tag))
            link.count("CUT_COUNT")
        trunc.value = value

    def advance_us(self, microseconds):
        for link in self.links:
            link.tsf = (link.tsf + microseconds) & MASK64
            self.refresh(link)

    def run_core_cycles(self, cycles):
        prescale = self.registers["TSF_PRESCALE"] or 1
        for link in self.links:
            ticks, link.prescale_phase = divmod(link.prescale_phase + cycles, prescale)
            link.tsf = (link.tsf + ticks) & MASK64
            self.refresh(link)

    def tick(self, descriptors=(), microseconds=0):
        """One cycle in which the TSF moves and host descriptors arrive together."""
        host_writes = [[] for _ in range(LINK_COUNT)]
        others = []
        for word in descriptors:
            descriptor = decode_descriptor(word)
            if descriptor is not None and descriptor.op == OP_SCHED_WRITE:
                host_writes[descriptor.link].append((descriptor.row, descriptor.data))
            else:
                others.append(word)

        for link in self.links:
            link.tsf = (link.tsf + microseconds) & MASK64
            self.refresh(link, host_writes[link.index])

        for word in others:
            self.host_descriptor(word)

    # ------------------------------------------------------------------------
    # Host descriptor port
    # ------------------------------------------------------------------------

    def host_descriptor(self, word):
        descriptor = decode_descriptor(word)
        if descriptor is None:
            self.count("DESC_ERRORS")
            return

        link = self.links[descriptor.link]
        if descriptor.op == OP_SCHED_WRITE:
            link.table.write_row(descriptor.row, descriptor.data)
            self.refresh(link)
        elif descriptor.op == OP_SCHED_ENABLE:
            link.table.set_enable(descriptor.entry, descriptor.enable)
            self.refresh(link)
        elif descriptor.op == OP_FLOW_SETUP:
            self.submit(Setup(descriptor.link, descriptor.flow, descriptor.sn))
        else:
            self.submit(Setup(descriptor.link, descriptor.flow, 0))

    # ------------------------------------------------------------------------
    # Link ports
    # ------------------------------------------------------------------------

    def mpdu_event(self, index, data):
        link = self.links[index]
        trunc = link.trunc
        kind = field(data, 47, 46)

        if kind == EVENT_RESERVED:
            link.count("EVENT_ERRORS")
            return

        if kind == EVENT_START:
            trunc.start(field(data, 45, 42), field(data, 41, 36), field(data, 35, 24), field(data, 23, 0))
            return

        if not trunc.open:
            link.count("EVENT_ERRORS")
            return

        if kind == EVENT_MPDU:
            trunc.add(field(data, 15, 0))
            self.update_cut(link)
        elif kind == EVENT_END:
            self.submit(trunc.end(index, field(data, 8, 0)))

    def ba_beat(self, index, data, last):
        link = self.links[index]
        record, dropped = link.assembler.push(data, last)
        if dropped:
            link.count("BA_DROPS")
        if record is not None:
            self.submit(record)

    def cut_pop(self, index):
        return self.links[index].cut_port.accept()

    def cut_log(self, index):
        return list(self.links[index].cut_port.written)

    def quiet_pop(self, index):
        element = self.links[index].quiet_port.accept()
        return None if element is None else element.encode()

    def quiet_offered(self, index):
        element = self.links[index].quiet_port.pending
        return None if element is None else element.encode()

    # ------------------------------------------------------------------------
    # Reconciliation and retry
    # ------------------------------------------------------------------------

    def submit(self, operation):
        self.operations.append(operation)
        self.reconcile()

    def reconcile(self):
        # The pipeline takes no operation while the pool is full or releases
        # are still waiting for space, so no descriptor is lost.
        while self.operations and not self.backlog and self.retry.free():
            operation = self.operations.popleft()
            link = self.links[operation.link]

            if isinstance(operation, Mark):
                released = self.scoreboard.mark(operation)
                link.count("MARK_COUNT")
            elif isinstance(operation, BlockAck):
                released = self.scoreboard.blockack(operation)
                link.count("BA_COUNT")
            else:
                released = self.scoreboard.setup(operation)
                self.retry.discard(operation.link, operation.flow)
                self.count("SETUP_COUNT")

            tsf = link.tsf & MASK32
            for sn in released:
                self.backlog.append(RetryDescriptor(operation.link, operation.flow, sn, tsf))
            self.fill_pool()

    def fill_pool(self):
        while self.backlog and self.retry.free():
            self.retry.enqueue(self.backlog.popleft())
            self.count("RELEASE_COUNT")

    def retry_pop(self):
        descriptor = self.retry.dequeue()
        if descriptor is None:
            return None
        self.count("RETRY_COUNT")
        self.fill_pool()
        self.reconcile()
        return descriptor.encode()

    def retry_drain(self):
        words = []
        while True:
            word = self.retry_pop()
            if word is None:
                return words
            words.append(word)

    # ------------------------------------------------------------------------
    # Register file
    # ------------------------------------------------------------------------

    def decode_address(self, address):
        """Return (offset entry, link) or (None, None) when unmapped."""
        word = address & 0xFFC
        if word in GLOBAL_REGISTERS:
            return GLOBAL_REGISTERS[word], None
        for index, base in enumerate(LINK_BASES):
            offset = word - base
            if offset in LINK_REGISTERS:
                return LINK_REGISTERS[offset], self.links[index]
        return None, None

    def read(self, address):
        entry, link = self.decode_address(address)
        if entry is None:
            return 0, RESP_SLVERR
        name = entry[0]

        if link is None:
            if name == "ID":
                return BLOCK_ID, RESP_OKAY
            if name == "STATUS":
                return 1, RESP_OKAY
            if name in self.counters:
                return self.counters[name], RESP_OKAY
            return self.registers[name], RESP_OKAY

        if name == "NEXT_TBTT":
            return link.next_tbtt, RESP_OKAY
        if name == "TSF_LO":
            link.tsf_snapshot = link.tsf >> 32
            return link.tsf & MASK32, RESP_OKAY
        if name == "TSF_HI":
            return link.tsf_snapshot, RESP_OKAY
        if name == "SP_START":
            return link.sp_start, RESP_OKAY
        if name == "SP_STATUS":
            return int(link.sp is not None), RESP_OKAY
        if name in link.counters:
            return link.counters[name], RESP_OKAY
        return link.registers[name], RESP_OKAY

    def write(self, address, data, strobe=0xF):
        entry, link = self.decode_address(address)
        if entry is None:
            return RESP_SLVERR
        name, kind, _, width = entry
        if kind == "RO":
            return RESP_OKAY

        mask = strobe_mask(strobe)

        def merge(old):
            return ((old & ~mask) | (data & mask)) & width

        if link is None:
            self.registers[name] = merge(self.registers[name])
            return RESP_OKAY

        if name == "NEXT_TBTT":
            link.next_tbtt = merge(link.next_tbtt)
        elif name == "TSF_LO":
            link.tsf_staged = merge(link.tsf_staged)
        elif name == "TSF_HI":
            link.tsf = (merge(link.tsf >> 32) << 32) | link.tsf_staged
            link.prescale_phase = 0
        else:
            link.registers[name] = merge(link.registers[name])

        self.refresh(link)
        return RESP_OKAY

    def access(self, read_address, write_address, data, strobe=0xF):
        """Read and write accepted in the same ctl_clk cycle."""
        read_data, read_resp = self.read(read_address)
        write_resp = self.write(write_address, data, strobe)
        return read_data, read_resp, write_resp

    # ------------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------------

    def core_reset(self):
        for name in self.counters:
            self.counters[name] = 0
        self.scoreboard.clear()
        self.retry.clear()
        self.operations.clear()
        self.backlog.clear()

        for link in self.links:
            link.tsf = 0
            link.prescale_phase = 0
            link.sp = None
            link.sp_start = 0
            link.table.clear_valid()
            link.trunc.clear()
            link.assembler.clear()
            link.cut_port.clear()
            link.quiet_port.clear()
            for name in link.counters:
                link.counters[name] = 0
            self.refresh(link)

    def ctl_reset(self):
        self.reset_registers()
        for link in self.links:
            link.reset_registers()
            self.refresh(link)

    def link_reset(self, index):
        link = self.links[index]
        link.assembler.clear()
        link.trunc.clear()
        link.cut_port.clear()

        # A queued MARK or BlockAck of this link is still in its crossing.
        self.operations = deque(
            operation for operation in self.operations
            if isinstance(operation, Setup) or operation.link != index)
