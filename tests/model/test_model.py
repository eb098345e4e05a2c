# Reference model unit tests
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model import frames as fc  # noqa: E402
from model import lane, rs544, stream, top  # noqa: E402


def lane_run(tx, writes=((0, lane.LANE_CTRL, 1),), **options):
    encoded = stream.encode(tx)
    schedule = stream.schedule(encoded, tail_invalid=600, **options)
    return schedule, lane.run_lane(schedule.cycles, writes)


def test_crc_and_header():
    header = fc.Header(0x06, 0x020100, 0, 0x010100, fc.TYPE_NVME, 0x290000, 1, 0, 0,
                       0x1234, 0xFFFF, 0)
    frame = fc.make_frame(header, b"payload!")
    assert fc.crc_ok(frame.data)
    assert fc.Header.unpack(frame.data) == header
    assert not fc.crc_ok(fc.make_frame(header, b"payload!", bad_crc=True).data)


def test_exchange_closes_on_response():
    frames = fc.NvmeTraffic(random.Random(2)).exchange(write=True, data_bytes=4096)
    labels = [frame.label for frame in frames]
    assert labels[0] == "command" and labels[1] == "transfer_ready" and labels[-1] == "response"
    closing = fc.F_CTL_LAST_SEQUENCE | fc.F_CTL_END_SEQUENCE
    assert frames[-1].header.f_ctl & closing == closing
    assert len({frame.header.ox_id for frame in frames}) == 1


def test_scrambler_inverse():
    rng = random.Random(3)
    scrambler = stream.Scrambler()
    descrambler = stream.Descrambler()
    for _ in range(10):
        data = rng.getrandbits(256)
        assert descrambler.descramble(scrambler.scramble(data)) == data


def test_transcode_round_trip():
    rng = random.Random(4)
    for _ in range(200):
        blocks = []
        for _ in range(4):
            if rng.random() < 0.5:
                blocks.append(stream.Block("D", rng.getrandbits(64)))
            else:
                block_type = rng.choice(stream.CONTROL_TYPES)
                blocks.append(stream.Block("C", block_type | rng.getrandbits(56) << 8))
        split = lane.split257(stream.transcode(blocks))
        assert [(kind, payload) for kind, payload, _ in split] == \
            [(block.kind, block.payload) for block in blocks]
        assert [offset for _, _, offset in split] == \
            stream.first_bit_offsets(stream.transcode(blocks))


def test_codewords_are_valid():
    tx = stream.Transmitter()
    tx.idle(80)
    encoded = stream.encode(tx)
    assert encoded.codewords == 1
    symbols = rs544.symbols_from_words(encoded.words)
    assert not any(rs544.syndromes(symbols))


def test_frames_timestamps_and_lines():
    rng = random.Random(5)
    tx = stream.Transmitter()
    tx.idle(6 * stream.SLOTS_PER_CODEWORD)
    sent = fc.NvmeTraffic(rng).mix(40, frame_bytes=52) + [fc.maximum_frame(rng)]
    for frame in sent:
        tx.frame(frame)
    encoded = stream.encode(tx)
    gaps = stream.phy_gaps(len(encoded.words), rng)
    schedule = stream.schedule(encoded, gaps=gaps, tail_invalid=600)
    result = lane.run_lane(schedule.cycles, [(0, lane.LANE_CTRL, 1)])
    timeline = stream.Timeline()
    assert [f.data for f in result.captured] == [f.data for f in sent]
    assert [f.timestamp for f in result.captured] == [timeline(c) for c in schedule.sof_cycles]
    assert all(f.crc_ok and not f.abort for f in result.captured)
    last = result.captured[-1]
    assert len(last.lines()) == -(-(16 + len(last.data)) // 32)
    assert result.counters()["frames_good"] == len(sent)


def test_corrections_and_failures():
    rng = random.Random(6)
    tx = stream.Transmitter()
    tx.idle(10 * stream.SLOTS_PER_CODEWORD)
    errors = {5: stream.random_errors(rng, 15), 7: stream.random_errors(rng, 24)}
    _, result = lane_run(tx, errors=errors)
    statuses = [c.status for c in result.codewords]
    assert statuses[5] == lane.FEC_CORRECTED
    assert statuses[7] in (lane.FEC_MARKED, lane.FEC_ROOT_MISS)
    counters = result.counters()
    assert counters["cw_corrected"] == 1 and counters["cw_uncorrectable"] == 1
    assert counters["symbols_corrected"] >= 15


def test_maximum_length_abort():
    rng = random.Random(7)
    tx = stream.Transmitter()
    tx.idle(6 * stream.SLOTS_PER_CODEWORD)
    tx.frame(fc.raw_frame(bytes(rng.getrandbits(8) for _ in range(2200))))
    tx.frame(fc.minimum_frame(rng))
    _, result = lane_run(tx)
    first, second = result.captured
    assert first.abort and first.abort_reason == lane.ABORT_MAX_LENGTH
    assert len(first.data) == lane.MAX_FRAME_BYTES
    assert not second.abort and second.crc_ok


def test_hunting_from_an_offset():
    tx = stream.Transmitter()
    tx.idle(20 * stream.SLOTS_PER_CODEWORD)
    schedule, result = lane_run(tx, offset=stream.CW_WORDS - 3)
    status = result.lock_status(max(schedule.word_cycle.values()))
    assert status & 1 and status >> 8 == 3


def test_threshold_mark_keeps_root_misses():
    tx = stream.Transmitter()
    tx.idle(24 * stream.SLOTS_PER_CODEWORD)
    encoded = stream.encode(tx)
    schedule = stream.schedule(encoded, slips={10 * stream.CW_WORDS - 1: "repeat"},
                               tail_invalid=600)
    result = lane.run_lane(schedule.cycles, [(900, lane.DEG_THRESHOLD, 4)], revision="eco")
    shifted = [c for c in result.codewords if c.first_cycle >= 10 * stream.CW_WORDS][:3]
    assert all(c.status == lane.FEC_MARKED and c.decode.root_miss and not c.failed
               for c in shifted)
    status = result.lock_status(max(schedule.word_cycle.values()))
    assert status & 1 and status >> 8 == 1


def test_merge_order_and_ties():
    class Stub:
        def __init__(self, timestamp):
            self.timestamp = timestamp
    near_wrap = (1 << 48) - 2
    lanes = [[Stub(near_wrap), Stub(5)], [Stub(near_wrap)], [Stub(1)], []]
    events = top.merge(lanes, trig_events=[1])
    assert [(e.source, e.timestamp) for e in events] == \
        [(0, near_wrap), (1, near_wrap), (2, 1), (4, 1), (0, 5)]


def test_exchange_table():
    table = top.ExchangeTable()
    key = top.exchange_key(1, fc.Header(s_id=0x010100, d_id=0x020200, ox_id=7).pack())
    reply = top.exchange_key(1, fc.Header(s_id=0x020200, d_id=0x010100, ox_id=7,
                                          f_ctl=fc.F_CTL_RESPONDER).pack())
    assert key == reply and top.set_index(key) < top.SETS
    tag, tracked = table.lookup(key, False, 0)
    assert tracked and table.lookup(reply, True, 0) == (tag, True)
    assert table.counters["exch_alloc"] == 1 and table.counters["exch_close"] == 1
    assert table.lookup(key, False, 1 << 16)[0] == tag


def test_trigger_sequencer():
    settings = top.TopSettings(trig_ctrl=0x3, trig_stage=[1 << 19, 1 << 20, 0x1 | 0x2 << 4])
    sequencer = top.TriggerSequencer()
    sequencer.write_ctrl(0, settings.trig_ctrl)
    trig = top.Event(10, top.TRIG_SOURCE)
    frame = top.Event(11, 0)
    assert not sequencer.step(settings, trig)
    assert not sequencer.step(settings, frame, 0)
    assert not sequencer.capture(settings)
    assert sequencer.step(settings, frame, 0x2)
    assert sequencer.capture(settings) and sequencer.status() == 0x7


def test_stalled_capture_drops():
    rng = random.Random(8)
    tx = stream.Transmitter()
    tx.idle(6 * stream.SLOTS_PER_CODEWORD)
    for _ in range(lane.QUEUE_DEPTH + 4):
        tx.frame(fc.minimum_frame(rng))
    schedule = stream.schedule(stream.encode(tx), tail_invalid=600)
    result = lane.run_lane(schedule.cycles, [(0, lane.LANE_CTRL, 1)],
                           stalls=[(0, len(schedule.cycles))])
    assert len(result.captured) == lane.QUEUE_DEPTH
    assert result.counters()["frames_dropped"] == 4
