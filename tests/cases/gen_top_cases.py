#!/usr/bin/env python3
# Top-level bench cases
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import frames as fc  # noqa: E402
from model import lane as lanemodel  # noqa: E402
from model import rs544  # noqa: E402
from model import stream  # noqa: E402
from model import top as topmodel  # noqa: E402

CASES = ROOT / "tests" / "cases" / "top"
REVISION = "base"
SCRIPT_NAME = "tests/cases/gen_top_cases.py"

# Script operations of the bench
OP_END = 0x00
OP_WRITE = 0x01
OP_READ = 0x02
OP_WAIT_RESPONSES = 0x03
OP_START = 0x04
OP_WAIT_STIMULUS = 0x05
OP_WAIT_CORE = 0x06
OP_DRAIN = 0x07
OP_HOUT_MODE = 0x08
OP_RESET = 0x09
OP_DROPS = 0x0A
OP_CHECK_DROPS = 0x0B
OP_PRESET = 0x0C
OP_FIGURES = 0x0D
OP_CHECK_TRIG_OUT = 0x0E
OP_HIN_GAPS = 0x0F
OP_RESET_ASSERT = 0x10
OP_RESET_RELEASE = 0x11
OP_CDC_RESET = 0x13
OP_BEAT_RESET = 0x14
OP_PRINT = 0x16
OP_RANDOM_RESET = 0x17
OP_WATCHDOG = 0x19
OP_WAIT_LINE = 0x1A
OP_CHECK_LINE = 0x1B
OP_NOISE = 0x1C
OP_CHECK_FIRST_TAKE = 0x1D
OP_CHECK_RECORDS_SENT = 0x1E
OP_STOP_STIMULUS = 0x1F
OP_START_STAMP = 0x20
OP_LATENCY_LIMIT = 0x21

# Expected record flags
META_START = 1 << 63
META_STAMP = 1 << 62
META_CALIBRATE = 1 << 61

# Ready patterns and drop rules
READY_ALWAYS = 0
READY_RANDOM = 1
READY_STALL = 2
READY_BURST = 3
DROPS_NONE = 0
DROPS_ALWAYS = 2

# Resets
CORE = 1
HOST = 2
BOTH = 3
RESET_PS = 24000

# Packets
PACKET_READ = 0
PACKET_WRITE = 1
PACKET_PRESET = 2
PACKET_NONE = 3
TOP = 0

# Lane stream geometry
PREAMBLE_CODEWORDS = 6
LANE_LATENCY = 230
TAIL_INVALID = 40
WINDOW_BLOCKS = 520

# A frame record leaves hout within this many core cycles of its SOF at the lane input when the
# merge and the host link keep up: two spans of the largest frame (2 x 469), the lane's SOF
# latency and the drain of three other lanes' largest frames, with margin
RECORD_LATENCY = 2000

# A frame that gives no record has passed the merge this long after its end at the lane input
MERGE_WAIT = 450

# Last valid word to the end of its codeword's Chien sweep, with margin
FLUSH_CYCLES = 600



def package_value(name):
    """A constant as the lane package sets it."""
    for line in open(ROOT / "rtl" / "lane" / "igr_lane_pkg.sv"):
        if name in line.split("=")[0].split() and "=" in line:
            return int(line.split("=")[1].split(";")[0])
    raise ValueError(f"{name} not found in the lane package")


MATCH_TERMS = package_value("MATCH_TERMS")
LANE_SOF_LATENCY = package_value("LANE_SOF_LATENCY")

# A lane that stops in mid-frame holds the merge until its watermark follows the count again,
# 16 + LANE_SOF_LATENCY cycles after its last word. Its cut frame and the records that waited for
# it then leave within 200 cycles, through the capture window, the merge and the host link.
LOSS_OF_LOCK_LATENCY = 16 + LANE_SOF_LATENCY + 200


def lane_station(index):
    return index + 1


class Case:
    """Stimulus lines, bench script and expected records of one run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.script = []
        self.expect = []
        self.records = 0
        self.scrambler = [0] * 4
        self.tag = 1
        self.next_slot = 0

    # Script
    def op(self, code, arg=0, value=0, mask=0, packet=0):
        self.script.append((code, arg & 0xFFFF, value & 0xFFFFFFFF, mask & 0xFFFFFFFF,
                            packet & 0xFFFFFFFFFFFFFFFF))

    def note(self, text, value=0):
        packet = 0
        for character in text[:8]:
            packet = packet << 8 | ord(character)
        self.op(OP_PRINT, value=value, packet=packet)

    def new_tag(self):
        tag = self.tag
        self.tag += 1
        if self.tag >= 0x3000:
            raise ValueError("tags run into the bench's own range")
        return tag

    def slot(self):
        index = self.next_slot
        self.next_slot += 1
        return index

    @staticmethod
    def packet(op, station, address, tag=0, data=0):
        return (op << 62 | (station & 7) << 59 | (address & 0x7FF) << 48 | (tag & 0x3FFF) << 32
                | (data & 0xFFFFFFFF))

    def write(self, station, address, data):
        self.op(OP_WRITE, packet=self.packet(PACKET_WRITE, station, address, self.new_tag(), data))

    def read(self, station, address, value=0, mask=0xFFFFFFFF, capture=None):
        arg = 0
        if capture is not None:
            arg |= 2 | capture << 8
        self.op(OP_READ, arg, value, mask,
                self.packet(PACKET_READ, station, address, self.new_tag()))

    def sync(self, limit=4000):
        self.read(TOP, topmodel.TOP_ID_REV, topmodel.TOP_ID_VALUE)
        self.op(OP_WAIT_RESPONSES, value=limit)

    def reset(self, which, length_ps=RESET_PS):
        self.op(OP_RESET, which, length_ps)

    def start(self, first, count, phase, at_edge=0, clear=False, wait=False):
        self.op(OP_START, int(clear) | int(wait) << 1 | phase << 8, first, count, at_edge)

    def drain(self, phase, limit=8000, give_up=False):
        self.op(OP_DRAIN, int(give_up), phase, limit)

    def wait_line(self, line):
        self.op(OP_WAIT_LINE, value=line)

    def check_line(self, line):
        self.op(OP_CHECK_LINE, value=line)

    def end(self):
        self.op(OP_END)

    # Expected records
    def expect_record(self, words, phase, line=None, calibrate=False):
        meta = META_START | (phase & 0xFF) << 48
        if line is not None:
            meta |= META_STAMP | line
        if calibrate:
            meta = (meta & ~META_STAMP) | META_CALIBRATE
        self.expect.append((meta, words[0]))
        for word in words[1:]:
            self.expect.append((0, word))
        self.records += 1

    # Stimulus
    def add_lines(self, lane_cycles, trig_changes=()):
        """Append one segment of four lanes' cycles; return its first line."""
        length = max(len(cycles) for cycles in lane_cycles)
        base = len(self.lines)
        changes = dict(trig_changes)
        level = self.trig_level
        for i in range(length):
            data = 0
            valid = 0
            for lane in range(4):
                cycles = lane_cycles[lane]
                if i < len(cycles):
                    bit, word = cycles[i]
                else:
                    bit, word = 0, self.rng.getrandbits(40)
                data |= (word & 0xFFFFFFFFFF) << (40 * lane)
                valid |= (bit & 1) << lane
            if i in changes:
                level = changes[i]
            self.lines.append(level << 164 | valid << 160 | data)
        self.trig_level = level
        return base

    trig_level = 0

    # Files
    def save(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by {SCRIPT_NAME}, run {self.name}; do not edit\n"
        with open(folder / "stimulus.hex", "w") as out:
            out.write(header)
            for line in self.lines:
                out.write(f"{line:042x}\n")
        with open(folder / "script.hex", "w") as out:
            out.write(header)
            for code, arg, value, mask, packet in self.script:
                out.write(f"{code:04x}{arg:04x}{value:08x}{mask:08x}{packet:016x}\n")
        with open(folder / "expect.hex", "w") as out:
            out.write(header)
            for meta, word in self.expect:
                if meta:
                    out.write(f"{meta:016x}{word:016x}\n")
                else:
                    out.write(f"{word:x}\n")
        print(f"{self.name}: {len(self.lines)} stimulus lines, {len(self.script)} script lines, "
              f"{self.records} expected records in {len(self.expect)} words")


class Lanes:
    """Transmit side of the four lanes for one segment (from one reset release)."""

    def __init__(self, case):
        self.case = case
        self.tx = [stream.Transmitter() for _ in range(4)]
        self.phase_of = [dict() for _ in range(4)]
        self.phase = 0
        self.windows = []

    def align(self):
        most = max(t.slots for t in self.tx)
        for t in self.tx:
            while t.slots < most:
                t.idle()

    def idle(self, blocks):
        for t in self.tx:
            t.idle(blocks)

    def pad_codeword(self):
        self.align()
        for t in self.tx:
            t.pad_codeword()

    def preamble(self, codewords=PREAMBLE_CODEWORDS):
        for t in self.tx:
            for _ in range(codewords * stream.SLOTS_PER_CODEWORD):
                t.idle()

    def frame(self, lane, frame, **options):
        index = self.tx[lane].frame(frame, **options)
        self.phase_of[lane][index] = self.phase
        return index

    def window(self, blocks):
        """Idle stretch between two phases; the next frames belong to the next phase."""
        self.align()
        first = self.tx[0].slots
        self.idle(blocks)
        self.windows.append((first, self.tx[0].slots))
        self.phase += 1
        return len(self.windows) - 1


class Segment:
    """Scheduled lanes of one segment and their model results."""

    def __init__(self, case, lanes, gap_spacing=287, gap_jitter=100, errors=None, offsets=None,
                 slips=None, extra_gaps=None, shared_gaps=False, full_rate=False):
        self.case = case
        self.lanes = lanes
        lanes.pad_codeword()

        # The lanes' descramblers keep their history over idle stretches, so each segment
        # continues the scrambler where the last one ended
        self.scrambler = list(case.scrambler)
        self.encoded = [stream.encode(t, self.scrambler[lane]) for lane, t in enumerate(lanes.tx)]
        case.scrambler = [(e.blocks257[-1] >> 199) & stream.MASK58 for e in self.encoded]
        self.streams = []
        rng = case.rng
        shared = None
        for lane in range(4):
            words = len(self.encoded[lane].words)
            if full_rate:
                gaps = stream.phy_gaps(words, rng, spacing=150, jitter=12)
            else:
                gaps = stream.phy_gaps(words, rng, spacing=gap_spacing, jitter=gap_jitter)
            if shared_gaps:
                if shared is None:
                    shared = gaps
                gaps = dict(shared)
            for word, count in ((extra_gaps or {}).get(lane, {})).items():
                gaps[word] = gaps.get(word, 0) + count
            self.streams.append(stream.schedule(
                self.encoded[lane], gaps=gaps, errors=(errors or {}).get(lane),
                offset=(offsets or {}).get(lane, 0), slips=(slips or {}).get(lane), rng=rng))
        self.length = max(len(s.cycles) for s in self.streams) + TAIL_INVALID
        for s in self.streams:
            while len(s.cycles) < self.length:
                s.cycles.append((0, rng.getrandbits(40)))
        self.base = None
        self.trig_changes = []

    def slot_line(self, lane, slot):
        cycle = self.streams[lane].slot_cycle(slot)
        if cycle is None:
            raise ValueError(f"slot {slot} of lane {lane} never reaches the lane")
        return cycle

    def window_lines(self, index):
        """First and last idle line of a window, over all lanes."""
        first, last = self.lanes.windows[index]
        start = max(self.slot_line(lane, first) for lane in range(4))
        end = min(self.slot_line(lane, last - 1) for lane in range(4))
        return start, end

    def trig_rise(self, cycle):
        self.trig_changes.append((cycle, 1))
        self.trig_changes.append((cycle + 1, 0))

    def place(self):
        self.trig_changes.sort()
        self.base = self.case.add_lines([s.cycles for s in self.streams], self.trig_changes)
        return self.base

    def run_lanes(self, writes=None, match_terms=MATCH_TERMS):
        """Run the lane model; writes[lane] = [(cycle, address, data)]."""
        self.results = []
        descrambler = lanemodel.Descrambler
        for lane in range(4):
            history = self.scrambler[lane]
            lanemodel.Descrambler = lambda state=0, history=history: descrambler(history)
            try:
                result = lanemodel.run_lane(self.streams[lane].cycles, (writes or {}).get(lane, ()),
                                            match_terms, revision=REVISION)
            finally:
                lanemodel.Descrambler = descrambler
            for warning in result.warnings:
                print(f"{self.case.name}: lane {lane}: {warning}")
            self.results.append(result)
        return self.results

    def phase_of_cycle(self, cycle):
        phase = 0
        for index in range(len(self.lanes.windows)):
            start, _ = self.window_lines(index)
            if cycle >= start:
                phase = index + 1
        return phase


class TopRun:
    """Merge, exchange table and trigger, run over events in line order."""

    def __init__(self):
        self.table = topmodel.ExchangeTable()
        self.trigger = topmodel.TriggerSequencer()
        self.settings = topmodel.TopSettings()
        self.counters = {"records_sent": 0, "frames_not_captured": 0}
        self.records = []
        self.pulses = 0
        self.pending_trig = []
        self.count = None

    def write(self, address, data):
        if address == topmodel.TRIG_CTRL:
            self.trigger.write_ctrl(self.settings.trig_ctrl, data)
        self.settings.write(address, data)

    def scrub_all(self, now):
        for index in range(topmodel.SETS):
            self.table.scrub(index, now, self.settings.age_limit)

    def events(self, items):
        """items: (line, source, frame, now, phase); return records with meta."""
        items = sorted(items, key=lambda item: (item[0], item[1]))
        out = []
        for line, source, frame, now, phase in items:
            event = topmodel.Event(line, source, frame)
            if source == topmodel.TRIG_SOURCE:
                out.append(("trig", 1, line, phase, None))
                self.counters["records_sent"] += 1
                if self.trigger.step(self.settings, event):
                    out.append(("trig", 2, line, phase, None))
                    self.counters["records_sent"] += 1
                    self.pulses += 1
                continue
            tag, tracked = topmodel.UNTRACKED_TAG, False
            if self.settings.top_ctrl & 1 and len(frame.data) >= topmodel.MIN_TRACKED_BYTES:
                header = fc.Header.unpack(frame.data)
                close = bool(header.f_ctl & fc.F_CTL_LAST_SEQUENCE
                             and header.f_ctl & fc.F_CTL_END_SEQUENCE)
                tag, tracked = self.table.lookup(topmodel.exchange_key(source, frame.data),
                                                 close, now)
            entered = self.trigger.step(self.settings, event, frame.hits)
            if self.trigger.capture(self.settings):
                words = topmodel.frame_record(frame, source, tag, tracked)
                out.append(("frame", words, line, phase, source))
                self.counters["records_sent"] += 1
            else:
                self.counters["frames_not_captured"] += 1
            if entered:
                out.append(("trig", 2, line, phase, None))
                self.counters["records_sent"] += 1
                self.pulses += 1
        return out

    def register(self, address):
        values = {
            topmodel.EXCH_ALLOC: self.table.counters["exch_alloc"],
            topmodel.EXCH_CLOSE: self.table.counters["exch_close"],
            topmodel.EXCH_REPLACED: self.table.counters["exch_replaced"],
            topmodel.EXCH_AGED: self.table.counters["exch_aged"],
            topmodel.RECORDS_SENT: self.counters["records_sent"],
            topmodel.FRAMES_NOT_CAPTURED: self.counters["frames_not_captured"],
            topmodel.TRIG_STATUS: self.trigger.status(),
        }
        return values[address]


def segment_events(segment, stamp=None, trig_lines=(), first_phase=0,
                   only_phase=None):
    """Events of a segment for TopRun: captured frames and trig_in rises."""
    items = []
    for lane in range(4):
        for frame in segment.results[lane].captured:
            line = segment.base + frame.sof_cycle
            phase = first_phase + segment.phase_of_cycle(frame.sof_cycle)
            if only_phase is not None and phase != only_phase:
                continue
            now = stamp(line) if stamp else line
            items.append((line, lane, frame, now, phase))
    for line in trig_lines:
        phase = first_phase + segment.phase_of_cycle(line - segment.base)
        if only_phase is not None and phase != only_phase:
            continue
        items.append((line, topmodel.TRIG_SOURCE, None, stamp(line) if stamp else line, phase))
    return items


def expect_records(case, out, calibrate_lines=()):
    for kind, payload, line, phase, source in out:
        if kind == "frame":
            case.expect_record(payload, phase, line)
        else:
            word = topmodel.trigger_record(payload, 0)[0]
            case.expect_record([word], phase, line, calibrate=(payload == 1 and line in calibrate_lines))


# Traffic
def nvme_traffic(rng, fabric):
    initiators = [0x010100 + 0x100 * i + fabric for i in range(3)]
    targets = [0x020100 + 0x100 * i + fabric for i in range(4)]
    return fc.NvmeTraffic(rng, initiators, targets)


def header(s_id, d_id, ox_id, f_ctl=0, r_ctl=fc.R_CTL_SOLICITED_DATA):
    return fc.Header(r_ctl, d_id, 0, s_id, fc.TYPE_NVME, f_ctl, 0, 0, 0, ox_id, 0xFFFF, 0)


def sized_frame(rng, length, head, sof=fc.SOF_N3, eof=fc.EOF_N):
    return fc.padded_frame(head, length, rng, sof, eof, "sized")


def configure_capture(case, lanes=range(4), enable=1):
    for lane in lanes:
        case.write(lane_station(lane), lanemodel.LANE_CTRL, enable)


def capture_writes():
    return {lane: [(0, lanemodel.LANE_CTRL, 1)] for lane in range(4)}


def flush(case):
    """Let the last codewords finish their sweep before counters are read."""
    case.op(OP_WAIT_STIMULUS)
    case.op(OP_WAIT_CORE, value=FLUSH_CYCLES)


def counter_reads(case, segment, lanes=range(4), names=None, earlier=()):
    """Read every lane counter and compare it with the model, counting earlier segments too."""
    flush(case)
    addresses = names or [lanemodel.CW_TOTAL, lanemodel.CW_CORRECTED, lanemodel.CW_UNCORRECTABLE,
                          lanemodel.SYMBOLS_CORRECTED, lanemodel.FRAMES_GOOD,
                          lanemodel.FRAMES_DROPPED, lanemodel.FRAMES_ABORTED,
                          lanemodel.CRC_ERRORS, lanemodel.ORDERED_SETS]
    for lane in lanes:
        counts = dict(segment.results[lane].counters())
        for part in earlier:
            for name, value in part.results[lane].counters().items():
                counts[name] = (counts[name] + value) & 0xFFFFFFFF
        for address in addresses:
            case.read(lane_station(lane), address, counts[lanemodel.COUNTER_NAMES[address]])
        case.read(lane_station(lane), lanemodel.LOCK_STATUS, segment.results[lane].lock_status())
        case.read(lane_station(lane), lanemodel.FEC_LATENCY, segment.results[lane].fec_latency())


def top_reads(case, top_run, addresses=None):
    for address in addresses or (topmodel.EXCH_ALLOC, topmodel.EXCH_CLOSE,
                                 topmodel.EXCH_REPLACED, topmodel.EXCH_AGED,
                                 topmodel.RECORDS_SENT, topmodel.FRAMES_NOT_CAPTURED):
        case.read(TOP, address, top_run.register(address))


def start_run(case, watchdog):
    case.op(OP_WATCHDOG, value=watchdog)
    case.note(case.name)
    case.reset(BOTH)


# Runs
def build_workload(seed):
    """Four lanes at the full valid rate, FC-NVMe exchanges at the worst record length."""
    case = Case("workload", seed)
    rng = case.rng
    start_run(case, 40000)
    case.op(OP_LATENCY_LIMIT, value=RECORD_LATENCY)
    lanes = Lanes(case)
    lanes.preamble()
    worst = 2172
    for lane in range(4):
        traffic = nvme_traffic(rng, lane)
        exchange = traffic.exchange(write=lane % 2 == 1, data_bytes=4 * 2048)
        for frame in exchange:
            if frame.label == "data":
                frame = fc.resize(frame, worst, rng)
            lanes.frame(lane, frame)
    lanes.align()
    lanes.idle(120)
    segment = Segment(case, lanes, full_rate=True)
    segment.run_lanes(capture_writes())
    base = segment.place()

    case.start(base, segment.length, 0, at_edge=3, clear=True)
    configure_capture(case)
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results if r.captured)
    case.check_line(first_sof - LANE_LATENCY)

    top_run = TopRun()
    out = top_run.events(segment_events(segment))
    expect_records(case, out)
    case.op(OP_WAIT_STIMULUS)
    case.drain(0)

    before = case.slot()
    for _ in range(3):
        case.slot()
    after = case.slot()
    for _ in range(3):
        case.slot()
    latency = case.slot()
    for _ in range(3):
        case.slot()
    case.note("counters")
    flush(case)
    for lane in range(4):
        result = segment.results[lane]
        counts = result.counters()
        case.read(lane_station(lane), lanemodel.CW_TOTAL, counts["cw_total"], capture=after + lane)
        case.read(lane_station(lane), lanemodel.FEC_LATENCY, result.fec_latency(), capture=latency + lane)
    counter_reads(case, segment)
    top_reads(case, top_run)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.op(OP_FIGURES, before, after, latency)
    case.end()
    return case



def window_step(case, segment, index, done_phase, settings, limit=20000):
    """Drain the records before a window, apply its settings, and check the timing."""
    start, end = segment.window_lines(index)
    case.wait_line(segment.base + start + MERGE_WAIT)
    case.drain(done_phase, limit)
    settings()
    case.sync()
    case.check_line(segment.base + end)


def error_pattern(rng, want):
    """Symbol errors that give the wanted decoder outcome (they act on any codeword)."""
    while True:
        count = rng.choice((16, 17, 18, 20))
        pattern = stream.random_errors(rng, count)
        received = [0] * rs544.N
        for position, value in pattern:
            received[position] ^= value
        _, status = rs544.decode(received)
        outcome = "marked" if status.marked else "root_miss" if status.root_miss else "corrected"
        if outcome == want:
            return pattern


def fill_traffic(lanes, lane, traffic, until_slot, smallest=20, largest=120, idles=3):
    """FC-NVMe frames of assorted lengths until the lane reaches a slot."""
    rng = traffic.rng
    while lanes.tx[lane].slots < until_slot:
        for frame in traffic.exchange(write=rng.random() < 0.5, data_bytes=1024):
            lanes.frame(lane, fc.resize(frame, 4 * rng.randrange(smallest, largest), rng), idles=idles)
            if lanes.tx[lane].slots >= until_slot:
                return


def lanes_mix_part(case, top_run, phase_base, earlier):
    """Largest frames on one lane, then on three aligned lanes, smallest frames on the rest."""
    rng = case.rng
    case.op(OP_LATENCY_LIMIT, value=RECORD_LATENCY)
    lanes = Lanes(case)
    lanes.preamble()

    def minimum_frames(lane, until):
        while lanes.tx[lane].slots < until:
            lanes.frame(lane, fc.minimum_frame(rng))

    # Lane 0 largest FC frames, lanes 1 to 3 smallest frames
    for _ in range(2):
        lanes.frame(0, fc.maximum_frame(rng))
    for lane in (1, 2, 3):
        minimum_frames(lane, lanes.tx[0].slots)
    lanes.window(WINDOW_BLOCKS)

    # Lanes 0 to 2 framer-maximum frames with aligned SOFs, lane 3 smallest frames
    lanes.align()
    for _ in range(2):
        for lane in (0, 1, 2):
            lanes.frame(lane, fc.maximum_frame(rng, length=2176))
    minimum_frames(3, lanes.tx[0].slots)
    lanes.align()
    lanes.idle(160)

    segment = Segment(case, lanes, shared_gaps=True, full_rate=True)
    segment.run_lanes(capture_writes())
    base = segment.place()
    case.start(base, segment.length, phase_base)
    configure_capture(case)
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results)
    case.check_line(first_sof - LANE_LATENCY)

    out = top_run.events(segment_events(segment, stamp=top_run.count, first_phase=phase_base))
    expect_records(case, out)
    case.note("single")
    case.drain(phase_base)
    case.note("aligned")
    case.op(OP_WAIT_STIMULUS)
    case.drain(phase_base + 1)
    counter_reads(case, segment, earlier=earlier)
    top_reads(case, top_run)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.op(OP_LATENCY_LIMIT, value=0)
    return segment


def fec_part(case, top_run, phase_base, earlier):
    """Correctable and uncorrectable codewords, lock with an offset, loss of lock and relock."""
    rng = case.rng
    search = random.Random(9)
    lanes = Lanes(case)
    lanes.preamble(7)
    first = PREAMBLE_CODEWORDS + 1
    cw_slots = stream.SLOTS_PER_CODEWORD
    lost = first + 6
    for lane in range(4):
        traffic = nvme_traffic(rng, lane)
        if lane == 3:
            lanes.tx[3].idle(6 * cw_slots)
        if lane == 2:
            fill_traffic(lanes, 2, traffic, (lost - 4) * cw_slots)
            lanes.tx[2].idle((lost + 9) * cw_slots - lanes.tx[2].slots)
        fill_traffic(lanes, lane, traffic, (first + 17) * cw_slots)
    lanes.align()
    lanes.idle(120)

    # Codewords of each lane that carry frames
    lanes.pad_codeword()
    codewords = [len(t.units) // stream.SLOTS_PER_CODEWORD for t in lanes.tx]
    first = PREAMBLE_CODEWORDS + 1
    errors = {lane: {} for lane in range(4)}

    # Lane 0: 1 to 15 symbol errors at random places
    for count in range(1, 16):
        errors[0][first + count - 1] = stream.random_errors(rng, count)

    # Lane 1: corner positions, then one root miss and one length or degree mark
    corners = [
        [(position, rng.randrange(1, 1024)) for position in range(514, 544)][:15],
        [(position, rng.randrange(1, 1024)) for position in range(15)],
        [(position, rng.randrange(1, 1024)) for position in range(508, 523)],
        [(0, 0x3FF)],
        [(543, 0x001)],
        [(position, 0x3FF) for position in range(0, 544, 37)][:15],
    ]
    for k, pattern in enumerate(corners):
        errors[1][first + k] = pattern
    errors[1][first + 7] = error_pattern(search, "root_miss")
    errors[1][first + 9] = error_pattern(search, "marked")

    # Lane 2: three uncorrectable codewords in a row take the lock, one extra word realigns it
    for k in range(3):
        errors[2][lost + k] = error_pattern(search, "root_miss")
    realign = (lost + 4) * stream.CW_WORDS + 134
    slips = {2: {realign: "repeat"}}

    # Lane 3: locks from a two-word slip, then one codeword marked by the gap rule
    offsets = {3: stream.CW_WORDS - 2}
    gap_codeword = first + 12
    extra_gaps = {3: {gap_codeword * stream.CW_WORDS + 40: 1, gap_codeword * stream.CW_WORDS + 90: 1}}
    for lane in range(4):
        for index in list(errors[lane]):
            if index >= codewords[lane]:
                raise ValueError(f"lane {lane} has no codeword {index}")

    segment = Segment(case, lanes, errors=errors, offsets=offsets, slips=slips,
                      extra_gaps=extra_gaps)

    # Lane 3 captures only once locked, lane 2 not while it loses and regains the lock
    lane3_on = 11 * stream.CW_WORDS
    lane2_off = (lost - 4) * stream.CW_WORDS + 360
    lane2_on = (lost + 8) * stream.CW_WORDS
    writes = capture_writes()
    writes[3] = [(lane3_on, lanemodel.LANE_CTRL, 1)]
    writes[2] += [(lane2_off, lanemodel.LANE_CTRL, 0), (lane2_on, lanemodel.LANE_CTRL, 1)]
    segment.run_lanes(writes)
    base = segment.place()
    configure_capture(case, lanes=(3,), enable=0)
    case.sync()
    case.start(base, segment.length, phase_base)
    configure_capture(case, lanes=range(3))
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results if r.captured)
    case.check_line(first_sof - LANE_LATENCY)

    def first_after(lane, cycle):
        return min(f.sof_cycle for f in segment.results[lane].frames if f.sof_cycle > cycle)

    steps = [(lane2_off, 2, 0, lost * stream.CW_WORDS),
             (lane3_on, 3, 1, first_after(3, lane3_on)),
             (lane2_on, 2, 1, first_after(2, lane2_on))]
    out = top_run.events(segment_events(segment, stamp=top_run.count, first_phase=phase_base))
    expect_records(case, out)
    for cycle, lane, enable, deadline in sorted(steps):
        case.wait_line(base + cycle)
        case.write(lane_station(lane), lanemodel.LANE_CTRL, enable)
        case.sync()
        case.check_line(base + deadline)
    case.op(OP_WAIT_STIMULUS)
    case.drain(phase_base)
    for lane in range(4):
        case.read(lane_station(lane), lanemodel.DEG_THRESHOLD, 15)
    counter_reads(case, segment, lanes=(0, 1), earlier=earlier)

    # Counts of codewords decoded while hunting depend on when a slip acts, which is not specified
    exact = [lanemodel.CW_TOTAL, lanemodel.FRAMES_GOOD, lanemodel.FRAMES_DROPPED]
    for lane in (2, 3):
        counts = dict(segment.results[lane].counters())
        for part in earlier:
            for name, value in part.results[lane].counters().items():
                counts[name] += value
        for address in exact:
            case.read(lane_station(lane), address, counts[lanemodel.COUNTER_NAMES[address]])
        case.read(lane_station(lane), lanemodel.LOCK_STATUS, segment.results[lane].lock_status())
        case.read(lane_station(lane), lanemodel.FEC_LATENCY, segment.results[lane].fec_latency())
    top_reads(case, top_run)
    case.op(OP_WAIT_RESPONSES, value=20000)
    return segment


def limits_part(case, top_run, phase_base, earlier):
    """Maximum length, short frames, frames without a valid end, and rx_valid stopping."""
    rng = case.rng
    lanes = Lanes(case)
    lanes.preamble()

    # Lane 0: around the framer maximum
    head = header(0x010100, 0x020100, 0x1234, fc.F_CTL_RESPONDER)
    for length in (2168, 2172, 2176):
        lanes.frame(0, sized_frame(rng, length, head))
    lanes.frame(0, fc.raw_frame(bytes(rng.getrandbits(8) for _ in range(2200))))
    lanes.frame(0, sized_frame(rng, 2176, head), terminate=stream.TYPE_T0)

    # Lane 1: short frames
    for length in (0, 4, 8, 12, 16, 20, 24, 28, 32, 36, 40):
        data = fc.make_frame(header(0x010200, 0x020200, 0x2000 + length), b"").data
        if length < 28:
            data = bytes(rng.getrandbits(8) for _ in range(length))
        else:
            data = sized_frame(rng, length, header(0x010200, 0x020200, 0x2000 + length)).data
        lanes.frame(1, fc.raw_frame(data))

    # Lane 2: frames that end without a valid terminate
    open_frame = sized_frame(rng, 96, header(0x010300, 0x020300, 0x3001))
    lanes.frame(2, open_frame, terminate="none", idles=3)
    lanes.frame(2, open_frame, terminate="none", idles=0)
    lanes.frame(2, sized_frame(rng, 64, header(0x010300, 0x020300, 0x3002)))
    lanes.frame(2, sized_frame(rng, 64, header(0x010300, 0x020300, 0x3003)), terminate=0x99)
    lanes.frame(2, sized_frame(rng, 64, header(0x010300, 0x020300, 0x3004)), terminate=0xE1)
    lanes.frame(2, sized_frame(rng, 64, header(0x010300, 0x020300, 0x3005)), terminate="none",
                idles=0)
    lanes.tx[2].ordered_set()
    lanes.tx[2].idle(3)
    lanes.frame(2, sized_frame(rng, 64, header(0x010300, 0x020300, 0x3006)), terminate="none",
                idles=0)
    lanes.tx[2].control(0x2D, b"\x01\x02\x03", "control")
    lanes.tx[2].idle(3)
    lanes.frame(2, sized_frame(rng, 64, header(0x010300, 0x020300, 0x3007)), terminate="none",
                idles=0)
    lanes.tx[2].data(rng.getrandbits(64))
    lanes.tx[2].align(0)
    lanes.tx[2].raw257((0xF << 1) | rng.getrandbits(252) << 5)
    lanes.tx[2].idle(3)
    lanes.tx[2].ordered_set(count=4)
    lanes.frame(2, sized_frame(rng, 128, header(0x010300, 0x020300, 0x3008)))

    # Lane 3: rx_valid stops for 15 cycles inside a codeword, then for 16 between two
    t3 = lanes.tx[3]
    t3.align_slot(40)
    stop15 = lanes.frame(3, sized_frame(rng, 400, header(0x010400, 0x020400, 0x4001)))
    t3.idle(300)
    t3.align_slot(60)
    stop16 = lanes.frame(3, sized_frame(rng, 400, header(0x010400, 0x020400, 0x4002)))
    t3.idle(6 * stream.SLOTS_PER_CODEWORD)
    for k in range(4):
        lanes.frame(3, sized_frame(rng, 128, header(0x010400, 0x020400, 0x4003 + k)))

    lanes.align()
    for lane in range(4):
        for _ in range(3):
            lanes.frame(lane, sized_frame(rng, 60, header(0x010500 + lane, 0x020500, 0x5000 + lane)))
    window = lanes.window(WINDOW_BLOCKS)

    # After the window: lane 2 drops aborted frames, lane 1 keeps only term 0 hits
    for k in range(3):
        lanes.frame(2, sized_frame(rng, 64, header(0x010300, 0x020300, 0x3100 + k)), terminate=0x99)
        lanes.frame(2, sized_frame(rng, 64, header(0x010300, 0x020300, 0x3200 + k)))
    for k in range(4):
        lanes.frame(1, sized_frame(rng, 64, header(0x010200, 0x020200, 0x2100 + k,
                                                   r_ctl=fc.R_CTL_UNSOLICITED_COMMAND if k % 2
                                                   else fc.R_CTL_SOLICITED_DATA)))
    lanes.align()
    lanes.idle(160)

    lanes.pad_codeword()
    encoded3 = stream.encode(lanes.tx[3])
    stop_words = {}
    for index, cycles, word_in_codeword in ((stop15, 15, 3), (stop16, 16, 0)):
        sent = lanes.tx[3].frames[index]
        codeword = encoded3.slot_word[sent.end_slot] // stream.CW_WORDS
        stop_words[codeword * stream.CW_WORDS + word_in_codeword] = cycles
    segment = Segment(case, lanes, extra_gaps={3: stop_words})

    # Settings of the window
    start, end = segment.window_lines(window)
    middle = (start + end) // 2
    writes = capture_writes()
    writes[2].append((middle, lanemodel.FILTER, 0x8000))
    writes[1].append((middle, lanemodel.FILTER, 0x0001))
    writes[1].append((middle, lanemodel.term_value_address(0, 0), fc.R_CTL_UNSOLICITED_COMMAND))
    writes[1].append((middle, lanemodel.term_mask_address(0, 0), 0xFF))
    segment.run_lanes(writes)
    base = segment.place()
    case.start(base, segment.length, phase_base)
    configure_capture(case)
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results if r.captured)
    case.check_line(first_sof - LANE_LATENCY)

    out = top_run.events(segment_events(segment, stamp=top_run.count, first_phase=phase_base))
    expect_records(case, out)

    def settings():
        case.write(lane_station(2), lanemodel.FILTER, 0x8000)
        case.write(lane_station(1), lanemodel.FILTER, 0x0001)
        case.write(lane_station(1), lanemodel.term_value_address(0, 0), fc.R_CTL_UNSOLICITED_COMMAND)
        case.write(lane_station(1), lanemodel.term_mask_address(0, 0), 0xFF)

    window_step(case, segment, window, phase_base, settings)
    case.op(OP_WAIT_STIMULUS)
    case.drain(phase_base + 1)
    counter_reads(case, segment, earlier=earlier)
    top_reads(case, top_run)
    case.op(OP_WAIT_RESPONSES, value=20000)

    # Back to the reset settings
    case.write(lane_station(1), lanemodel.FILTER, 0x18000)
    case.write(lane_station(2), lanemodel.FILTER, 0x18000)
    case.write(lane_station(1), lanemodel.term_value_address(0, 0), 0)
    case.write(lane_station(1), lanemodel.term_mask_address(0, 0), 0)
    case.sync()
    return segment



def distinct_keys(rng, count, used_sets, lane):
    """Originator headers (S_ID, D_ID, OX_ID) of a lane whose exchanges take unused sets."""
    result = []
    while len(result) < count:
        s_id = 0x010100 + rng.randrange(256)
        d_id = 0x020100 + rng.randrange(256)
        ox_id = rng.randrange(0x10000)
        key = lane << 64 | s_id << 40 | d_id << 16 | ox_id
        index = topmodel.set_index(key)
        if index in used_sets:
            continue
        used_sets.add(index)
        result.append((s_id, d_id, ox_id))
    return result


def host_part(case, top_run, phase_base, earlier):
    """Random and full back-pressure, drops counted, null fill after quiet records."""
    rng = case.rng
    lanes = Lanes(case)
    lanes.preamble()
    used = set()
    keys = [distinct_keys(rng, 12, used, lane) for lane in range(4)]

    def keyed_frame(lane, length):
        s_id, d_id, ox_id = rng.choice(keys[lane])
        head = header(s_id, d_id, ox_id, fc.F_CTL_END_SEQUENCE)
        return sized_frame(rng, length, head)

    # Phase 0: assorted lengths under random ready
    start_slot = lanes.tx[0].slots
    for lane in range(4):
        while lanes.tx[lane].slots < start_slot + 900:
            lanes.frame(lane, keyed_frame(lane, 4 * rng.randrange(7, 60)))
    lanes.align()
    window_random = lanes.window(WINDOW_BLOCKS)

    # Phase 1: smallest frames while the link stops
    start_slot = lanes.tx[0].slots
    for lane in range(4):
        while lanes.tx[lane].slots < start_slot + 1100:
            lanes.frame(lane, keyed_frame(lane, 28))
    window_stall = lanes.window(500)

    # Phases 2 to 4: one quiet frame each, its record must leave without help
    quiet_windows = []
    for k, (lane, length) in enumerate(((0, 28), (2, 36), (3, 44))):
        lanes.frame(lane, keyed_frame(lane, length))
        quiet_windows.append(lanes.window(300))
    lanes.idle(60)

    segment = Segment(case, lanes)
    segment.run_lanes(capture_writes())
    base = segment.place()
    case.start(base, segment.length, phase_base)
    configure_capture(case)
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results if r.captured)
    case.check_line(first_sof - LANE_LATENCY)

    out = top_run.events(segment_events(segment, stamp=top_run.count, first_phase=phase_base))
    expect_records(case, out)

    case.note("random")
    case.op(OP_DROPS, value=DROPS_ALWAYS)
    case.op(OP_HOUT_MODE, READY_RANDOM, 350)
    case.op(OP_HIN_GAPS, value=500)
    for lane in range(4):
        case.read(lane_station(lane), lanemodel.LANE_ID_REV, lanemodel.LANE_ID_VALUES[REVISION])
        case.read(TOP, topmodel.HOST_STATUS, 0, 0xFFFFFF00)
    start, end = segment.window_lines(window_random)
    case.wait_line(base + start)
    case.op(OP_HOUT_MODE, READY_BURST, 12, 20)
    case.drain(phase_base, 30000, give_up=True)
    case.op(OP_HOUT_MODE, READY_ALWAYS)

    case.note("stall")
    case.op(OP_HOUT_MODE, READY_STALL)
    start, end = segment.window_lines(window_stall)
    case.wait_line(base + start - 150)
    case.op(OP_HOUT_MODE, READY_ALWAYS)
    case.drain(phase_base + 1, 30000, give_up=True)

    case.note("quiet")
    case.op(OP_DROPS, value=DROPS_NONE)
    for k, index in enumerate(quiet_windows):
        start, end = segment.window_lines(index)
        case.wait_line(base + start)
        case.drain(phase_base + 2 + k, 1500)
    case.op(OP_WAIT_STIMULUS)

    # Count what the link lost
    drops = case.slot()
    for _ in range(3):
        case.slot()
    sent = case.slot()
    for lane in range(4):
        case.read(lane_station(lane), lanemodel.FRAMES_DROPPED, 0, 0, capture=drops + lane)
    case.read(TOP, topmodel.RECORDS_SENT, 0, 0, capture=sent)
    case.read(TOP, topmodel.HOST_STATUS, 0)
    case.op(OP_WAIT_RESPONSES, value=20000)
    model_drops = 0
    for lane in range(4):
        dropped = sum(part.results[lane].counters()["frames_dropped"] for part in [segment] + earlier)
        model_drops |= dropped << (8 * lane)
    case.op(OP_CHECK_DROPS, drops, model_drops)
    case.op(OP_CHECK_RECORDS_SENT, sent)
    return segment


def config_registers(case, records_sent):
    """Every station's registers, reserved and read-only addresses; returns the terms written."""
    rng = case.rng
    case.op(OP_HIN_GAPS, value=400)
    case.op(OP_HOUT_MODE, READY_RANDOM, 600)
    terms = MATCH_TERMS
    select = (1 << terms) - 1

    case.note("reset")
    top_reset = {topmodel.TOP_ID_REV: topmodel.TOP_ID_VALUE, topmodel.TOP_CTRL: 3,
                 topmodel.AGE_LIMIT: 0x3FFFF, topmodel.SCRUB_INTERVAL: 64, topmodel.TRIG_CTRL: 0,
                 topmodel.POST_COUNT: 0, topmodel.TRIG_STATUS: 0, 0x008: 0, 0x009: 0, 0x00A: 0,
                 topmodel.EXCH_ALLOC: 0, topmodel.EXCH_CLOSE: 0, topmodel.EXCH_REPLACED: 0,
                 topmodel.EXCH_AGED: 0, topmodel.RECORDS_SENT: records_sent, topmodel.FRAMES_NOT_CAPTURED: 0,
                 topmodel.HOST_STATUS: 0, 0x007: 0, 0x00B: 0, 0x00F: 0, 0x017: 0, 0x100: 0, 0x7FF: 0}
    for address, value in top_reset.items():
        case.read(TOP, address, value)
    lane_reset = {lanemodel.LANE_ID_REV: lanemodel.LANE_ID_VALUES[REVISION], lanemodel.LANE_CTRL: 0,
                  lanemodel.FILTER: 0x18000, lanemodel.DEG_THRESHOLD: 15,
                  lanemodel.LOCK_STATUS: 2, lanemodel.FEC_LATENCY: 0, 0x006: 0, 0x007: 0, 0x011: 0,
                  0x0FF: 0, 0x7FF: 0}
    for address in range(lanemodel.CW_TOTAL, lanemodel.ORDERED_SETS + 1):
        lane_reset[address] = 0
    for lane in range(4):
        for address, value in lane_reset.items():
            case.read(lane_station(lane), address, value)
        for term in (0, terms - 1):
            case.read(lane_station(lane), lanemodel.term_value_address(term, 0), 0)
            case.read(lane_station(lane), lanemodel.term_mask_address(term, 7), 0)
    for station in (5, 6, 7):
        for address in (0x000, 0x001, 0x002, 0x100):
            case.read(station, address, 0)

    case.note("write")
    # Writable fields, each written with all ones and read back
    top_fields = {topmodel.AGE_LIMIT: 0x3FFFF, topmodel.SCRUB_INTERVAL: 0xFFFF,
                  topmodel.POST_COUNT: 0xFFFF, 0x008: 0x1FFFFF, 0x009: 0x1FFFFF, 0x00A: 0x1FFFFF,
                  topmodel.TOP_CTRL: 3}
    for address, width in top_fields.items():
        case.write(TOP, address, 0xFFFFFFFF)
        case.read(TOP, address, width)
        value = rng.getrandbits(32)
        case.write(TOP, address, value)
        case.read(TOP, address, value & width)
    case.write(TOP, topmodel.TRIG_CTRL, 0xFFFFFFF8)
    case.read(TOP, topmodel.TRIG_CTRL, 0)
    case.write(TOP, topmodel.TRIG_CTRL, 0x6)
    case.read(TOP, topmodel.TRIG_CTRL, 0x6)

    # Read-only and unmapped addresses ignore writes
    for address in (topmodel.TOP_ID_REV, topmodel.TRIG_STATUS, topmodel.EXCH_ALLOC,
                    topmodel.RECORDS_SENT, topmodel.HOST_STATUS, 0x007):
        case.write(TOP, address, 0x5A5A5A5A)
    case.read(TOP, topmodel.TOP_ID_REV, topmodel.TOP_ID_VALUE)
    case.read(TOP, topmodel.TRIG_STATUS, 0)
    case.read(TOP, topmodel.EXCH_ALLOC, 0)
    case.read(TOP, topmodel.RECORDS_SENT, records_sent)
    case.read(TOP, 0x007, 0)
    for station in (5, 6, 7):
        case.write(station, lanemodel.LANE_CTRL, 1)
        case.write(station, lanemodel.FILTER, 0)

    written = {lane: {} for lane in range(4)}
    for lane in range(4):
        station = lane_station(lane)
        case.write(station, lanemodel.LANE_CTRL, 0xFFFFFFFE)
        case.read(station, lanemodel.LANE_CTRL, 0)
        case.write(station, lanemodel.FILTER, 0xFFFFFFFF)
        case.read(station, lanemodel.FILTER, 0x18000 | select)
        threshold = lanemodel.Registers(terms, REVISION)
        for value in (0, 0xFFFFFFF3):
            case.write(station, lanemodel.DEG_THRESHOLD, value)
            threshold.write(lanemodel.DEG_THRESHOLD, value)
            case.read(station, lanemodel.DEG_THRESHOLD, threshold.read(lanemodel.DEG_THRESHOLD))

        # Restore the threshold where it took the writes, since the later traffic runs at reset
        if threshold.read(lanemodel.DEG_THRESHOLD) != lanemodel.DEG_THRESHOLD_RESET:
            case.write(station, lanemodel.DEG_THRESHOLD, lanemodel.DEG_THRESHOLD_RESET)
            case.read(station, lanemodel.DEG_THRESHOLD, lanemodel.DEG_THRESHOLD_RESET)

        for address in (lanemodel.LANE_ID_REV, lanemodel.LOCK_STATUS, lanemodel.FEC_LATENCY,
                        lanemodel.CW_TOTAL, lanemodel.FRAMES_GOOD, lanemodel.ORDERED_SETS, 0x011):
            case.write(station, address, 0xFFFFFFFF)
            case.read(station, address, lane_reset.get(address, 0))
        for term in sorted({0, 1, terms // 2, terms - 1}):
            for word in range(8):
                for address in (lanemodel.term_value_address(term, word),
                                lanemodel.term_mask_address(term, word)):
                    if rng.random() < 0.4 or word in (0, 7):
                        value = rng.getrandbits(32)
                        case.write(station, address, value)
                        written[lane][address] = value
        for address, value in written[lane].items():
            case.read(station, address, value)
        for term in (terms, 15):
            case.write(station, lanemodel.TERM_BASE + 16 * term, 0xFFFFFFFF)
            case.read(station, lanemodel.TERM_BASE + 16 * term, 0)
        case.write(station, lanemodel.FILTER, 0x18000)
        case.read(station, lanemodel.FILTER, 0x18000)
    for station in (5, 6, 7):
        case.read(station, lanemodel.LANE_CTRL, 0)

    # No-operation and unused fields give no response
    for _ in range(3):
        case.op(OP_WRITE, packet=case.packet(PACKET_NONE, rng.randrange(8), rng.getrandbits(11),
                                             case.new_tag(), rng.getrandbits(32)))
    case.op(OP_WAIT_RESPONSES, value=60000)
    return written, top_reset


def term_window(rng, lane):
    """First 32 bytes of the frames that check every term word of a lane. Lane 1 keeps frames
    that hit term 0 and lane 2 those that hit term 1, so the R_CTL and TYPE bytes follow them."""
    window = bytearray(rng.getrandbits(8) for _ in range(32))
    window[0] = fc.R_CTL_SOLICITED_DATA if lane == 2 else fc.R_CTL_UNSOLICITED_COMMAND
    window[8] = fc.TYPE_NVME
    return bytes(window)


def term_frames(window):
    """The window itself, then the window with byte 4w+1 changed, once for each term word w."""
    frames = []
    for word in [None] + list(range(8)):
        body = bytearray(window) + bytes(4)
        if word is not None:
            body[4 * word + 1] ^= 0x5A
        body = bytes(body)
        frames.append(fc.Frame(body + fc.crc32(body).to_bytes(4, "little"), fc.SOF_N3, fc.EOF_T,
                               "terms"))
    return frames


def config_terms(case, top_reset):
    """Restore the top, then program every term word and the filters that the traffic exercises.
    Terms that no filter uses compare the whole window against the lane's term frames."""
    terms = MATCH_TERMS
    case.note("terms")
    for address in (topmodel.TOP_CTRL, topmodel.AGE_LIMIT, topmodel.SCRUB_INTERVAL, topmodel.POST_COUNT,
                    0x008, 0x009, 0x00A, topmodel.TRIG_CTRL):
        case.write(TOP, address, top_reset[address])
    writes = {lane: [] for lane in range(4)}

    def term(lane, index, data, mask):
        """Term over the first 32 bytes: data and mask as byte strings."""
        value = int.from_bytes(bytes(data).ljust(32, b"\0"), "little")
        care = int.from_bytes(bytes(mask).ljust(32, b"\0"), "little")
        for word in range(8):
            writes[lane].append((0, lanemodel.term_value_address(index, word),
                                 (value >> (32 * word)) & 0xFFFFFFFF))
            writes[lane].append((0, lanemodel.term_mask_address(index, word),
                                 (care >> (32 * word)) & 0xFFFFFFFF))

    windows = [term_window(case.rng, lane) for lane in range(4)]
    used = (0, 1, terms // 2, terms - 1)
    for lane in range(4):
        term(lane, 0, [fc.R_CTL_UNSOLICITED_COMMAND, 0, 0, 0, 0, 0, 0, 0, fc.TYPE_NVME],
             [0xFF, 0, 0, 0, 0, 0, 0, 0, 0xFF])
        term(lane, 1, [fc.R_CTL_SOLICITED_DATA], [0xFF])
        term(lane, terms - 1, [0] * 32, [0] * 28 + [0xFF] * 4)
        term(lane, terms // 2, [0, 0x01, 0x01, 0x00 + lane], [0, 0xFF, 0xFF, 0xFF])
        for index in range(terms):
            if index not in used:
                term(lane, index, windows[lane], [0xFF] * 32)
    writes[1].append((0, lanemodel.FILTER, 0x00001 | 1 << (terms - 1)))
    writes[2].append((0, lanemodel.FILTER, 0x10002))
    for lane in range(4):
        writes[lane].append((0, lanemodel.LANE_CTRL, 1))
        for _, address, value in writes[lane]:
            case.write(lane_station(lane), address, value)
    case.sync(60000)

    return writes, windows


def trigger_part(case, top_run, phase_base):
    """Sequencer stages, trig_in and trig_out, capture mode 1 and stop after POST_COUNT."""
    rng = case.rng
    lanes = Lanes(case)
    lanes.preamble()
    traffics = [nvme_traffic(rng, lane) for lane in range(4)]
    phase_slots = 700

    def traffic_phase():
        start_slot = max(t.slots for t in lanes.tx)
        for lane in range(4):
            lanes.tx[lane].idle(start_slot - lanes.tx[lane].slots + 4 * lane)
            fill_traffic(lanes, lane, traffics[lane], start_slot + phase_slots, 7, 40, idles=24)
        lanes.align()

    traffic_phase()
    first_window = lanes.window(WINDOW_BLOCKS)
    traffic_phase()
    second_window = lanes.window(WINDOW_BLOCKS)
    traffic_phase()
    lanes.idle(300)
    lanes.align()
    burst_slot = lanes.tx[0].slots
    lanes.idle(400)

    segment = Segment(case, lanes)
    terms = MATCH_TERMS
    writes = capture_writes()
    for lane in range(4):
        writes[lane].append((0, lanemodel.term_value_address(0, 0), fc.R_CTL_UNSOLICITED_COMMAND))
        writes[lane].append((0, lanemodel.term_mask_address(0, 0), 0xFF))
        writes[lane].append((0, lanemodel.term_value_address(1, 0), fc.R_CTL_COMMAND_STATUS))
        writes[lane].append((0, lanemodel.term_mask_address(1, 0), 0xFF))
    segment.run_lanes(writes)

    # trig_in events in every phase, and a burst of ten at the end
    phase_rises = []
    for index in range(3):
        first = 0 if index == 0 else segment.window_lines(index - 1)[1]
        last = segment.window_lines(index)[0] if index < 2 else segment.slot_line(0, burst_slot)
        rises = sorted(rng.sample(range(first + 900 if index == 0 else first + 20, last - 40, 7), 3))
        phase_rises.append(rises)
        for cycle in rises:
            segment.trig_rise(cycle)
    burst = segment.slot_line(0, burst_slot) + 50
    for k in range(10):
        segment.trig_changes.append((burst + 2 * k, 1))
        segment.trig_changes.append((burst + 2 * k + 1, 0))
    base = segment.place()
    stages = {0: [0x2 | 1 << 4, 1 << 19, 1 << 20],
              1: [1 << 20, 0x4 | 1 << 4, 1 << 19],
              2: [0x1 | 1 << 4, 0x1 | 1 << 5, 0x8 | 1 << 5]}
    controls = {0: [(topmodel.TRIG_CTRL, 1)],
                1: [(topmodel.TRIG_CTRL, 0), (topmodel.POST_COUNT, 5), (topmodel.TRIG_CTRL, 7)],
                2: [(topmodel.TRIG_CTRL, 0), (topmodel.POST_COUNT, 0), (topmodel.TRIG_CTRL, 7)]}

    def trigger_settings(phase):
        for stage, value in enumerate(stages[phase]):
            case.write(TOP, topmodel.TRIG_STAGE0 + stage, value)
        for address, value in controls[phase]:
            case.write(TOP, address, value)

    def model_settings(phase):
        for stage, value in enumerate(stages[phase]):
            top_run.write(topmodel.TRIG_STAGE0 + stage, value)
        for address, value in controls[phase]:
            top_run.write(address, value)

    case.start(base, segment.length, phase_base)
    for lane in range(4):
        for _, address, value in writes[lane]:
            case.write(lane_station(lane), address, value)
    trigger_settings(0)
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results if r.captured)
    case.check_line(first_sof - LANE_LATENCY)

    for phase in range(3):
        model_settings(phase)
        rises = [base + cycle for cycle in phase_rises[phase]]
        if phase == 2:
            rises += [base + burst + 2 * k for k in range(8)]
        out = top_run.events(segment_events(segment, stamp=top_run.count, trig_lines=rises,
                                            first_phase=phase_base, only_phase=phase_base + phase))
        expect_records(case, out)
        if phase < 2:
            index = (first_window, second_window)[phase]

            def settings(next_phase=phase + 1):
                case.read(TOP, topmodel.TRIG_STATUS, top_run.trigger.status())
                case.read(TOP, topmodel.FRAMES_NOT_CAPTURED, top_run.counters["frames_not_captured"])
                case.op(OP_WAIT_RESPONSES, value=20000)
                case.op(OP_CHECK_TRIG_OUT, value=top_run.pulses)
                trigger_settings(next_phase)

            window_step(case, segment, index, phase_base + phase, settings)
    case.op(OP_WAIT_STIMULUS)
    case.drain(phase_base + 2)
    case.op(OP_CHECK_TRIG_OUT, value=top_run.pulses)
    case.read(TOP, topmodel.TRIG_STATUS, top_run.trigger.status())
    case.read(TOP, topmodel.FRAMES_NOT_CAPTURED, top_run.counters["frames_not_captured"])
    case.op(OP_WAIT_RESPONSES, value=20000)
    return segment, writes



def exchange_key(lane, s_id, d_id, ox_id):
    return lane << 64 | s_id << 40 | d_id << 16 | ox_id


def ox_for_set(lane, s_id, d_id, target, taken):
    """An unused OX_ID that puts the originator key into a given set."""
    for ox_id in range(0x10000):
        if (lane, ox_id) in taken:
            continue
        if topmodel.set_index(exchange_key(lane, s_id, d_id, ox_id)) == target:
            taken.add((lane, ox_id))
            return ox_id
    raise ValueError("no OX_ID for the set")


class Exchange:
    """One exchange of one lane: originator and responder frames of a key."""

    def __init__(self, rng, lane, s_id, d_id, ox_id):
        self.rng = rng
        self.lane = lane
        self.s_id = s_id
        self.d_id = d_id
        self.ox_id = ox_id

    def originator(self, f_ctl=0, length=36):
        return sized_frame(self.rng, length, header(self.s_id, self.d_id, self.ox_id, f_ctl,
                                                    fc.R_CTL_UNSOLICITED_COMMAND))

    def responder(self, f_ctl=0, length=36):
        return sized_frame(self.rng, length, header(self.d_id, self.s_id, self.ox_id,
                                                    fc.F_CTL_RESPONDER | f_ctl))

    def close(self, length=36):
        return self.responder(fc.F_CTL_LAST_SEQUENCE | fc.F_CTL_END_SEQUENCE, length)


def preset_window(case, segment, index, done_phase, epoch_data, trig_cycle, before=None):
    """Stop capture, preset the count, learn it from a trig_in event, and capture again."""
    start, end = segment.window_lines(index)
    base = segment.base
    case.wait_line(base + start + MERGE_WAIT)
    case.drain(done_phase)
    if before:
        before()
    configure_capture(case, enable=0)
    case.sync()
    case.op(OP_PRESET, packet=case.packet(PACKET_PRESET, 0, 0, case.new_tag(), epoch_data))
    case.sync()
    case.check_line(base + trig_cycle)
    configure_capture(case)
    case.sync()
    case.check_line(base + end)


def check_restart(top_run, index, keys, newcomer):
    """Check that the restarted way survived both replacements in its set."""
    want = [keys[0], newcomer, keys[1]]
    found = top_run.table.ways[index]
    for way, exchange in enumerate(want):
        key = exchange_key(exchange.lane, exchange.s_id, exchange.d_id, exchange.ox_id)
        if not found[way][0] or found[way][1] != key:
            raise ValueError(f"xtag: way {way} of set {index:#x} does not hold the expected key")


def build_xtag(seed):
    """Exchange tags: hits, allocation, close, full sets, aging by the scrubber, lanes in the key."""
    case = Case("xtag", seed)
    rng = case.rng
    start_run(case, 60000)
    lanes = Lanes(case)
    lanes.preamble()
    taken = set()

    def new_exchange(lane, target=None, s_id=None, d_id=None):
        s_id = s_id if s_id is not None else 0x010100 + rng.randrange(256)
        d_id = d_id if d_id is not None else 0x020100 + rng.randrange(256)
        if target is None:
            ox_id = rng.randrange(0x10000)
        else:
            ox_id = ox_for_set(lane, s_id, d_id, target, taken)
        return Exchange(rng, lane, s_id, d_id, ox_id)

    def round_of(frames, idles=6):
        """Frames of one round start in the same slot, so equal timestamps meet in lane order."""
        lanes.align()
        for lane, frame in frames.items():
            lanes.frame(lane, frame, idles=idles)
        lanes.align()

    # Phase 0: hits, closes, two lanes in one set, one key on two lanes, a full set
    shared = 200
    e0 = new_exchange(0)
    kb = new_exchange(1, shared)
    kc = new_exchange(2, shared)
    q3 = new_exchange(3)
    q2 = Exchange(rng, 2, q3.s_id, q3.d_id, q3.ox_id)
    unknown = new_exchange(1)
    round_of({0: e0.originator(), 1: kb.originator(), 2: kc.originator(), 3: q3.originator()})
    round_of({0: e0.responder(), 1: kb.responder(), 2: kc.responder(), 3: q3.responder()})
    round_of({0: e0.close(), 1: kb.close(), 2: q2.originator(), 3: q3.responder()})
    round_of({0: e0.originator(), 1: unknown.close(), 2: q2.close(), 3: q3.responder()})
    full = 301
    f_keys = [new_exchange(lane, full) for lane in (0, 1, 2)] + [new_exchange(0, full)]
    short = fc.raw_frame(bytes(rng.getrandbits(8) for _ in range(16)))
    round_of({0: f_keys[0].originator(), 1: f_keys[1].originator(), 2: f_keys[2].originator(),
              3: short})
    round_of({0: f_keys[3].originator(), 1: f_keys[1].responder()})
    round_of({0: f_keys[0].originator(), 2: f_keys[2].responder()})

    # A set filled in order from one lane, ways 0 to 2
    restart_set = 0x1F1
    r_keys = [new_exchange(0, restart_set) for _ in range(3)]
    lanes.align()
    for key in r_keys:
        lanes.frame(0, key.originator())

    # Sets 0x100 on: way 0 from lane 0, way 1 from lane 1 (closed later), way 2 from lane 2
    count = 24
    aging_sets = [0x100 + 2 * i for i in range(count)]
    keep = [new_exchange(0, target) for target in aging_sets]
    gone = [new_exchange(1, target) for target in aging_sets]
    stale = [new_exchange(2, target) for target in aging_sets]
    for i in range(count):
        round_of({0: keep[i].originator(length=28), 1: gone[i].originator(length=28),
                  2: stale[i].originator(length=28)}, idles=3)
    for i in range(count):
        lanes.frame(1, gone[i].close(length=28))
    replace_set = 402
    g_keys = [new_exchange(3, replace_set) for _ in range(4)]
    for key in g_keys[:3]:
        lanes.frame(3, key.originator())
    untagged_window = lanes.window(WINDOW_BLOCKS)

    # Phase 1: tagging off, the table is kept
    round_of({0: e0.responder(), 1: f_keys[1].responder(), 3: g_keys[0].responder()})
    preset_window_index = lanes.window(WINDOW_BLOCKS + 200)

    # Phase 2, three epochs later: refresh the kept ways, replace the longest idle way
    for i in range(count):
        lanes.frame(0, keep[i].responder(length=28))
    lanes.frame(3, g_keys[0].responder())
    lanes.frame(3, g_keys[1].responder())
    lanes.frame(3, g_keys[3].originator())

    # A new exchange with the key of way 0 restarts that way. The next new key replaces way 1,
    # the lowest of the ways idle for longest. The key that lost way 1 comes back and takes
    # way 2, and way 0 still hits.
    first = fc.F_CTL_FIRST_SEQUENCE
    r_new = new_exchange(0, restart_set)
    lanes.align()
    for frame in (r_keys[0].originator(first), r_new.originator(first),
                  r_keys[1].originator(first), r_keys[0].responder()):
        lanes.frame(0, frame, idles=0)
    scrub_window = lanes.window(WINDOW_BLOCKS)

    # Phase 3: the scrubber frees the old ways while new exchanges take way 1 of the same sets
    fresh = [new_exchange(3, target) for target in aging_sets]
    for i in range(count):
        lanes.frame(3, fresh[i].originator(length=28))
        lanes.frame(0, keep[i].responder(length=28))
    lanes.align()
    for i in range(count):
        lanes.frame(3, fresh[i].responder(length=28))
    lanes.align()
    lanes.idle(200)

    segment = Segment(case, lanes)
    preset_start, preset_end = segment.window_lines(preset_window_index)
    trig_cycle = preset_start + (preset_end - preset_start) * 2 // 3
    segment.trig_rise(trig_cycle)
    segment.run_lanes(capture_writes())
    base = segment.place()
    epoch = 3

    def stamp(line):
        if line >= base + trig_cycle - 100:
            return (epoch << 16) + (line - base - trig_cycle) + 200
        return line - base + 1

    case.start(base, segment.length, 0, at_edge=3)
    configure_capture(case)
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results if r.captured)
    case.check_line(first_sof - LANE_LATENCY)

    top_run = TopRun()
    scrub_start, _ = segment.window_lines(scrub_window)
    for phase in range(4):
        if phase == 1:
            top_run.write(topmodel.TOP_CTRL, 2)
            window_step(case, segment, untagged_window, 0, lambda: case.write(TOP, topmodel.TOP_CTRL, 2))
        if phase == 2:
            top_run.write(topmodel.TOP_CTRL, 3)
            preset_window(case, segment, preset_window_index, 1, epoch, trig_cycle,
                          before=lambda: case.write(TOP, topmodel.TOP_CTRL, 3))
        if phase == 3:
            top_run.write(topmodel.AGE_LIMIT, 1)
            top_run.write(topmodel.SCRUB_INTERVAL, 1)
            top_run.scrub_all(stamp(base + scrub_start))

            def aging():
                case.write(TOP, topmodel.AGE_LIMIT, 1)
                case.write(TOP, topmodel.SCRUB_INTERVAL, 1)

            window_step(case, segment, scrub_window, 2, aging)
        trig_lines = [base + trig_cycle] if phase == 2 else []
        out = top_run.events(segment_events(segment, stamp=stamp, trig_lines=trig_lines, only_phase=phase))
        expect_records(case, out, calibrate_lines=trig_lines)
        if phase == 2:
            check_restart(top_run, restart_set, r_keys, r_new)
    case.op(OP_WAIT_STIMULUS)
    case.drain(3)
    top_run.scrub_all(stamp(base + segment.length))

    # Let the scrubber finish a whole pass before the counts are read
    case.op(OP_WAIT_CORE, value=1500)
    top_reads(case, top_run)
    case.end()
    return case


def medium_traffic(lanes, rng, until_slot, lanes_used=range(4)):
    traffics = {lane: nvme_traffic(rng, lane) for lane in lanes_used}
    for lane in lanes_used:
        fill_traffic(lanes, lane, traffics[lane], until_slot, 24, 60)


def build_resets(seed):
    """Each reset alone and both together, at record beats, at random points and across crossings."""
    case = Case("resets", seed)
    rng = case.rng
    case.op(OP_WATCHDOG, value=80000)
    case.note(case.name)

    def held_read():
        case.read(TOP, topmodel.TOP_ID_REV, topmodel.TOP_ID_VALUE)

    def segment_of(slots, trig_first=None, trig_rises=()):
        case.scrambler = [0] * 4
        lanes = Lanes(case)
        lanes.preamble()
        medium_traffic(lanes, rng, lanes.tx[0].slots + slots)
        lanes.align()
        lanes.idle(200)
        segment = Segment(case, lanes)
        if trig_first is not None:
            segment.trig_changes.append((0, trig_first))
            segment.trig_changes.append((4, 0))
        for cycle in trig_rises:
            segment.trig_rise(cycle)
        segment.run_lanes(capture_writes())
        segment.place()
        return segment

    def begin(segment, phase, trig_lines):
        """Capture on a segment that started in the first cycle a lane takes words."""
        configure_capture(case)
        case.sync()
        first_sof = min(segment.base + r.captured[0].sof_cycle for r in segment.results if r.captured)
        case.check_line(first_sof - LANE_LATENCY)
        top_run = TopRun()
        out = top_run.events(segment_events(segment, trig_lines=trig_lines, first_phase=phase))
        expect_records(case, out)
        return first_sof

    def restart(segment, phase, which=BOTH, trig=0):
        """End a reset: noise on the idle lane inputs, a read held, the next segment from timestamp 1."""
        case.op(OP_STOP_STIMULUS)
        case.op(OP_NOISE, value=1 | trig << 1)
        held_read()
        case.start(segment.base, segment.length, phase, at_edge=3)
        case.op(OP_RESET_RELEASE, which, RESET_PS)
        case.op(OP_CHECK_FIRST_TAKE, value=9)
        case.op(OP_NOISE, value=0)

    # Both resets from the power-up state, trig_in already high, a read held through the reset
    case.trig_level = 1
    seg_a = segment_of(1000, trig_first=1, trig_rises=(300,))
    case.op(OP_RESET_ASSERT, BOTH)
    restart(seg_a, 0, trig=1)
    first_sof = begin(seg_a, 0, [seg_a.base + 300])

    # Host reset alone at beats 0, 1 and 2 of a record, then at a random point
    case.wait_line(first_sof + 300)
    for beat in (0, 1, 2):
        case.op(OP_BEAT_RESET, HOST | beat << 8, mask=20000)
        held_read()
        case.op(OP_RESET_RELEASE, HOST, RESET_PS)
        case.op(OP_CHECK_FIRST_TAKE, value=9)
        case.op(OP_WAIT_CORE, value=150)
    case.op(OP_RANDOM_RESET, HOST, mask=200)
    held_read()
    case.op(OP_RESET_RELEASE, HOST, RESET_PS)
    case.op(OP_CHECK_FIRST_TAKE, value=9)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.read(TOP, topmodel.HOST_STATUS, 4 << 16, 0xFFFF0000)

    # Core reset alone at beat 1 of a record: zero fill and an abort record
    seg_b = segment_of(500, trig_first=1)
    case.op(OP_BEAT_RESET, CORE | 1 << 8, mask=20000)
    restart(seg_b, 1, CORE)
    first_sof = begin(seg_b, 1, [seg_b.base])
    case.read(TOP, topmodel.HOST_STATUS, 0, 0xFFFF0000)

    # Core reset alone at beat 0
    seg_c = segment_of(500)
    case.wait_line(first_sof + 200)
    case.op(OP_BEAT_RESET, CORE, mask=20000)
    restart(seg_c, 2, CORE)
    first_sof = begin(seg_c, 2, [])

    # Both resets together at a random point: nothing is added to the stream
    seg_d = segment_of(500)
    case.wait_line(first_sof + 250)
    case.op(OP_RANDOM_RESET, BOTH, mask=300)
    restart(seg_d, 3, BOTH)
    first_sof = begin(seg_d, 3, [])

    # Core reset alone at a random point
    case.wait_line(first_sof + 250)
    case.op(OP_RANDOM_RESET, CORE, mask=300)
    case.op(OP_STOP_STIMULUS)
    case.op(OP_RESET_RELEASE, CORE, RESET_PS)
    case.op(OP_WAIT_CORE, value=400)
    case.drain(3, give_up=True)

    # Each reset in every host cycle of a register read's round trip
    lane3_identity = case.packet(PACKET_READ, lane_station(3), lanemodel.LANE_ID_REV)
    case.note("crossing")
    case.op(OP_CDC_RESET, HOST | 2 << 8, lanemodel.LANE_ID_VALUES[REVISION], 0xFFFFFFFF, lane3_identity)
    case.op(OP_CDC_RESET, CORE | 2 << 8, lanemodel.LANE_ID_VALUES[REVISION], 0xFFFFFFFF, lane3_identity)
    case.end()
    return case


def build_wrap(seed):
    """Preset below the wrap; registers, host link and trigger while the count approaches it; traffic across it."""
    case = Case("wrap", seed)
    rng = case.rng
    start_run(case, 100000)

    # Preset, then learn the count from one trig_in event on idle lanes
    calibrate = 20
    case.op(OP_PRESET, packet=case.packet(PACKET_PRESET, 0, 0, case.new_tag(), 0xFFFFFFFF))
    case.sync()
    idle = [[(0, rng.getrandbits(40)) for _ in range(40)] for _ in range(4)]
    first = case.add_lines(idle, [(calibrate, 1), (calibrate + 1, 0)])
    case.start(first, 40, 0)
    case.expect_record([topmodel.trigger_record(1, 0)[0]], 0, first + calibrate, calibrate=True)
    case.drain(0)

    # Registers on every station while the count runs up to the wrap
    written, top_reset = config_registers(case, records_sent=1)
    for lane in range(4):
        for address in written[lane]:
            case.write(lane_station(lane), address, 0)
    for address in (topmodel.TOP_CTRL, topmodel.AGE_LIMIT, topmodel.SCRUB_INTERVAL, topmodel.POST_COUNT,
                    0x008, 0x009, 0x00A, topmodel.TRIG_CTRL):
        case.write(TOP, address, top_reset[address])
    case.sync()

    # Lane mixes, frame limits, host link and trigger sequencer, each on its own stretch of traffic.
    # These stretches run at counts 0xFFFF_FFFF_xxxx before the wrap, so their ages are all 0x3FFFF.
    top_run = TopRun()
    top_run.count = lambda line: (0xFFFFFFFF << 16) | (line & 0xFFFF)
    top_run.counters["records_sent"] = 1
    case.op(OP_HIN_GAPS, value=0)
    case.note("mix")
    segments = [lanes_mix_part(case, top_run, 1, [])]
    case.note("limits")
    segments.append(limits_part(case, top_run, 3, list(segments)))
    case.note("fec")
    segments.append(fec_part(case, top_run, 5, list(segments)))
    case.note("host")
    segments.append(host_part(case, top_run, 6, list(segments)))
    case.op(OP_HIN_GAPS, value=0)
    case.note("trigger")
    segments.append(trigger_part(case, top_run, 11)[0])

    # Terms and filters for the traffic across the wrap
    writes, windows = config_terms(case, top_reset)

    # Traffic that crosses the wrap on every lane, with trig_in events on both sides
    lanes = Lanes(case)
    lanes.preamble()
    start_slot = lanes.tx[0].slots
    for lane in range(4):
        traffic = nvme_traffic(rng, lane)
        fill_traffic(lanes, lane, traffic, start_slot + 700, 7, 40)
        for length in (8, 20, 28, 32, 36):
            data = sized_frame(rng, max(length, 28), header(0x010100 + lane, 0x010100 + lane,
                                                            0x7000 + length)).data[:length]
            lanes.frame(lane, fc.raw_frame(data))
        for frame in term_frames(windows[lane]):
            lanes.frame(lane, frame)
    lanes.align()
    lanes.idle(200)
    segment = Segment(case, lanes)
    wrap_cycle = PREAMBLE_CODEWORDS * stream.CW_WORDS + 700
    rises = [wrap_cycle - 300, wrap_cycle - 2, wrap_cycle, wrap_cycle + 250]
    for cycle in rises:
        segment.trig_rise(cycle)
    base = segment.place()
    trig_lines = [base + cycle for cycle in rises]

    def stamp(line):
        return (line - base - wrap_cycle) & topmodel.TS_MASK

    stages = [1 << 19, 0x1 | 1 << 4, 1 << 20]
    controls = [(topmodel.TRIG_CTRL, 0), (topmodel.POST_COUNT, 0)]
    controls += [(topmodel.TRIG_STAGE0 + stage, value) for stage, value in enumerate(stages)]
    controls += [(topmodel.TRIG_CTRL, 1)]
    for address, value in controls:
        top_run.write(address, value)
        case.write(TOP, address, value)
    case.sync()
    case.note("wrap")
    case.op(OP_START_STAMP, 14 << 8, base, segment.length, wrap_cycle << 48)
    segment.run_lanes(writes)
    segments.append(segment)
    out = top_run.events(segment_events(segment, stamp=stamp, trig_lines=trig_lines, first_phase=14))
    expect_records(case, out)
    case.op(OP_WAIT_STIMULUS)
    case.drain(14)
    case.op(OP_CHECK_TRIG_OUT, value=top_run.pulses)

    # Counters add up over the three stretches of traffic
    flush(case)
    for lane in range(4):
        totals = {}
        for part in segments:
            for name, value in part.results[lane].counters().items():
                totals[name] = totals.get(name, 0) + value
        for address, name in lanemodel.COUNTER_NAMES.items():
            # The host link's stall drops frames at points the model cannot know, and codewords
            # decoded while lanes 2 and 3 hunt in the FEC stretch depend on when a slip acts
            if address in (lanemodel.FRAMES_GOOD, lanemodel.FRAMES_DROPPED):
                continue
            if lane in (2, 3) and address not in (lanemodel.CW_TOTAL,):
                continue
            case.read(lane_station(lane), address, totals[name])
        slips = min(255, sum(part.results[lane].lock_status() >> 8 for part in segments))
        case.read(lane_station(lane), lanemodel.LOCK_STATUS,
                  (segment.results[lane].lock_status() & 0xFF) | slips << 8)
        case.read(lane_station(lane), lanemodel.FEC_LATENCY, segment.results[lane].fec_latency())
    top_reads(case, top_run, (topmodel.EXCH_ALLOC, topmodel.EXCH_CLOSE, topmodel.EXCH_REPLACED,
                              topmodel.EXCH_AGED, topmodel.FRAMES_NOT_CAPTURED))
    sent = case.slot()
    case.read(TOP, topmodel.RECORDS_SENT, 0, 0, capture=sent)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.op(OP_CHECK_RECORDS_SENT, sent)
    case.end()
    return case


def build_fec(seed):
    """Corrections of 1 to 15 symbols, a root miss and a mark on every lane, under traffic."""
    case = Case("fec", seed)
    rng = case.rng
    search = random.Random(seed + 10)
    start_run(case, 40000)
    lanes = Lanes(case)
    lanes.preamble()
    first = PREAMBLE_CODEWORDS
    count = 18
    for lane in range(4):
        fill_traffic(lanes, lane, nvme_traffic(rng, lane), (first + count) * stream.SLOTS_PER_CODEWORD)
    lanes.align()
    lanes.idle(120)

    # Every error count once per lane in its own order, then a root miss and a mark apart
    errors = {}
    for lane in range(4):
        order = list(range(1, 16))
        rng.shuffle(order)
        errors[lane] = {first + k: stream.random_errors(rng, n) for k, n in enumerate(order)}
        errors[lane][first + 15] = error_pattern(search, "root_miss")
        errors[lane][first + 17] = error_pattern(search, "marked")
    segment = Segment(case, lanes, errors=errors)
    segment.run_lanes(capture_writes())
    base = segment.place()

    case.start(base, segment.length, 0, at_edge=3)
    configure_capture(case)
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results if r.captured)
    case.check_line(first_sof - LANE_LATENCY)

    top_run = TopRun()
    out = top_run.events(segment_events(segment))
    expect_records(case, out)
    case.op(OP_WAIT_STIMULUS)
    case.drain(0)
    counter_reads(case, segment)
    top_reads(case, top_run)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.end()
    return case


def build_windows(seed):
    """The link stops until every lane's window runs out of lines in mid-frame, then lookups
    come faster than the table takes them."""
    case = Case("windows", seed)
    rng = case.rng
    start_run(case, 60000)
    lanes = Lanes(case)
    lanes.preamble()
    used = set()

    # Phase 0: six largest frames on every lane, each its own exchange in its own set, so that
    # a frame that a lane drops changes no later tag
    for lane in range(4):
        for s_id, d_id, ox_id in distinct_keys(rng, 6, used, lane):
            lanes.frame(lane, sized_frame(rng, 2140, header(s_id, d_id, ox_id)))
    stall_window = lanes.window(WINDOW_BLOCKS)

    # Phase 1: rounds of smallest tracked frames back to back on every lane, every key in one
    # set, so that lookups wait for the one before and for its write
    rounds = 30
    target = next(index for index in range(topmodel.SETS) if index not in used)
    taken = set()
    keys = [[(s_id, d_id, ox_for_set(lane, s_id, d_id, target, taken))
             for s_id, d_id in ((0x010100 + lane, 0x020100 + n) for n in range(rounds))]
            for lane in range(4)]
    lanes.align()
    for n in range(rounds):
        for lane in range(4):
            s_id, d_id, ox_id = keys[lane][n]
            lanes.frame(lane, sized_frame(rng, 28, header(s_id, d_id, ox_id)), idles=0)
        lanes.align()
    lanes.idle(160)

    segment = Segment(case, lanes, shared_gaps=True)
    segment.run_lanes(capture_writes())
    base = segment.place()

    case.start(base, segment.length, 0, at_edge=3)
    configure_capture(case)

    # Give the scrubber every cycle in which no lookup enters, so the table pipeline never idles
    case.write(TOP, topmodel.SCRUB_INTERVAL, 1)
    case.sync()
    top_run = TopRun()
    out = top_run.events(segment_events(segment))
    expect_records(case, out)

    # Stop the link until the last largest frame has reached the lanes
    case.note("stall")
    case.op(OP_DROPS, value=DROPS_ALWAYS)
    case.op(OP_HOUT_MODE, READY_STALL)
    start, end = segment.window_lines(stall_window)
    case.wait_line(base + start)
    case.op(OP_HOUT_MODE, READY_ALWAYS)

    # Let the link move before the drain may give up on records that the windows dropped
    case.op(OP_WAIT_CORE, value=100)
    case.drain(0, 30000, give_up=True)
    case.op(OP_DROPS, value=DROPS_NONE)

    case.note("lookups")
    case.op(OP_WAIT_STIMULUS)
    case.drain(1)

    # Count what the windows dropped
    drops = case.slot()
    for _ in range(3):
        case.slot()
    sent = case.slot()
    for lane in range(4):
        case.read(lane_station(lane), lanemodel.FRAMES_DROPPED, 0, 0, capture=drops + lane)
    case.read(TOP, topmodel.RECORDS_SENT, 0, 0, capture=sent)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.op(OP_CHECK_DROPS, drops, 0)
    case.op(OP_CHECK_RECORDS_SENT, sent)
    case.end()
    return case


def build_restarts(seed):
    """Core reset alone at points spread over live traffic, each followed by a new stretch checked whole."""
    case = Case("restarts", seed)
    rng = case.rng
    rounds = 8
    start_run(case, 20000)

    for index in range(rounds + 1):
        case.scrambler = [0] * 4
        lanes = Lanes(case)
        lanes.preamble()
        for lane in range(4):
            fill_traffic(lanes, lane, nvme_traffic(rng, lane), lanes.tx[lane].slots + 480, 6, 300)
        lanes.align()
        lanes.idle(100)
        segment = Segment(case, lanes)
        segment.run_lanes(capture_writes())
        segment.place()

        # Start the stretch at timestamp 1, with noise on the lanes and a read held through the reset
        if index == 0:
            case.start(segment.base, segment.length, index, at_edge=3)
        else:
            case.op(OP_STOP_STIMULUS)
            case.op(OP_NOISE, value=1)
            case.read(TOP, topmodel.TOP_ID_REV, topmodel.TOP_ID_VALUE)
            case.start(segment.base, segment.length, index, at_edge=3)
            case.op(OP_RESET_RELEASE, CORE, RESET_PS)
            case.op(OP_CHECK_FIRST_TAKE, value=9)
            case.op(OP_NOISE, value=0)
        configure_capture(case)
        case.sync()
        first_sof = min(segment.base + r.captured[0].sof_cycle for r in segment.results if r.captured)
        case.check_line(first_sof - LANE_LATENCY)
        top_run = TopRun()
        out = top_run.events(segment_events(segment, first_phase=index))
        expect_records(case, out)

        # Reset in this round's share of the span from the last preamble codewords to the last record
        if index < rounds:
            start = first_sof - 300
            width = (segment.base + segment.length - start) // rounds
            point = start + index * width + rng.randrange(width)
            case.note("reset at", point - segment.base)
            case.wait_line(point)
            case.op(OP_RANDOM_RESET, CORE, mask=20)

    # Run the last stretch to its end and check its counters from zero
    case.op(OP_WAIT_STIMULUS)
    case.drain(rounds)
    counter_reads(case, segment)
    top_reads(case, top_run)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.end()
    return case


def build_silence(seed):
    """A lane that hunts stops in mid-frame: its frame closes on the loss of lock and the other
    lanes' records go on leaving."""
    case = Case("silence", seed)
    rng = case.rng
    start_run(case, 40000)
    lanes = Lanes(case)
    lanes.preamble()
    cw_slots = stream.SLOTS_PER_CODEWORD
    traffics = [nvme_traffic(rng, lane) for lane in range(4)]

    # Lane 0: frames up to a codeword boundary, where rx_valid pauses for 40 cycles
    t0 = lanes.tx[0]
    fill_traffic(lanes, 0, traffics[0], (PREAMBLE_CODEWORDS + 2) * cw_slots, 24, 60)
    t0.pad_codeword()
    pause = t0.slots // cw_slots

    # A 1,200-byte frame opens in the first codeword after the pause and runs on past its end
    t0.idle(16)
    open_frame = lanes.frame(0, sized_frame(rng, 1200, header(0x010100, 0x020100, 0x6000)))

    # Lanes 1 to 3: frames from the start until about 4,000 cycles after lane 0 stops
    for lane in (1, 2, 3):
        fill_traffic(lanes, lane, traffics[lane], (pause + 1) * cw_slots + 2400, 24, 60)
    lanes.align()
    lanes.idle(120)

    segment = Segment(case, lanes, extra_gaps={0: {pause * stream.CW_WORDS: 40}})

    # Stop lane 0 for good at the next codeword boundary
    lane0 = segment.streams[0]
    stop = lane0.word_cycle[(pause + 1) * stream.CW_WORDS]
    for cycle in range(stop, segment.length):
        lane0.cycles[cycle] = (0, rng.getrandbits(40))
    segment.run_lanes(capture_writes())
    base = segment.place()

    # Hold the case to its purpose: locked before the pause, hunting at the SOF, frame cut by the loss
    result = segment.results[0]
    pause_cycle = lane0.word_cycle[pause * stream.CW_WORDS - 1] + 1
    sof = lane0.sof_cycles[open_frame]
    if result.lock_status(pause_cycle) & 1 != 1 or result.lock_status(sof) & 1 != 0:
        raise ValueError("silence: lane 0 is not locked before the pause and hunting after it")
    cut = [f for f in result.captured if f.sof_cycle == sof]
    if len(cut) != 1 or cut[0].abort_reason != lanemodel.ABORT_LOSS_OF_LOCK:
        raise ValueError("silence: lane 0's open frame does not close on the loss of lock")
    print(f"silence: pause at line {pause_cycle}, SOF at {sof}, lane 0 stops at {stop}, "
          f"{len(cut[0].data)} bytes kept")

    case.op(OP_LATENCY_LIMIT, value=stop + LOSS_OF_LOCK_LATENCY - sof)
    case.start(base, segment.length, 0, at_edge=3, clear=True)
    configure_capture(case)
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results if r.captured)
    case.check_line(first_sof - LANE_LATENCY)

    # Frames that start before the sixteenth invalid cycle are held by lane 0's open frame
    held_until = stop + lanemodel.LOSS_OF_LOCK_INVALID
    items = [(line, source, frame, now, int(line >= base + held_until))
             for line, source, frame, now, _ in segment_events(segment)]
    held = [item for item in items if item[1] != 0 and base + sof < item[0] < base + held_until]
    if len(held) < 3:
        raise ValueError("silence: too few frames of lanes 1 to 3 wait for lane 0's cut frame")
    top_run = TopRun()
    expect_records(case, top_run.events(items))

    case.note("stopped")
    case.wait_line(base + stop + LOSS_OF_LOCK_LATENCY)
    case.drain(0, 50)
    case.op(OP_WAIT_STIMULUS)
    case.drain(1)
    counter_reads(case, segment)
    top_reads(case, top_run)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.end()
    return case


def build_presets(seed):
    """Presets that move the count forward and then back, each sent with capture off on every
    lane and every record received, with frames on every lane before and after."""
    case = Case("presets", seed)
    rng = case.rng
    start_run(case, 40000)
    lanes = Lanes(case)
    lanes.preamble()
    medium_traffic(lanes, rng, lanes.tx[0].slots + 500)
    lanes.align()
    forward = lanes.window(WINDOW_BLOCKS + 200)
    back = lanes.window(WINDOW_BLOCKS + 200)
    medium_traffic(lanes, rng, lanes.tx[0].slots + 500)
    lanes.align()
    lanes.idle(200)

    segment = Segment(case, lanes)
    trig_cycles = []
    for index in (forward, back):
        start, end = segment.window_lines(index)
        trig_cycles.append(start + (end - start) * 2 // 3)
        segment.trig_rise(trig_cycles[-1])
    segment.run_lanes(capture_writes())
    base = segment.place()
    epochs = (0x1000, 0x0800)

    # Only the table's ages read the count, and only its bits 33:16
    def stamp(line):
        count = line - base + 1
        for cycle, epoch in zip(trig_cycles, epochs):
            if line >= base + cycle - 100:
                count = (epoch << 16) + (line - base - cycle) + 200
        return count

    case.start(base, segment.length, 0, at_edge=3)
    configure_capture(case)
    case.sync()
    first_sof = min(base + r.captured[0].sof_cycle for r in segment.results if r.captured)
    case.check_line(first_sof - LANE_LATENCY)

    top_run = TopRun()
    trig_lines = [base + cycle for cycle in trig_cycles]
    out = top_run.events(segment_events(segment, stamp=stamp, trig_lines=trig_lines))
    expect_records(case, out, calibrate_lines=trig_lines)

    # Forward: capture off, every record received, preset, learn the count from a trig_in event
    case.note("forward")
    start, end = segment.window_lines(forward)
    case.wait_line(base + start + MERGE_WAIT)
    case.drain(0)
    configure_capture(case, enable=0)
    case.sync()
    case.op(OP_PRESET, packet=case.packet(PACKET_PRESET, 0, 0, case.new_tag(), epochs[0]))
    case.sync()
    case.check_line(base + trig_cycles[0])

    # Back: once the event's record is in, preset to a smaller count and capture again
    case.note("back")
    start, end = segment.window_lines(back)
    case.drain(1)
    case.op(OP_PRESET, packet=case.packet(PACKET_PRESET, 0, 0, case.new_tag(), epochs[1]))
    case.sync()
    case.check_line(base + trig_cycles[1])
    configure_capture(case)
    case.sync()
    case.check_line(base + end)

    case.op(OP_WAIT_STIMULUS)
    case.drain(2)
    top_reads(case, top_run)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.end()
    return case


def build_hunt(seed):
    """Every lane starts a few words past a codeword boundary after the reset and must slip to
    lock. Each codeword that it decodes on a wrong alignment is marked by the gap rule, so only
    the decode failures of codewords of the current alignment move it, and a root miss never
    does."""
    case = Case("hunt", seed)
    rng = case.rng
    start_run(case, 40000)
    lanes = Lanes(case)
    cw_words = stream.CW_WORDS
    slips_needed = {0: 2, 1: 5, 2: 3, 3: 4}

    # Idle codewords for the hunt and the lock, then frames on every lane
    lanes.preamble(2 * max(slips_needed.values()) + 11)
    medium_traffic(lanes, rng, lanes.tx[0].slots + 1400)
    lanes.align()
    lanes.idle(120)

    # Start k words short of a boundary and stretch the middle of stream codewords 1 to 2k
    # Every slip acts two codewords after the failure that caused it, so a lane that slips on
    # each failure of its current alignment decodes codewords 2k - 1 and earlier misaligned
    # and reaches the boundary at codeword 2k + 1 of the stream.
    offsets = {lane: cw_words - k for lane, k in slips_needed.items()}
    extra_gaps = {lane: {m * cw_words + cw_words // 2: 3 for m in range(1, 2 * k + 1)}
                  for lane, k in slips_needed.items()}
    segment = Segment(case, lanes, offsets=offsets, extra_gaps=extra_gaps)
    segment.run_lanes(capture_writes())
    base = segment.place()

    # Hold the case to its purpose: every misaligned codeword fails by the gap rule alone, and the
    # lane locks once with exactly k slips on the first codeword of the stream's boundaries
    lock_cycles = []
    for lane, k in slips_needed.items():
        result = segment.results[lane]
        aligned = segment.streams[lane].word_cycle[(2 * k + 1) * cw_words]
        before = [c for c in result.codewords if c.first_cycle < aligned]
        if not before or any(not c.failed or c.root_miss for c in before):
            raise ValueError(f"hunt: lane {lane} decodes a misaligned codeword that the gap rule "
                             "does not mark")
        if not any(c.first_cycle == aligned for c in result.codewords):
            raise ValueError(f"hunt: lane {lane} does not reach the boundary at stream codeword "
                             f"{2 * k + 1}")
        # The run of invalid cycles at the end returns it to hunting
        events = [kind for _, kind in result.lock_events]
        if events != ["slip"] * k + ["locked", "hunting"] \
                or result.lock_events[-1][0] < max(segment.streams[lane].word_cycle.values()):
            raise ValueError(f"hunt: lane {lane} gives lock events {events}")
        lock_cycles.append(result.lock_events[-2][0])
    first_sof = min(r.captured[0].sof_cycle for r in segment.results if r.captured)
    status_cycle = max(lock_cycles) + 3 * cw_words
    if first_sof < status_cycle + 200 or sum(len(r.captured) for r in segment.results) < 20:
        raise ValueError(f"hunt: the frames do not follow the lock ({lock_cycles}, {first_sof})")
    print(f"hunt: locked at {lock_cycles}, status read at {status_cycle}, first SOF at {first_sof}")

    case.start(base, segment.length, 0, at_edge=3, clear=True)
    configure_capture(case)
    case.sync()
    case.check_line(base + first_sof - LANE_LATENCY)
    top_run = TopRun()
    expect_records(case, top_run.events(segment_events(segment)))

    # Read the lock of every lane three codewords after the last one locks
    case.note("locked")
    case.wait_line(base + status_cycle)
    for lane in range(4):
        case.read(lane_station(lane), lanemodel.LOCK_STATUS,
                  segment.results[lane].lock_status(status_cycle))
    case.op(OP_WAIT_RESPONSES, value=4000)
    case.check_line(base + first_sof - LANE_LATENCY)

    case.op(OP_WAIT_STIMULUS)
    case.drain(0)
    counter_reads(case, segment)
    top_reads(case, top_run)
    case.op(OP_WAIT_RESPONSES, value=20000)
    case.end()
    return case


BUILDERS = {
    "workload": build_workload,
    "xtag": build_xtag,
    "resets": build_resets,
    "wrap": build_wrap,
    "fec": build_fec,
    "windows": build_windows,
    "restarts": build_restarts,
    "silence": build_silence,
    "presets": build_presets,
    "hunt": build_hunt,
}


def main():
    global CASES, REVISION
    parser = argparse.ArgumentParser(description="Write the top-level bench cases.")
    parser.add_argument("runs", nargs="*", help="runs to write (default: all)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--revision", choices=lanemodel.REVISIONS, default="base",
                        help="lane revision; eco writes tests/cases/top_eco")
    options = parser.parse_args()
    REVISION = options.revision
    if REVISION == "eco":
        CASES = ROOT / "tests" / "cases" / "top_eco"
    print(f"lane revision {REVISION}")
    for name in options.runs or BUILDERS:
        print(f"building {name}")
        case = BUILDERS[name](options.seed)
        case.save()


if __name__ == "__main__":
    main()
