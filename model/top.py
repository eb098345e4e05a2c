# Top level model: merge, exchange tagging, trigger and records
from dataclasses import dataclass, field

from .frames import Header, F_CTL_RESPONDER, F_CTL_LAST_SEQUENCE, F_CTL_END_SEQUENCE

TS_BITS = 48
TS_MASK = (1 << TS_BITS) - 1
TRIG_SOURCE = 4

# Record types
RECORD_NULL = 0
RECORD_FRAME = 1
RECORD_RESPONSE = 2
RECORD_ABORT = 3
RECORD_TRIGGER = 4
TRIGGER_EVENT_INPUT = 1
TRIGGER_EVENT_FIRED = 2

# Register map
TOP_ID_REV = 0x000
TOP_CTRL = 0x001
AGE_LIMIT = 0x002
SCRUB_INTERVAL = 0x003
TRIG_CTRL = 0x004
POST_COUNT = 0x005
TRIG_STATUS = 0x006
TRIG_STAGE0 = 0x008
EXCH_ALLOC = 0x010
EXCH_CLOSE = 0x011
EXCH_REPLACED = 0x012
EXCH_AGED = 0x013
RECORDS_SENT = 0x014
FRAMES_NOT_CAPTURED = 0x015
HOST_STATUS = 0x016
TOP_ID_VALUE = 0x1A4E1001

# Exchange table geometry
SETS = 512
WAYS = 3
AGE_MASK = (1 << 18) - 1
UNTRACKED_TAG = 0x7FF
TABLE_CLEAR_CYCLES = 256
MIN_TRACKED_BYTES = 18


def older(a, b):
    """True when timestamp a is older than b (sign of the 48-bit difference)."""
    return bool(((a - b) & TS_MASK) >> (TS_BITS - 1))


def signed_difference(a, b):
    difference = (a - b) & TS_MASK
    return difference - (1 << TS_BITS) if difference >> (TS_BITS - 1) else difference


def exchange_key(lane, frame_bytes):
    header = Header.unpack(frame_bytes)
    s_id, d_id = header.s_id, header.d_id
    if header.f_ctl & F_CTL_RESPONDER:
        s_id, d_id = d_id, s_id
    return (lane & 3) << 64 | s_id << 40 | d_id << 16 | header.ox_id


def set_index(key):
    result = 0
    for shift in range(0, 63, 9):
        result ^= (key >> shift) & 0x1FF
    return result ^ ((key >> 63) & 0x7)


def pack_row(ways):
    """ways: [(valid, key, age)] * 3 -> 256-bit row."""
    row = 0
    for w, (valid, key, age) in enumerate(ways):
        row |= (int(valid) << 84 | key << 18 | (age & AGE_MASK)) << (85 * w)
    return row


@dataclass
class Event:
    """A merged event: a frame from a lane or a trig_in change."""

    timestamp: int
    source: int
    frame: object = None
    order: int = 0


def merge(lane_frames, trig_events=()):
    """Merge order: timestamp, ties in source order, trig_in after lane 3."""
    events = []
    for lane, frames in enumerate(lane_frames):
        for order, frame in enumerate(frames):
            events.append(Event(frame.timestamp, lane, frame, order))
    for order, timestamp in enumerate(trig_events):
        events.append(Event(timestamp & TS_MASK, TRIG_SOURCE, None, order))
    if not events:
        return []
    reference = min(events, key=lambda e: e.timestamp).timestamp
    spread = [signed_difference(e.timestamp, reference) for e in events]
    if max(spread) - min(spread) >= 1 << (TS_BITS - 2):
        reference = (reference + (1 << (TS_BITS - 1))) & TS_MASK
    events.sort(key=lambda e: (signed_difference(e.timestamp, reference),
                               e.source, e.order))
    return events


class ExchangeTable:
    """Three-way table of open exchanges, one access at a time."""

    def __init__(self):
        self.ways = [[(False, 0, 0)] * WAYS for _ in range(SETS)]
        self.counters = {"exch_alloc": 0, "exch_close": 0, "exch_replaced": 0,
                         "exch_aged": 0}

    @staticmethod
    def idle(now_age, age):
        return (now_age - age) & AGE_MASK

    def lookup(self, key, close, now):
        """Return (tag, tracked) and update the table."""
        now_age = (now >> 16) & AGE_MASK
        index = set_index(key)
        row = self.ways[index]
        for w, (valid, stored, age) in enumerate(row):
            if valid and stored == key:
                if close:
                    row[w] = (False, stored, age)
                    self.counters["exch_close"] += 1
                else:
                    row[w] = (True, stored, now_age)
                return index << 2 | w, True
        invalid = [w for w, way in enumerate(row) if not way[0]]
        if invalid:
            way = invalid[0]
        else:
            idle = [self.idle(now_age, age) for _, _, age in row]
            way = idle.index(max(idle))
        if not close:
            if row[way][0]:
                self.counters["exch_replaced"] += 1
            row[way] = (True, key, now_age)
            self.counters["exch_alloc"] += 1
        return index << 2 | way, True

    def scrub(self, index, now, age_limit):
        if age_limit >= AGE_MASK:
            return
        now_age = (now >> 16) & AGE_MASK
        row = self.ways[index]
        for w, (valid, key, age) in enumerate(row):
            if valid and self.idle(now_age, age) > age_limit:
                row[w] = (False, key, age)
                self.counters["exch_aged"] += 1

    def row(self, index):
        return pack_row(self.ways[index])


@dataclass
class TopSettings:
    top_ctrl: int = 0x3
    age_limit: int = AGE_MASK
    scrub_interval: int = 64
    trig_ctrl: int = 0
    post_count: int = 0
    trig_stage: list = field(default_factory=lambda: [0, 0, 0])

    def write(self, address, data):
        if address == TOP_CTRL:
            self.top_ctrl = data & 0x3
        elif address == AGE_LIMIT:
            self.age_limit = data & AGE_MASK
        elif address == SCRUB_INTERVAL:
            self.scrub_interval = data & 0xFFFF
        elif address == TRIG_CTRL:
            self.trig_ctrl = data & 0x7
        elif address == POST_COUNT:
            self.post_count = data & 0xFFFF
        elif TRIG_STAGE0 <= address < TRIG_STAGE0 + 3:
            self.trig_stage[address - TRIG_STAGE0] = data & 0x1FFFFF


class TriggerSequencer:
    def __init__(self):
        self.state = 0
        self.fired = False
        self.stopped = False
        self.posted = 0
        self.armed = False
        self.pulses = []

    def write_ctrl(self, old, new):
        if not old & 1 and new & 1:
            self.state = 0
            self.fired = False
            self.stopped = False
            self.posted = 0
        if not new & 1:
            self.state = 0
        self.armed = bool(new & 1)

    @staticmethod
    def matches(condition, event, hits):
        if condition >> 20 & 1:
            return True
        if event.source == TRIG_SOURCE:
            return bool(condition >> 19 & 1)
        lane_mask = condition & 0xF
        term_mask = (condition >> 4) & 0x7FFF
        return bool(lane_mask >> event.source & 1) and bool(hits & term_mask)

    def step(self, settings, event, hits=0):
        """State step for one event; True when it enters TRIGGERED."""
        entered = False
        if self.armed and self.state < 3:
            if self.matches(settings.trig_stage[self.state], event, hits):
                self.state += 1
                if self.state == 3:
                    entered = True
                    self.fired = True
                    self.pulses.append(event.timestamp)
                    if settings.trig_ctrl & 4 and settings.post_count == 0:
                        self.stopped = True
        return entered

    def capture(self, settings):
        if self.stopped:
            return False
        if settings.trig_ctrl & 2:
            captured = self.state == 3
        else:
            captured = True
        if captured and self.state == 3 and settings.trig_ctrl & 4:
            self.posted += 1
            if self.posted >= settings.post_count:
                self.stopped = True
        return captured

    def status(self):
        return self.state | int(self.fired) << 2 | int(self.stopped) << 3


@dataclass
class Record:
    kind: int
    words: list
    event: Event = None
    tag: int = UNTRACKED_TAG
    tracked: bool = False


def frame_record(frame, lane, tag, tracked):
    word0, word1 = frame.descriptor()
    word1 |= (lane & 3) << 62 | (tag & 0x7FF) << 51 | int(tracked) << 50
    data = bytes(frame.data)
    words = [word0, word1]
    for offset in range(0, len(data), 8):
        words.append(int.from_bytes(data[offset:offset + 8].ljust(8, b"\0"), "little"))
    return words


def trigger_record(event_kind, timestamp):
    return [RECORD_TRIGGER << 60 | (event_kind & 3) << 56 | (timestamp & TS_MASK)]


def response_record(station, address, tag, data):
    return [RECORD_RESPONSE << 60 | (station & 7) << 57 | (address & 0x7FF) << 46
            | (tag & 0x3FFF) << 32 | (data & 0xFFFFFFFF)]


ABORT_RECORD = [RECORD_ABORT << 60]


@dataclass
class TopResult:
    records: list
    events: list
    counters: dict
    table: ExchangeTable
    trigger: TriggerSequencer
    settings: TopSettings

    def words(self):
        return [word for record in self.records for word in record.words]

    def register(self, address):
        values = {
            TOP_ID_REV: TOP_ID_VALUE, TOP_CTRL: self.settings.top_ctrl,
            AGE_LIMIT: self.settings.age_limit,
            SCRUB_INTERVAL: self.settings.scrub_interval,
            TRIG_CTRL: self.settings.trig_ctrl, POST_COUNT: self.settings.post_count,
            TRIG_STATUS: self.trigger.status(),
            EXCH_ALLOC: self.counters["exch_alloc"],
            EXCH_CLOSE: self.counters["exch_close"],
            EXCH_REPLACED: self.counters["exch_replaced"],
            EXCH_AGED: self.counters["exch_aged"],
            RECORDS_SENT: self.counters["records_sent"],
            FRAMES_NOT_CAPTURED: self.counters["frames_not_captured"],
        }
        if TRIG_STAGE0 <= address < TRIG_STAGE0 + 3:
            return self.settings.trig_stage[address - TRIG_STAGE0]
        return values.get(address, 0)


class TopModel:
    """Record stream of the top for given lane frames and trig_in events.

    lane_frames: four lists of FrameResult in lane order (what each lane
    delivers). writes: [(timestamp, address, data)], a write acting on every
    event whose timestamp is not older than the given one. lookup_delay and
    scrub_start estimate the core cycle of each table access, which only
    matters for ages and the scrubber.
    """

    def __init__(self, lookup_delay=400, scrub_start=TABLE_CLEAR_CYCLES,
                 timestamp_origin=0):
        self.lookup_delay = lookup_delay
        self.scrub_start = scrub_start
        self.timestamp_origin = timestamp_origin

    def run(self, lane_frames, trig_events=(), writes=(), settings=None):
        settings = settings or TopSettings()
        table = ExchangeTable()
        trigger = TriggerSequencer()
        trigger.write_ctrl(0, settings.trig_ctrl)
        events = merge(lane_frames, trig_events)
        pending_writes = sorted(writes, key=lambda w: signed_difference(
            w[0], events[0].timestamp if events else 0))
        counters = {"records_sent": 0, "frames_not_captured": 0}
        records = []
        next_scrub = self.scrub_start + settings.scrub_interval
        scrub_set = 0

        for event in events:
            # Apply settings that this event already sees
            while pending_writes and not older(event.timestamp, pending_writes[0][0]):
                _, address, data = pending_writes.pop(0)
                if address == TRIG_CTRL:
                    trigger.write_ctrl(settings.trig_ctrl, data)
                settings.write(address, data)

            now = (event.timestamp + self.lookup_delay) & TS_MASK
            cycle = signed_difference(now, self.timestamp_origin)
            while settings.scrub_interval and next_scrub <= cycle:
                table.scrub(scrub_set, (self.timestamp_origin + next_scrub) & TS_MASK,
                            settings.age_limit)
                scrub_set = (scrub_set + 1) % SETS
                next_scrub += settings.scrub_interval

            if event.source == TRIG_SOURCE:
                records.append(Record(RECORD_TRIGGER,
                                      trigger_record(TRIGGER_EVENT_INPUT, event.timestamp),
                                      event))
                counters["records_sent"] += 1
                if trigger.step(settings, event):
                    records.append(Record(RECORD_TRIGGER,
                                          trigger_record(TRIGGER_EVENT_FIRED,
                                                         event.timestamp), event))
                    counters["records_sent"] += 1
                continue

            frame = event.frame
            tag, tracked = UNTRACKED_TAG, False
            if settings.top_ctrl & 1 and len(frame.data) >= MIN_TRACKED_BYTES:
                header = Header.unpack(frame.data)
                close = bool(header.f_ctl & F_CTL_LAST_SEQUENCE
                             and header.f_ctl & F_CTL_END_SEQUENCE)
                tag, tracked = table.lookup(exchange_key(event.source, frame.data),
                                            close, now)
            entered = trigger.step(settings, event, frame.hits)
            if trigger.capture(settings):
                records.append(Record(RECORD_FRAME,
                                      frame_record(frame, event.source, tag, tracked),
                                      event, tag, tracked))
                counters["records_sent"] += 1
            else:
                counters["frames_not_captured"] += 1
            if entered:
                records.append(Record(RECORD_TRIGGER,
                                      trigger_record(TRIGGER_EVENT_FIRED, event.timestamp),
                                      event))
                counters["records_sent"] += 1

        counters.update(table.counters)
        return TopResult(records, events, counters, table, trigger, settings)


def run_top(lane_frames, trig_events=(), writes=(), settings=None, **options):
    """Merge four lanes' frames and trig_in events into the record stream."""
    return TopModel(**options).run(lane_frames, trig_events, writes, settings)
