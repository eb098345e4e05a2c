# Lane transmit stream
import random
from dataclasses import dataclass, field

from . import rs544

# 64b/66b control block types
TYPE_IDLE = 0x1E
TYPE_ORDERED_SET = 0x4B
TYPE_SOF = 0x78
TYPE_T0 = 0x87
TYPE_T4 = 0xCC
BAD_TERMINATES = (0x99, 0xAA, 0xB4, 0xD2, 0xE1, 0xFF)
CONTROL_TYPES = (0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87, 0x99, 0xAA,
                 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
TYPE_FROM_NIBBLE = {t & 0xF: t for t in CONTROL_TYPES}

# Stream geometry
WORD_BITS = 40
CW_WORDS = rs544.CW_WORDS
BLOCKS_PER_CODEWORD = 20
SLOTS_PER_BLOCK = 4
SLOTS_PER_CODEWORD = BLOCKS_PER_CODEWORD * SLOTS_PER_BLOCK
MESSAGE_BITS = 5140

MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1


@dataclass
class Block:
    """One 64b/66b block: kind 'D' (sync 01) or 'C' (sync 10)."""

    kind: str
    payload: int
    role: str = ""
    frame: int = -1


@dataclass
class Raw257:
    """A 257-bit transcoded block given bit by bit (t[0] is bit 0)."""

    bits: int
    role: str = "raw"


def control_payload(block_type, body=b""):
    value = block_type
    for j, byte in enumerate(bytes(body)[:7]):
        value |= byte << (8 * (j + 1))
    return value


def data_payload(data):
    return int.from_bytes(bytes(data).ljust(8, b"\0"), "little")


@dataclass
class SentFrame:
    frame: object
    sof_slot: int
    end_slot: int
    terminate: object
    index: int


class Transmitter:
    """Builds the 66b block sequence of one lane."""

    def __init__(self):
        self.units = []
        self.frames = []
        self.slots = 0

    def _add(self, unit):
        if isinstance(unit, Raw257):
            if self.slots % SLOTS_PER_BLOCK:
                raise ValueError("raw 257b block must start on a block boundary")
            self.slots += SLOTS_PER_BLOCK
        else:
            self.slots += 1
        self.units.append(unit)

    def idle(self, count=1):
        for _ in range(count):
            self._add(Block("C", TYPE_IDLE, "idle"))

    def ordered_set(self, body=b"\xbc\x95\xb5\xb5", count=1):
        for _ in range(count):
            self._add(Block("C", control_payload(TYPE_ORDERED_SET, body), "os"))

    def control(self, block_type, body=b"", role="control"):
        self._add(Block("C", control_payload(block_type, body), role))

    def data(self, payload=0, role="data"):
        self._add(Block("D", payload & MASK64, role))

    def raw257(self, bits):
        self._add(Raw257(bits))

    def align(self, sub_block=0, filler="idle"):
        """Pad so that the next block sits at this position of a 257b block."""
        while self.slots % SLOTS_PER_BLOCK != sub_block:
            self.fill(filler)

    def align_slot(self, slot_in_codeword, filler="idle"):
        while self.slots % SLOTS_PER_CODEWORD != slot_in_codeword:
            self.fill(filler)

    def pad_codeword(self, filler="idle"):
        self.align_slot(0, filler)

    def fill(self, filler):
        if filler == "idle":
            self.idle()
        elif filler == "data":
            self.data(0, "fill")
        else:
            raise ValueError(filler)

    def frame(self, frame, terminate=None, idles=3, eof=None):
        """Send SOF, data blocks and the terminate, then idles.

        terminate: None picks T0 or T4 from the length, "none" sends no
        terminate, another control type sends that block with the EOF code
        in byte 1.
        """
        data = bytes(frame.data)
        index = len(self.frames)
        eof = frame.eof if eof is None else eof
        sof_slot = self.slots
        self._add(Block("C", control_payload(TYPE_SOF, bytes([frame.sof])),
                        "sof", index))
        whole = len(data) // 8 * 8
        if terminate is None and len(data) % 8 not in (0, 4):
            raise ValueError("frame bytes must be a multiple of 4")
        for offset in range(0, whole, 8):
            self._add(Block("D", data_payload(data[offset:offset + 8]),
                            "data", index))
        rest = data[whole:]
        if terminate is None:
            if rest:
                self._add(Block("C", control_payload(TYPE_T4, rest + bytes([eof])),
                                "terminate", index))
            else:
                self._add(Block("C", control_payload(TYPE_T0, bytes([eof])),
                                "terminate", index))
        elif terminate != "none":
            if rest:
                raise ValueError("a forced terminate needs a multiple of 8 bytes")
            self._add(Block("C", control_payload(terminate, bytes([eof])),
                            "terminate", index))
        end_slot = self.slots - 1
        self.frames.append(SentFrame(frame, sof_slot, end_slot, terminate, index))
        self.idle(idles)
        return index


class Scrambler:
    """x^58 + x^39 + 1 over bits t[1..256], continuous."""

    def __init__(self, state=0):
        self.history = state & MASK58

    def scramble(self, bits, count=256):
        result = 0
        done = 0
        history = self.history
        while done < count:
            n = min(39, count - done)
            mask = (1 << n) - 1
            chunk = ((bits >> done) ^ (history >> 19) ^ history) & mask
            history = ((history >> n) | (chunk << (58 - n))) & MASK58
            result |= chunk << done
            done += n
        self.history = history
        return result


class Descrambler:
    """out[i] = in[i] ^ in[i-39] ^ in[i-58] over bits t[1..256]."""

    def __init__(self, state=0):
        self.history = state & MASK58

    def descramble(self, bits, count=256):
        stream = self.history | (bits << 58)
        out = ((stream >> 58) ^ (stream >> 19) ^ stream) & ((1 << count) - 1)
        self.history = (stream >> count) & MASK58
        return out


def transcode(blocks):
    """Four 66b blocks to a 257-bit block (t[0] is bit 0)."""
    if all(block.kind == "D" for block in blocks):
        bits = 1
        for k, block in enumerate(blocks):
            bits |= block.payload << (1 + 64 * k)
        return bits
    bits = 0
    for k, block in enumerate(blocks):
        if block.kind == "D":
            bits |= 1 << (1 + k)
    position = 5
    first = True
    for block in blocks:
        payload = block.payload
        if block.kind == "C" and first:
            first = False
            carried = (payload & 0xF) | ((payload >> 8) << 4)
            bits |= carried << position
            position += 60
        else:
            bits |= payload << position
            position += 64
    return bits


def first_bit_offsets(bits):
    """Offset in t of the first payload bit of each of the four blocks."""
    if bits & 1:
        return [1 + 64 * k for k in range(4)]
    mask = (bits >> 1) & 0xF
    offsets = []
    position = 5
    first = True
    for k in range(4):
        offsets.append(position)
        if not (mask >> k) & 1 and first:
            first = False
            position += 60
        else:
            position += 64
    return offsets


def codeword_words(message_bits):
    symbols = [(message_bits >> (10 * s)) & 0x3FF for s in range(rs544.K)]
    return rs544.words_from_symbols(rs544.encode(symbols))


def random_errors(rng, count, positions=None):
    """count distinct symbol positions with nonzero error values."""
    positions = list(range(rs544.N)) if positions is None else list(positions)
    chosen = rng.sample(positions, count)
    return [(position, rng.randrange(1, 1024)) for position in chosen]


@dataclass
class Encoded:
    """Transmitted words, before any gap, offset or slip."""

    words: list
    blocks257: list
    slot_word: list
    frames: list
    codewords: int


def encode(transmitter, scrambler_state=0, filler="idle"):
    """Transcode, scramble and RS-encode the transmitter's blocks."""
    transmitter.pad_codeword(filler)
    units = transmitter.units
    blocks257 = []
    plain = []
    pending = []
    for unit in units:
        if isinstance(unit, Raw257):
            plain.append(unit.bits)
            continue
        pending.append(unit)
        if len(pending) == 4:
            plain.append(transcode(pending))
            pending = []
    scrambler = Scrambler(scrambler_state)
    words = []
    slot_word = []
    codewords = len(plain) // BLOCKS_PER_CODEWORD
    for c in range(codewords):
        message = 0
        for b in range(BLOCKS_PER_CODEWORD):
            bits = plain[c * BLOCKS_PER_CODEWORD + b]
            scrambled = (bits & 1) | (scrambler.scramble(bits >> 1) << 1)
            blocks257.append(scrambled)
            message |= scrambled << (257 * b)
            for offset in first_bit_offsets(bits):
                slot_word.append(c * CW_WORDS + (257 * b + offset) // WORD_BITS)
        words.extend(codeword_words(message))
    return Encoded(words, blocks257, slot_word, transmitter.frames, codewords)


@dataclass
class LaneStream:
    """Per-cycle lane input: cycles[i] = (valid, data40)."""

    cycles: list
    word_cycle: dict
    encoded: Encoded
    sof_cycles: list = field(default_factory=list)
    end_cycles: list = field(default_factory=list)

    def slot_cycle(self, slot):
        return self.word_cycle.get(self.encoded.slot_word[slot])


def phy_gaps(words, rng, spacing=287, jitter=100, start=None):
    """Invalid cycles as the PHY makes them: at most one in any 136 cycles."""
    gaps = {}
    position = rng.randrange(137, spacing + jitter) if start is None else start
    while position < words:
        gaps[position] = 1
        position += max(137, spacing + rng.randrange(-jitter, jitter + 1))
    return gaps


def schedule(encoded, gaps=None, errors=None, offset=0, slips=None,
             lead_invalid=0, tail_invalid=0, rng=None, garbage_invalid=True):
    """Lay the words out in cycles.

    gaps: {stream word index: invalid cycles before it}
    errors: {codeword index: [(symbol position, xor value), ...]}
    offset: stream words skipped at the start (codeword offset)
    slips: {stream word index: "drop" | "repeat" | extra copies of the word}
    """
    rng = rng or random.Random(7)
    gaps = gaps or {}
    slips = slips or {}
    words = list(encoded.words)
    for codeword, pattern in (errors or {}).items():
        for position, value in pattern:
            w = codeword * CW_WORDS + position // 4
            words[w] ^= (value & 0x3FF) << (10 * (position % 4))
    cycles = []
    word_cycle = {}

    def invalid():
        cycles.append((0, rng.getrandbits(40) if garbage_invalid else 0))

    for _ in range(lead_invalid):
        invalid()
    for w in range(offset, len(words)):
        for _ in range(gaps.get(w, 0)):
            invalid()
        action = slips.get(w)
        if action == "drop":
            continue
        word_cycle[w] = len(cycles)
        cycles.append((1, words[w]))
        copies = 1 if action == "repeat" else action if isinstance(action, int) else 0
        for _ in range(copies):
            cycles.append((1, words[w]))
    for _ in range(tail_invalid):
        invalid()
    stream = LaneStream(cycles, word_cycle, encoded)
    for sent in encoded.frames:
        stream.sof_cycles.append(stream.slot_cycle(sent.sof_slot))
        stream.end_cycles.append(stream.slot_cycle(sent.end_slot))
    return stream


class Timeline:
    """Timestamp of each input cycle index.

    Cycle index 0 is the first cycle in which the lane's rst_core_n is high,
    whose word has timestamp 1. A timestamp preset broadcast with hop h
    driven on the lane's ring input in cycle x makes cycle x + n (n >= 2)
    read P + n - 1 + 2h, as for lane h of the ring.
    """

    MASK = (1 << 48) - 1

    def __init__(self, start=1, presets=()):
        self.start = start
        self.presets = sorted(tuple(preset) + (0,) * (3 - len(preset))
                              for preset in presets)

    def __call__(self, index):
        value = (self.start + index) & self.MASK
        for cycle, preset, hop in self.presets:
            if index >= cycle + 2:
                value = (preset + index - cycle - 1 + 2 * hop) & self.MASK
        return value
