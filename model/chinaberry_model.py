from dataclasses import dataclass, field

BEAT_BYTES = 16
LINES = 1024
MAX_LINES = 128
MAX_BYTES = MAX_LINES * BEAT_BYTES
RING_SLOTS = 64
TABLE_DEPTH = 32
QUEUES = 4
MANAGEMENT = 3
SETTLE_CYCLES = 200
DRAIN_MARGIN = 100
TPIDS = (0x8100, 0x88A8)
ECPRI_ETHERTYPE = 0xAEFE

# register addresses
ID = 0x00
CONFIG = 0x01
STATUS = 0x02
BOUNDS = 0x04
DEADLINE_U = 0x08
DEADLINE_LPU = 0x09
RX_FRAMES = 0x10
TX_FRAMES = 0x14
FULL_DROPS = 0x18
LATE_DROPS_U = 0x1C
LATE_DROPS_LPU = 0x1D
UNMATCHED_DROPS = 0x1E
RUNT_DROPS = 0x1F
TRUNCATED = 0x20
OVERFLOWS = 0x21
CUT_FRAMES = 0x22
PREEMPTIONS = 0x23
ENTRY_BASE = 0x40
ID_VALUE = 0x43424648

COUNTER_NAMES = {
    RX_FRAMES: "RX_FRAMES_0", RX_FRAMES + 1: "RX_FRAMES_1",
    RX_FRAMES + 2: "RX_FRAMES_2", RX_FRAMES + 3: "RX_FRAMES_3",
    TX_FRAMES: "TX_FRAMES_0", TX_FRAMES + 1: "TX_FRAMES_1",
    TX_FRAMES + 2: "TX_FRAMES_2", TX_FRAMES + 3: "TX_FRAMES_3",
    FULL_DROPS: "FULL_DROPS_0", FULL_DROPS + 1: "FULL_DROPS_1",
    FULL_DROPS + 2: "FULL_DROPS_2", FULL_DROPS + 3: "FULL_DROPS_3",
    LATE_DROPS_U: "LATE_DROPS_U", LATE_DROPS_LPU: "LATE_DROPS_LPU",
    UNMATCHED_DROPS: "UNMATCHED_DROPS", RUNT_DROPS: "RUNT_DROPS",
    TRUNCATED: "TRUNCATED", OVERFLOWS: "OVERFLOWS",
    CUT_FRAMES: "CUT_FRAMES", PREEMPTIONS: "PREEMPTIONS",
}

# outcome codes of the case-file format
SENT = "sent"
UNMATCHED = "unmatched"
RUNT = "runt"
FULL = "full"
LATE = "late"
DROP_CODES = {UNMATCHED: 0x10, RUNT: 0x11, FULL: 0x12, LATE: 0x13}


class AmbiguousOutcome(Exception):
    """The outcome depends on when earlier frames leave the egress.

    A stored frame counts as gone only SETTLE_CYCLES after its last line, with
    tx_tready held high. Until then it may be stored or gone, and a frame is
    given an outcome only when both views agree.
    """


@dataclass(frozen=True)
class Classification:
    kind: str                   # "ecpri", "other" or "runt"
    vlan: int = 0
    pcp: int = 0
    eaxc: int = 0
    subframe: int = 0
    slot_id: int = 0
    symbol: int = 0
    tags: int = 0


@dataclass(frozen=True)
class Outcome:
    kind: str
    queue: int = -1
    length: int = 0
    error: bool = False
    data: bytes = b""

    def code(self):
        return self.queue if self.kind == SENT else DROP_CODES[self.kind]


@dataclass
class Entry:
    valid: bool = False
    vlan: int = 0
    vlan_mask: int = 0
    pcp: int = 0
    pcp_mask: int = 0
    queue: int = 0
    eaxc: int = 0
    eaxc_mask: int = 0

    def matches(self, vlan, pcp, eaxc):
        return (self.valid
                and (vlan ^ self.vlan) & self.vlan_mask == 0
                and (pcp ^ self.pcp) & self.pcp_mask == 0
                and (eaxc ^ self.eaxc) & self.eaxc_mask == 0)


@dataclass
class StoredFrame:
    queue: int
    index: int
    start: int
    lines: int
    length: int
    error: bool
    time: int
    data: bytes
    late: bool = False
    since: int = 0


@dataclass
class QueueState:
    write_line: int = 0
    next_index: int = 0
    used_lines: int = 0
    frames: list = field(default_factory=list)


def word(frame, offset):
    if offset + 1 >= len(frame):
        return None
    return frame[offset] << 8 | frame[offset + 1]


def classify(frame):
    """Header fields of a frame, in wire byte order."""
    offset = 12
    tag_offsets = []
    while len(tag_offsets) < 2:
        value = word(frame, offset)
        if value is None:
            return Classification("runt")
        if value not in TPIDS:
            break
        tag_offsets.append(offset)
        offset += 4

    # a third TPID is taken as the EtherType
    ethertype = word(frame, offset)
    if ethertype is None:
        return Classification("runt")
    vlan = pcp = 0
    if tag_offsets:
        tci = word(frame, tag_offsets[-1] + 2)
        vlan = tci & 0xFFF
        pcp = tci >> 13
    if ethertype != ECPRI_ETHERTYPE:
        return Classification("other", vlan, pcp, tags=len(tag_offsets))

    symbol_offset = offset + 13
    if symbol_offset >= len(frame):
        return Classification("runt")
    eaxc = word(frame, offset + 6)
    first = frame[offset + 12]
    second = frame[symbol_offset]
    return Classification(
        "ecpri", vlan, pcp, eaxc,
        subframe=first >> 4,
        slot_id=(first & 0xF) << 2 | second >> 6,
        symbol=second & 0xF,
        tags=len(tag_offsets))


def slot_of(classification, numerology):
    return (classification.subframe * (1 << numerology) + classification.slot_id) % 64


def symbol_period(numerology):
    return 140 * (1 << numerology)


def is_late(frame_time, sym_time, numerology, window):
    current = 14 * (sym_time >> 4) + (sym_time & 0xF)
    period = symbol_period(numerology)
    distance = (current - frame_time) % period
    return window < distance < period // 2


def frame_length_lines(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


class ChinaberryModel:

    def __init__(self):
        self.reset()

    def reset(self):
        self.numerology_field = 0
        self.base = [256 * q for q in range(QUEUES)]
        self.limit = [256 * q + 255 for q in range(QUEUES)]
        self.refused = [False] * QUEUES
        self.window = {1: 14, 2: 14}
        self.entries = [Entry() for _ in range(TABLE_DEPTH)]
        self.counters = {address: 0 for address in COUNTER_NAMES}
        self.queues = [QueueState(write_line=self.base[q]) for q in range(QUEUES)]
        self.sym_time = 0
        self.sent = [[] for _ in range(QUEUES)]
        self.egress_held = False

    @property
    def numerology(self):
        return min(self.numerology_field, 2)

    # register port

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == CONFIG:
            self._require_quiet_uplane("CONFIG")
            self.numerology_field = data & 3
        elif BOUNDS <= address < BOUNDS + QUEUES:
            queue = address - BOUNDS
            if self.queues[queue].frames:
                # Only a held egress keeps a frame surely stored, and a late frame leaves even then.
                if not self.egress_held or all(frame.late for frame in self.queues[queue].frames):
                    raise AmbiguousOutcome(f"bounds of queue {queue} written while it may hold frames")
                self.refused[queue] = True
                return
            self.base[queue] = data & 0x3FF
            self.limit[queue] = data >> 16 & 0x3FF
            self.refused[queue] = False
            self.queues[queue].write_line = self.base[queue]
        elif address in (DEADLINE_U, DEADLINE_LPU):
            self._require_quiet_uplane("DEADLINE")
            self.window[1 if address == DEADLINE_U else 2] = data & 0xFF
        elif address in self.counters:
            self.counters[address] = 0
        elif ENTRY_BASE <= address < ENTRY_BASE + 4 * TABLE_DEPTH and address % 4 != 3:
            entry = self.entries[(address - ENTRY_BASE) // 4]
            part = address % 4
            if part == 0:
                entry.vlan = data & 0xFFF
                entry.vlan_mask = data >> 16 & 0xFFF
            elif part == 1:
                entry.pcp = data & 7
                entry.pcp_mask = data >> 4 & 7
                entry.queue = data >> 16 & 3
                entry.valid = bool(data >> 31)
            else:
                entry.eaxc = data & 0xFFFF
                entry.eaxc_mask = data >> 16

    def read_register(self, address):
        if address == ID:
            return ID_VALUE
        if address == CONFIG:
            return self.numerology_field
        if address == STATUS:
            status = 0
            for queue in range(QUEUES):
                status |= (bool(self.queues[queue].frames) << queue) | (self.refused[queue] << (4 + queue))
            return status
        if BOUNDS <= address < BOUNDS + QUEUES:
            queue = address - BOUNDS
            return self.limit[queue] << 16 | self.base[queue]
        if address == DEADLINE_U:
            return self.window[1]
        if address == DEADLINE_LPU:
            return self.window[2]
        if address in self.counters:
            return self.counters[address]
        if ENTRY_BASE <= address < ENTRY_BASE + 4 * TABLE_DEPTH and address % 4 != 3:
            entry = self.entries[(address - ENTRY_BASE) // 4]
            part = address % 4
            if part == 0:
                return entry.vlan_mask << 16 | entry.vlan
            if part == 1:
                return (entry.valid << 31 | entry.queue << 16
                        | entry.pcp_mask << 4 | entry.pcp)
            return entry.eaxc_mask << 16 | entry.eaxc
        return 0

    def _count(self, address):
        self.counters[address] = (self.counters[address] + 1) & 0xFFFFFFFF

    def _require_quiet_uplane(self, what):
        for queue in (1, 2):
            if self.queues[queue].frames:
                raise AmbiguousOutcome(f"{what} changed while queue {queue} may hold frames")

    def set_sym_time(self, value):
        self._require_quiet_uplane("sym_time")
        self.sym_time = value & 0x3FF

    # table

    def lookup(self, classification):
        for entry in self.entries:
            if entry.matches(classification.vlan, classification.pcp, classification.eaxc):
                return entry.queue
        return None

    # admission

    def region_size(self, queue):
        """Lines of the region, none when the limit is below the base."""
        return max(self.limit[queue] - self.base[queue] + 1, 0)

    def _admission(self, queue):
        held = self.queues[queue].frames
        size = self.region_size(queue)

        def admits(frames):
            lines = sum(frame.lines for frame in frames)
            return size - lines >= MAX_LINES and len(frames) < RING_SLOTS

        if admits(held):
            return True
        if self.egress_held or not admits([]):
            return False
        raise AmbiguousOutcome(
            f"admission to queue {queue} depends on whether earlier frames have left")

    def _step(self, queue, line):
        return self.base[queue] if line == self.limit[queue] else (line + 1) % LINES

    # line input

    def receive(self, frame, cut_after_beats=None, idle_cycles=0):
        """One frame from the line input.

        cut_after_beats gives the number of beats received before an overflow
        marker or eth_in_reset cut the frame, None for a frame that ends with
        tlast. idle_cycles counts the idle clk_eth cycles among its beats.
        """
        frame = bytes(frame)
        cut = cut_after_beats is not None
        if cut:
            frame = frame[:cut_after_beats * BEAT_BYTES]
        beats = frame_length_lines(len(frame)) + idle_cycles

        # a cut after the 128th line finds the frame already truncated
        truncated = len(frame) > MAX_BYTES or cut and cut_after_beats >= MAX_LINES
        outcome = self._classify_and_store(frame, cut and not truncated, truncated)
        self.advance(beats)
        return outcome

    def _classify_and_store(self, frame, cut, truncated):
        classification = classify(frame)
        if classification.kind == "runt":
            self._count(RUNT_DROPS)
            return Outcome(RUNT)
        if classification.kind == "other":
            queue = MANAGEMENT
        else:
            queue = self.lookup(classification)
            if queue is None:
                self._count(UNMATCHED_DROPS)
                return Outcome(UNMATCHED)

        if not self._admission(queue):
            self._count(FULL_DROPS + queue)
            return Outcome(FULL, queue)

        state = self.queues[queue]
        if not state.frames:
            state.write_line = self.base[queue]
        self._count(RX_FRAMES + queue)

        if cut:
            data = frame + bytes(1)
            error = True
            self._count(CUT_FRAMES)
        elif truncated:
            data = frame[:MAX_BYTES]
            error = True
            self._count(TRUNCATED)
        else:
            data = frame
            error = False
        length = len(data)
        lines = frame_length_lines(length)

        slot = slot_of(classification, self.numerology)
        # time counts from the frame's last stored line
        stored = StoredFrame(queue, state.next_index, state.write_line, lines, length,
                             error, 14 * slot + classification.symbol, data, since=-lines)
        if queue in (1, 2):
            stored.late = is_late(stored.time, self.sym_time, self.numerology,
                                  self.window[queue])
        state.next_index = (state.next_index + 1) % RING_SLOTS
        for _ in range(lines):
            state.write_line = self._step(queue, state.write_line)
        state.used_lines += lines
        state.frames.append(stored)

        if stored.late:
            return Outcome(LATE, queue)
        return Outcome(SENT, queue, length, error, data)

    def start_lines(self, queue):
        return [frame.start for frame in self.queues[queue].frames]

    # egress

    def _leave(self, frame):
        if frame.late:
            self._count(LATE_DROPS_U if frame.queue == 1 else LATE_DROPS_LPU)
        else:
            self._count(TX_FRAMES + frame.queue)
            self.sent[frame.queue].append(frame)
        self.queues[frame.queue].used_lines -= frame.lines

    def hold_egress(self, held):
        """With tx_tready held low no stored frame leaves, so admission is exact."""
        self.egress_held = held

    def release_oldest(self, queue):
        self._leave(self.queues[queue].frames.pop(0))
        self.advance(0)

    def advance(self, cycles):
        """Time passes on the line input; settled frames leave.

        A late frame at the head is dropped without the egress, so it leaves
        even while the egress is held.
        """
        for state in self.queues:
            for frame in state.frames:
                frame.since += cycles
            while (state.frames and state.frames[0].since >= SETTLE_CYCLES
                   and (state.frames[0].late or not self.egress_held)):
                self._leave(state.frames.pop(0))

    def stored_lines(self):
        return sum(state.used_lines for state in self.queues)

    def wait(self, cycles):
        """An idle line input for some core cycles, with tx_tready high.

        Every stored frame has left once the egress had a cycle for each of its
        lines plus DRAIN_MARGIN.
        """
        if not self.egress_held and cycles >= DRAIN_MARGIN + self.stored_lines():
            self.drain()
        else:
            self.advance(cycles)

    def drain(self):
        """Every stored frame leaves or is dropped late; returns the lines freed."""
        freed = 0
        for state in self.queues:
            freed += state.used_lines
            while state.frames:
                self._leave(state.frames.pop(0))
        return freed


@dataclass(frozen=True)
class EgressBeat:
    data: bytes
    keep: int
    last: bool
    user: int

    @property
    def queue(self):
        return self.user & 3

    @property
    def continued(self):
        return bool(self.user >> 2 & 1)

    @property
    def incomplete(self):
        return bool(self.user >> 3 & 1)

    @property
    def error(self):
        return bool(self.user >> 4 & 1)


def frame_beats(outcome):
    """Beats of a sent frame as one fragment, with no pre-emption."""
    data = outcome.data
    beats = []
    count = frame_length_lines(len(data))
    for number in range(count):
        chunk = data[number * BEAT_BYTES:(number + 1) * BEAT_BYTES]
        last = number == count - 1
        keep = (1 << len(chunk)) - 1 if last else 0xFFFF
        user = outcome.queue | (outcome.error << 4 if last else 0)
        beats.append(EgressBeat(chunk.ljust(BEAT_BYTES, b"\0"), keep, last, user))
    return beats


def check_egress(beats, expected):
    """Check an egress beat stream against the frames expected per queue.

    expected[q] lists the Outcome of every frame sent on queue q, in admission
    order. Any order across queues that the scheduling rules allow passes.
    Returns the list of violations, empty when the stream is legal.
    """
    problems = []
    pending = [list(frames) for frames in expected]
    current = [None] * QUEUES          # frame in progress per queue: [outcome, bytes, beats]
    fragment_queue = None
    fragment_continued = False
    preempted_by_lower = None

    for position, beat in enumerate(beats):
        queue = beat.queue
        where = f"beat {position} (queue {queue})"

        if fragment_queue is None:
            if preempted_by_lower is not None and queue >= preempted_by_lower:
                problems.append(f"{where}: queue {preempted_by_lower} was pre-empted "
                                f"but the next fragment is not of a higher priority")
            preempted_by_lower = None
            fragment_queue = queue
            fragment_continued = current[queue] is not None
            if current[queue] is None:
                if not pending[queue]:
                    problems.append(f"{where}: no frame expected on this queue")
                    return problems
                current[queue] = [pending[queue].pop(0), bytearray(), 0]
        elif queue != fragment_queue:
            problems.append(f"{where}: fragment of queue {fragment_queue} interrupted "
                            f"without tlast")
            return problems

        outcome, received, count = current[queue]
        if beat.continued != fragment_continued:
            problems.append(f"{where}: continued flag {int(beat.continued)}, "
                            f"expected {int(fragment_continued)}")
        remaining = outcome.length - len(received)
        frame_last = remaining <= BEAT_BYTES
        expected_keep = (1 << remaining) - 1 if frame_last else 0xFFFF
        if beat.keep != expected_keep:
            problems.append(f"{where}: tkeep {beat.keep:04x}, expected {expected_keep:04x}")
        received += beat.data[:min(remaining, BEAT_BYTES)]
        count += 1
        current[queue][1:] = [received, count]

        if frame_last and not beat.last:
            problems.append(f"{where}: frame ends without tlast")
        if not beat.last:
            if beat.incomplete or beat.error:
                problems.append(f"{where}: incomplete or error flag before tlast")
            continue

        if frame_last:
            if beat.incomplete:
                problems.append(f"{where}: incomplete flag on the frame's last beat")
            if beat.error != outcome.error:
                problems.append(f"{where}: error flag {int(beat.error)}, "
                                f"expected {int(outcome.error)}")
            if bytes(received) != outcome.data:
                problems.append(f"{where}: frame data differs from the frame received")
            current[queue] = None
        else:
            if not beat.incomplete:
                problems.append(f"{where}: fragment ends before the frame without "
                                f"the incomplete flag")
            if beat.error:
                problems.append(f"{where}: error flag on an incomplete fragment")
            if count % 4:
                problems.append(f"{where}: pre-emption after {count} beats, "
                                f"not at a 64-byte boundary")
            preempted_by_lower = queue
        fragment_queue = None

    for queue in range(QUEUES):
        if current[queue] is not None:
            problems.append(f"queue {queue}: frame not finished")
        if pending[queue]:
            problems.append(f"queue {queue}: {len(pending[queue])} frames never sent")
    return problems
