# Lane receive model
import heapq
import os
import re
from dataclasses import dataclass, field

from . import rs544
from .frames import crc_ok
from .stream import (CW_WORDS, Descrambler, MASK64, TYPE_FROM_NIBBLE,
                     TYPE_ORDERED_SET, TYPE_SOF, TYPE_T0, TYPE_T4,
                     BAD_TERMINATES, WORD_BITS, BLOCKS_PER_CODEWORD, Timeline)

FEC_DELAY = rs544.FEC_DELAY
PACKAGE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                       "rtl", "lane", "igr_lane_pkg.sv")


def package_constant(name, default):
    """A constant of the lane package, so that the model follows its sizing."""
    try:
        with open(PACKAGE) as handle:
            found = re.search(name + r"\s*=\s*(\d+)", handle.read())
    except OSError:
        return default
    return int(found.group(1)) if found else default


MATCH_TERMS = package_constant("MATCH_TERMS", 14)
QUEUE_DEPTH = package_constant("QUEUE_DEPTH", 64)
WINDOW_LINES = package_constant("WINDOW_LINES", 256)
MAX_FRAME_BYTES = 2176
MATCH_BYTES = 32

# Lock feedback, counted from the codeword's first and last input cycle.
# The contract fixes neither, so only hunting-time figures depend on them.
FAIL_FEEDBACK_DELAY = 170
SWEEP_END_DELAY = FEC_DELAY + 3
LOCK_GOOD_CODEWORDS = 3
LOCK_FAILURES = 3
LOSS_OF_LOCK_INVALID = 16
GAP_SPAN_LIMIT = 137

# Register map
LANE_ID_REV = 0x000
LANE_CTRL = 0x001
FILTER = 0x002
DEG_THRESHOLD = 0x003
LOCK_STATUS = 0x004
FEC_LATENCY = 0x005
CW_TOTAL = 0x008
CW_CORRECTED = 0x009
CW_UNCORRECTABLE = 0x00A
SYMBOLS_CORRECTED = 0x00B
FRAMES_GOOD = 0x00C
FRAMES_DROPPED = 0x00D
FRAMES_ABORTED = 0x00E
CRC_ERRORS = 0x00F
ORDERED_SETS = 0x010
TERM_BASE = 0x100
LANE_ID_VALUE = 0x1A4E0001
REVISIONS = ("base", "eco")
LANE_ID_VALUES = {"base": LANE_ID_VALUE, "eco": 0x1A4E0002}
DEG_THRESHOLD_RESET = 15
FILTER_RESET = 0x00018000
COUNTER_NAMES = {
    CW_TOTAL: "cw_total", CW_CORRECTED: "cw_corrected",
    CW_UNCORRECTABLE: "cw_uncorrectable", SYMBOLS_CORRECTED: "symbols_corrected",
    FRAMES_GOOD: "frames_good", FRAMES_DROPPED: "frames_dropped",
    FRAMES_ABORTED: "frames_aborted", CRC_ERRORS: "crc_errors",
    ORDERED_SETS: "ordered_sets",
}

# Codeword and frame status codes
FEC_CLEAN = 0
FEC_CORRECTED = 1
FEC_MARKED = 2
FEC_ROOT_MISS = 3
ABORT_NONE = 0
ABORT_MAX_LENGTH = 1
ABORT_LINE = 2
ABORT_LOSS_OF_LOCK = 3

# Estimated lane delays for register reads and settings (cycles after the
# input cycle of the event); reads near these instants are ambiguous.
FRAME_DONE_DELAY = FEC_DELAY + 40
SOF_DECISION_DELAY = FEC_DELAY + 12
SETTING_MARGIN = 80

# The degree threshold is sampled at the end of the codeword's locator run,
# counted from its first input cycle
THRESHOLD_SAMPLE_DELAY = 172


def term_value_address(term, word):
    return TERM_BASE + 16 * term + word


def term_mask_address(term, word):
    return TERM_BASE + 16 * term + 8 + word


class Registers:
    """Configuration registers of one lane station.

    In revision "eco" DEG_THRESHOLD is a register. The base revision reads
    it as 15 and ignores writes.
    """

    def __init__(self, match_terms=MATCH_TERMS, revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown lane revision {revision}")
        self.match_terms = match_terms
        self.revision = revision
        self.lane_ctrl = 0
        self.filter = FILTER_RESET
        self.deg_threshold = DEG_THRESHOLD_RESET
        self.term_value = [[0] * 8 for _ in range(match_terms)]
        self.term_mask = [[0] * 8 for _ in range(match_terms)]

    def copy(self):
        other = Registers(self.match_terms, self.revision)
        other.lane_ctrl = self.lane_ctrl
        other.filter = self.filter
        other.deg_threshold = self.deg_threshold
        other.term_value = [list(row) for row in self.term_value]
        other.term_mask = [list(row) for row in self.term_mask]
        return other

    def select_mask(self):
        return (1 << self.match_terms) - 1

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == LANE_CTRL:
            self.lane_ctrl = data & 1
        elif address == FILTER:
            self.filter = data & (0x18000 | self.select_mask())
        elif address == DEG_THRESHOLD and self.revision == "eco":
            self.deg_threshold = data & 0xF
        elif TERM_BASE <= address < TERM_BASE + 16 * self.match_terms:
            term, index = divmod(address - TERM_BASE, 16)
            if index < 8:
                self.term_value[term][index] = data
            else:
                self.term_mask[term][index - 8] = data

    def read(self, address):
        if address == LANE_ID_REV:
            return LANE_ID_VALUES[self.revision]
        if address == LANE_CTRL:
            return self.lane_ctrl
        if address == FILTER:
            return self.filter
        if address == DEG_THRESHOLD:
            return self.deg_threshold
        if TERM_BASE <= address < TERM_BASE + 16 * self.match_terms:
            term, index = divmod(address - TERM_BASE, 16)
            if index < 8:
                return self.term_value[term][index]
            return self.term_mask[term][index - 8]
        return None

    def term_words(self, term):
        value = 0
        mask = 0
        for i in range(8):
            value |= self.term_value[term][i] << (32 * i)
            mask |= self.term_mask[term][i] << (32 * i)
        return value, mask

    def hits(self, first_bytes):
        window = int.from_bytes(bytes(first_bytes[:MATCH_BYTES]).ljust(MATCH_BYTES, b"\0"),
                                "little")
        result = 0
        for term in range(self.match_terms):
            value, mask = self.term_words(term)
            if (window & mask) == (value & mask):
                result |= 1 << term
        return result


@dataclass
class Codeword:
    index: int
    first_cycle: int
    last_cycle: int
    epoch: int
    slots: list
    words: list
    status: int = FEC_CLEAN
    corrected_symbols: int = 0
    failed: bool = False
    root_miss: bool = False
    out_words: list = None
    decode: object = None


@dataclass
class LaneBlock:
    kind: str
    payload: int
    timestamp: int
    cycle: int
    order_cycle: int
    codeword: int
    locked: bool


@dataclass
class FrameResult:
    """A frame as the framer ended it, captured or not."""

    timestamp: int
    sof_code: int
    data: bytes
    abort: bool
    abort_reason: int
    eof_code: int
    crc_ok: bool
    hits: int
    fec_status: int
    sof_cycle: int
    end_cycle: int
    captured: bool
    ignored: bool
    terminated: bool

    def descriptor(self):
        word0 = (1 << 60) | (len(self.data) << 48) | self.timestamp
        word1 = (self.hits << 35) | (int(self.crc_ok) << 34) \
            | (int(self.abort) << 33) | (self.abort_reason << 31) \
            | (self.fec_status << 29) | (self.sof_code << 21) \
            | (self.eof_code << 13)
        return word0, word1

    def lines(self):
        """Capture lines (256-bit integers), first line first."""
        word0, word1 = self.descriptor()
        data = bytes(self.data)
        lines = [word0 | (word1 << 64)
                 | (int.from_bytes(data[:16].ljust(16, b"\0"), "little") << 128)]
        for offset in range(16, len(data), 32):
            lines.append(int.from_bytes(data[offset:offset + 32].ljust(32, b"\0"),
                                        "little"))
        return lines


@dataclass
class LaneResult:
    frames: list
    captured: list
    codewords: list
    blocks: list
    counter_events: list
    lock_events: list
    final_lock: dict
    writes: list = field(default_factory=list)
    match_terms: int = MATCH_TERMS
    fec_slots: object = None
    warnings: list = field(default_factory=list)
    revision: str = "base"

    def read(self, address, cycle=None, margin=150):
        """Register value read at cycle, and whether a nearby update makes
        the value depend on lane timing that the contract leaves open."""
        registers = self.registers_at(cycle)
        value = registers.read(address)
        if value is not None:
            return value, False
        if address in COUNTER_NAMES:
            name = COUNTER_NAMES[address]
            near = [e for e in self.counter_changes_near(cycle, margin) if e[1] == name] \
                if cycle is not None else []
            return self.counters(cycle)[name], bool(near)
        if address == LOCK_STATUS:
            near = [e for e in self.lock_events
                    if cycle is not None and abs(e[0] - cycle) <= margin]
            return self.lock_status(cycle), bool(near)
        if address == FEC_LATENCY:
            near = [c for c in self.codewords
                    if cycle is not None and abs(c.first_cycle + FEC_DELAY - cycle) <= 4]
            return self.fec_latency(cycle), bool(near)
        return 0, False

    def registers_at(self, cycle=None):
        registers = Registers(self.match_terms, self.revision)
        for when, address, data in self.writes:
            if cycle is not None and when > cycle:
                break
            registers.write(address, data)
        return registers

    def counters(self, cycle=None):
        values = {name: 0 for name in COUNTER_NAMES.values()}
        for when, name, amount in self.counter_events:
            if cycle is None or when <= cycle:
                values[name] = (values[name] + amount) & 0xFFFFFFFF
        return values

    def counter_changes_near(self, cycle, margin):
        return [event for event in self.counter_events
                if abs(event[0] - cycle) <= margin]

    def lock_status(self, cycle=None):
        locked = False
        slips = 0
        for when, kind in self.lock_events:
            if cycle is not None and when > cycle:
                break
            if kind == "locked":
                locked = True
            elif kind == "hunting":
                locked = False
            elif kind == "slip":
                slips = min(255, slips + 1)
        return int(locked) | (int(not locked) << 1) | (slips << 8)

    def fec_latency(self, cycle=None):
        seen = [c for c in self.codewords
                if cycle is None or c.first_cycle + FEC_DELAY < cycle]
        if not seen:
            return 0
        return FEC_DELAY | (FEC_DELAY << 8)


class LaneModel:
    """Receive side of one lane, from rx words to captured frames.

    cycles: list of (valid, data40), index 0 being the first cycle with the
    lane's reset released (timestamp 1 unless timeline says otherwise).
    writes: [(cycle, address, data)], cycle being the one in which the
    register takes its new value (the station's acknowledgement edge).
    stalls: [(start, stop)] input cycles during which cap_ready stays low
    and which begin with an empty window. Frames whose end is decided in a
    stall share its 64 queue entries and 256 lines, and the rest drop.
    Outside stalls the top is assumed to keep the window from filling.
    revision: "base", or "eco" for the degree-threshold revision.
    """

    def __init__(self, match_terms=MATCH_TERMS, timeline=None, stalls=(), revision="base"):
        if revision not in REVISIONS:
            raise ValueError(f"unknown lane revision {revision}")
        self.match_terms = match_terms
        self.timeline = timeline or Timeline()
        self.stalls = list(stalls)
        self.revision = revision

    def run(self, cycles, writes=(), keep_fec_slots=False):
        writes = sorted(writes)
        self._writes = writes
        codewords, side, lock_events, counters = self._lock_and_decode(cycles)
        self._codewords = codewords
        blocks = self._transcode(codewords, side)
        frames, captured = self._frame(blocks, side, writes, counters)
        result = LaneResult(frames, captured, codewords, blocks, sorted(counters),
                            lock_events, side["final"], writes, self.match_terms,
                            revision=self.revision)
        result.warnings = setting_warnings(frames, writes)
        if self.revision == "eco":
            result.warnings += threshold_warnings(codewords, writes)
        if keep_fec_slots:
            result.fec_slots = self.fec_slots(cycles, codewords, side)
        return result

    # Lock, codeword assembly and decode
    def _lock_and_decode(self, cycles):
        locked = False
        epoch = 0
        good = 0
        failures = 0
        count = 0
        skip = 0
        invalid_run = 0
        current = None
        codewords = []
        pending = []
        sequence = 0
        locked_flags = [False] * len(cycles)
        loss_cycles = []
        slot_codeword = [None] * len(cycles)
        lock_events = []
        counters = []

        def schedule(when, kind, codeword):
            nonlocal sequence
            heapq.heappush(pending, (when, sequence, kind, codeword))
            sequence += 1

        def slip(cycle):
            nonlocal skip, epoch, good
            skip += 1
            epoch += 1
            good = 0
            lock_events.append((cycle, "slip"))

        for cycle, (valid, data) in enumerate(cycles):
            while pending and pending[0][0] <= cycle:
                when, _, kind, codeword = heapq.heappop(pending)
                if kind == "fail":
                    if not locked:
                        if codeword.epoch == epoch:
                            slip(cycle)
                    else:
                        failures += 1
                        if failures >= LOCK_FAILURES:
                            failures = 0
                            locked = False
                            loss_cycles.append(cycle)
                            lock_events.append((cycle, "hunting"))
                            slip(cycle)
                elif kind == "sweep":
                    if codeword.root_miss:
                        schedule(cycle, "fail", codeword)
                        continue
                    if codeword.failed:
                        continue
                    if locked:
                        failures = 0
                    elif codeword.epoch == epoch:
                        good += 1
                        if good >= LOCK_GOOD_CODEWORDS:
                            locked = True
                            failures = 0
                            lock_events.append((cycle, "locked"))

            if valid:
                invalid_run = 0
                if skip:
                    skip -= 1
                else:
                    if count == 0:
                        current = Codeword(len(codewords), cycle, cycle, epoch, [], [])
                    current.slots.append(cycle)
                    current.words.append(data)
                    slot_codeword[cycle] = current.index
                    count += 1
                    if count == CW_WORDS:
                        count = 0
                        current.last_cycle = cycle
                        self._decode(current)
                        codewords.append(current)
                        if current.failed:
                            schedule(current.first_cycle + FAIL_FEEDBACK_DELAY,
                                     "fail", current)
                        schedule(cycle + SWEEP_END_DELAY, "sweep", current)
                        self._count_codeword(current, counters)
                        current = None
            else:
                invalid_run += 1
                if invalid_run == LOSS_OF_LOCK_INVALID:
                    loss_cycles.append(cycle)
                    if locked:
                        lock_events.append((cycle, "hunting"))
                    locked = False
                    good = 0
            locked_flags[cycle] = locked

        # A codeword cut by the end of the input leaves marked
        if current is not None:
            current.last_cycle = None
            current.status = FEC_MARKED
            current.failed = True
            current.out_words = list(current.words)
            codewords.append(current)
        side = {"locked": locked_flags, "loss": loss_cycles,
                "slot_codeword": slot_codeword,
                "final": {"locked": locked, "epoch": epoch}}
        return codewords, side, lock_events, counters

    def _decode(self, codeword):
        span = codeword.last_cycle - codeword.first_cycle + 1
        received = rs544.symbols_from_words(codeword.words)
        threshold = self._registers_at(self._writes, codeword.first_cycle
                                       + THRESHOLD_SAMPLE_DELAY).deg_threshold
        corrected, status = rs544.decode(received, gap_failed=span > GAP_SPAN_LIMIT,
                                         degree_threshold=threshold)
        codeword.decode = status
        codeword.failed = status.failed
        codeword.root_miss = status.root_miss
        codeword.out_words = rs544.words_from_symbols(corrected)
        codeword.corrected_symbols = sum(1 for a, b in zip(received, corrected) if a != b)
        if status.marked:
            codeword.status = FEC_MARKED
        elif status.root_miss:
            codeword.status = FEC_ROOT_MISS
        elif codeword.corrected_symbols:
            codeword.status = FEC_CORRECTED
        else:
            codeword.status = FEC_CLEAN

    @staticmethod
    def _count_codeword(codeword, counters):
        when = codeword.last_cycle + SWEEP_END_DELAY
        counters.append((when, "cw_total", 1))
        if codeword.status == FEC_CORRECTED:
            counters.append((when, "cw_corrected", 1))
        if codeword.status in (FEC_MARKED, FEC_ROOT_MISS):
            counters.append((when, "cw_uncorrectable", 1))
        if codeword.corrected_symbols:
            counters.append((when, "symbols_corrected", codeword.corrected_symbols))

    # Descramble and transcode
    def _transcode(self, codewords, side):
        descrambler = Descrambler()
        blocks = []
        for codeword in codewords:
            words = codeword.out_words
            message = 0
            for w, word in enumerate(words[:129]):
                message |= word << (WORD_BITS * w)
            complete = len(words) == CW_WORDS
            for b in range(BLOCKS_PER_CODEWORD):
                start = 257 * b
                last_word = (start + 256) // WORD_BITS
                if last_word >= len(words):
                    break
                bits = (message >> start) & ((1 << 257) - 1)
                plain = (bits & 1) | (descrambler.descramble(bits >> 1) << 1)
                invalid = codeword.status == FEC_MARKED or not complete
                order_cycle = codeword.slots[last_word]
                locked = side["locked"][order_cycle]
                for kind, payload, offset in split257(plain):
                    if invalid:
                        kind = "X"
                    word = (start + offset) // WORD_BITS
                    cycle = codeword.slots[word]
                    blocks.append(LaneBlock(kind, payload, self.timeline(cycle), cycle,
                                            order_cycle, codeword.index, locked))
        return blocks

    # Framer, match terms and capture
    def _frame(self, blocks, side, writes, counters):
        events = [(block.order_cycle, 1, i) for i, block in enumerate(blocks)]
        events += [(cycle, 0, -1) for cycle in side["loss"]]
        events.sort()
        frames = []
        captured = []
        state = None
        stored = {}

        def settings(cycle):
            return self._registers_at(writes, cycle + SOF_DECISION_DELAY)

        def finish(abort, reason, eof_code, end_cycle, terminated):
            nonlocal state
            data = bytes(state["data"])
            if abort and reason == ABORT_MAX_LENGTH:
                data = data[:MAX_FRAME_BYTES]
            match_cycle = state["match_cycle"] if state["match_cycle"] is not None else end_cycle
            hits = self._registers_at(writes, match_cycle + SOF_DECISION_DELAY).hits(data)
            status = max(state["status"]) if state["status"] else FEC_CLEAN
            frame = FrameResult(
                timestamp=state["timestamp"], sof_code=state["sof"], data=data,
                abort=abort, abort_reason=reason, eof_code=0 if abort else eof_code,
                crc_ok=crc_ok(data), hits=hits, fec_status=status,
                sof_cycle=state["cycle"], end_cycle=end_cycle, captured=False,
                ignored=not state["enabled"], terminated=terminated)
            done = end_cycle + FRAME_DONE_DELAY
            if abort:
                counters.append((done, "frames_aborted", 1))
            if terminated and not frame.crc_ok:
                counters.append((done, "crc_errors", 1))
            if state["enabled"]:
                end_registers = self._registers_at(writes, end_cycle + SOF_DECISION_DELAY)
                keep = bool(end_registers.filter & 0x8000) \
                    or bool(hits & end_registers.filter & end_registers.select_mask())
                if abort and not end_registers.filter & 0x10000:
                    keep = False
                if keep:
                    keep = self._room(frame, stored)
                frame.captured = keep
                counters.append((done, "frames_good" if keep else "frames_dropped", 1))
                if keep:
                    captured.append(frame)
            frames.append(frame)
            state = None

        for order_cycle, kind, index in events:
            if kind == 0:
                if state is not None:
                    finish(True, ABORT_LOSS_OF_LOCK, 0, order_cycle, False)
                continue
            block = blocks[index]
            if block.kind == "C" and block.payload & 0xFF == TYPE_ORDERED_SET:
                counters.append((block.cycle + FRAME_DONE_DELAY, "ordered_sets", 1))
            if state is not None:
                state["status"].append(self._codewords[block.codeword].status)
            if state is None:
                if block.kind == "C" and block.payload & 0xFF == TYPE_SOF:
                    state = self._open(block, settings(block.cycle))
                continue
            if block.kind == "D":
                state["data"] += block.payload.to_bytes(8, "little")
                if state["match_cycle"] is None and len(state["data"]) >= MATCH_BYTES:
                    state["match_cycle"] = block.cycle
                if len(state["data"]) >= MAX_FRAME_BYTES:
                    finish(True, ABORT_MAX_LENGTH, 0, block.cycle, False)
                continue
            if block.kind == "X":
                finish(True, ABORT_LINE, 0, block.cycle, False)
                continue
            block_type = block.payload & 0xFF
            body = block.payload.to_bytes(8, "little")
            if block_type == TYPE_T0:
                finish(False, ABORT_NONE, body[1], block.cycle, True)
            elif block_type == TYPE_T4:
                state["data"] += body[1:5]
                finish(False, ABORT_NONE, body[5], block.cycle, True)
            elif block_type == TYPE_SOF:
                finish(True, ABORT_LINE, 0, block.cycle, False)
                state = self._open(block, settings(block.cycle))
            else:
                # A frame cut by another terminate type still ends by a
                # terminate, so its CRC result counts.
                finish(True, ABORT_LINE, 0, block.cycle, block_type in BAD_TERMINATES)
        return frames, captured

    def _room(self, frame, stored):
        """Queue entry and lines for a frame ending while capture is stalled."""
        end = frame.end_cycle + SOF_DECISION_DELAY
        for stall, (start, stop) in enumerate(self.stalls):
            if start <= end < stop:
                entries, lines = stored.get(stall, (0, 0))
                need = len(frame.lines())
                if entries + 1 > QUEUE_DEPTH or lines + need > WINDOW_LINES:
                    return False
                stored[stall] = (entries + 1, lines + need)
        return True

    def _open(self, block, registers):
        return {"timestamp": block.timestamp, "sof": (block.payload >> 8) & 0xFF,
                "data": bytearray(), "registers": registers, "cycle": block.cycle,
                "enabled": bool(registers.lane_ctrl & 1), "match_cycle": None,
                "status": [self._codewords[block.codeword].status]}

    def _registers_at(self, writes, cycle):
        registers = Registers(self.match_terms, self.revision)
        for when, address, data in writes:
            if cycle is not None and when > cycle:
                break
            registers.write(address, data)
        return registers

    # Per-slot FEC output (out_valid, out_data, out_first, out_mark)
    def fec_slots(self, cycles, codewords, side):
        out = [(0, 0, 0, 0)] * (len(cycles) + FEC_DELAY)
        for codeword in codewords:
            marked = codeword.status == FEC_MARKED
            for k, slot in enumerate(codeword.slots):
                out[slot + FEC_DELAY] = (1, codeword.out_words[k], int(k == 0),
                                         int(marked))
        for cycle, (valid, data) in enumerate(cycles):
            if valid and side["slot_codeword"][cycle] is None:
                out[cycle + FEC_DELAY] = (1, data, 0, 1)
        return out


def setting_warnings(frames, writes, margin=SETTING_MARGIN):
    """Writes that land so close to a frame that it may see either value."""
    warnings = []
    settings = [w for w in writes if w[1] in (LANE_CTRL, FILTER) or w[1] >= TERM_BASE]
    for frame in frames:
        sof = frame.sof_cycle + SOF_DECISION_DELAY
        end = frame.end_cycle + SOF_DECISION_DELAY
        for when, address, _ in settings:
            if frame.ignored and address != LANE_CTRL:
                continue
            last = sof if frame.ignored else end
            if sof - margin < when < last + margin:
                warnings.append(f"write of {address:#05x} at cycle {when} meets the frame "
                                f"at input cycles {frame.sof_cycle}..{frame.end_cycle}")
    return warnings


def threshold_warnings(codewords, writes, margin=SETTING_MARGIN):
    """Threshold writes so close to a codeword's sample point that the old
    and the new value would mark it differently."""
    warnings = []
    changes = [(when, data & 0xF) for when, address, data in writes
               if address == DEG_THRESHOLD]
    for codeword in codewords:
        if codeword.decode is None or codeword.decode.failed:
            continue
        sample = codeword.first_cycle + THRESHOLD_SAMPLE_DELAY
        value = DEG_THRESHOLD_RESET
        seen = set()
        for when, data in changes:
            if when <= sample - margin:
                value = data
            elif when < sample + margin:
                seen.add(data)
        seen.add(value)
        if len({codeword.decode.length > threshold for threshold in seen}) > 1:
            warnings.append(f"threshold write near the codeword at input cycle "
                            f"{codeword.first_cycle} (L = {codeword.decode.length})")
    return warnings


def split257(plain):
    """Transcoded block to four (kind, payload, first bit offset) tuples."""
    if plain & 1:
        return [("D", (plain >> (1 + 64 * k)) & MASK64, 1 + 64 * k)
                for k in range(4)]
    mask = (plain >> 1) & 0xF
    if mask == 0xF:
        return [("X", (plain >> (5 + 64 * k)) & MASK64, 5 + 64 * k)
                for k in range(4)]
    result = []
    position = 5
    first = True
    for k in range(4):
        if (mask >> k) & 1:
            result.append(("D", (plain >> position) & MASK64, position))
            position += 64
        elif first:
            first = False
            carried = (plain >> position) & ((1 << 60) - 1)
            block_type = TYPE_FROM_NIBBLE.get(carried & 0xF, 0)
            payload = block_type | ((carried >> 4) << 8)
            result.append(("C", payload & MASK64, position))
            position += 60
        else:
            result.append(("C", (plain >> position) & MASK64, position))
            position += 64
    return result


def run_lane(cycles, writes=(), match_terms=MATCH_TERMS, timeline=None,
             keep_fec_slots=False, stalls=(), revision="base"):
    """Run one lane over its input cycles and return a LaneResult."""
    model = LaneModel(match_terms, timeline, stalls, revision)
    return model.run(cycles, writes, keep_fec_slots)
