"""RS(544,514) over GF(2^10): systematic encoder and the decoder of the lane.

A codeword is a list of 544 symbols in time order: element 0 is the
coefficient of x^543 and the last 30 elements are the parity symbols.
The generator roots are alpha^0 .. alpha^29.

The decoder follows the hardware step by step: syndromes, the reformulated
inversionless Berlekamp-Massey array with its length register L, the degree
check, a Chien search over the 544 positions and Forney values computed as
Omega(x) * x^30 * Lambda_odd(x)^1022.

decode_stream() models the decoder's ports slot by slot: every slot leaves
FEC_DELAY cycles after it was sampled, and a codeword's lock feedback and
status appear FAIL_DELAY and STATUS_DELAY cycles after its first word.
"""

from typing import NamedTuple

from . import gf1024 as gf

N = 544
K = 514
PARITY = 30
T = 15
WORD_SYMBOLS = 4
CW_WORDS = 136
ARRAY_CELLS = 3 * T + 1
FEC_DELAY = 176
FAIL_DELAY = 170
STATUS_DELAY = 308
DEADLINE_AGE = 136


def _generator():
    generator = [1]
    for j in range(PARITY):
        root = gf.alpha(j)
        product = [0] * (len(generator) + 1)
        for i, coefficient in enumerate(generator):
            product[i] ^= gf.mul(coefficient, root)
            product[i + 1] ^= coefficient
        generator = product
    return generator


GENERATOR = _generator()
"""Generator polynomial, element i being the coefficient of x^i."""


class DecodeStatus(NamedTuple):
    """Result of one codeword decode.

    corrected: number of symbols corrected (Chien roots found), 0 if marked.
    marked:    the codeword is passed uncorrected.
    root_miss: fewer Chien roots than L, in a codeword that is not marked or
               that the degree threshold alone marked (a lock failure).
    length:    final value of the length register L.
    failed:    marked by a decode failure or the gap rule (the lock's
               failure feedback), as opposed to the degree threshold alone.
    degree:    degree of the error locator from the array.
    """

    corrected: int
    marked: bool
    root_miss: bool
    length: int
    failed: bool
    degree: int


def encode(message_symbols):
    """Return the 544-symbol codeword of 514 message symbols (time order)."""
    if len(message_symbols) != K:
        raise ValueError("message must have 514 symbols")
    work = list(message_symbols) + [0] * PARITY
    for i in range(K):
        factor = work[i]
        if factor:
            for j in range(PARITY + 1):
                work[i + j] ^= gf.mul(factor, GENERATOR[PARITY - j])
    return list(message_symbols) + work[K:]


def syndromes(received_symbols):
    """Return S_0 .. S_29, S_j being the received polynomial at alpha^j."""
    result = []
    for j in range(PARITY):
        root = gf.alpha(j)
        value = 0
        for symbol in received_symbols:
            value = gf.mul(value, root) ^ symbol
        result.append(value)
    return result


def ribm(syndrome_values):
    """Run the 46-cell array for 30 iterations.

    Return (locator, evaluator, length): locator holds lambda_0 .. lambda_15
    (cells 15 .. 30), evaluator holds omega_0 .. omega_14 (cells 0 .. 14)
    and length is the register L.
    """
    cells = ARRAY_CELLS
    delta = [0] * cells
    theta = [0] * cells
    for i in range(PARITY):
        delta[i] = syndrome_values[i]
        theta[i] = syndrome_values[i]
    delta[cells - 1] = 1
    theta[cells - 1] = 1
    gamma = 1
    k = 0
    length = 0
    for r in range(2 * T):
        discrepancy = delta[0]
        shifted = delta[1:] + [0]
        delta = [gf.mul(gamma, shifted[i]) ^ gf.mul(discrepancy, theta[i])
                 for i in range(cells)]
        if discrepancy != 0 and k >= 0:
            theta = shifted
            gamma = discrepancy
            k = -k - 1
            length = r + 1 - length
        else:
            k = k + 1
    return delta[T:2 * T + 1], delta[0:T], length


def locator_degree(locator):
    """Highest index of a nonzero coefficient, 0 for the zero polynomial."""
    degree = 0
    for i, coefficient in enumerate(locator):
        if coefficient:
            degree = i
    return degree


def decode(received_symbols, gap_failed=False, degree_threshold=T):
    """Decode one codeword of 544 received symbols (time order).

    gap_failed marks the codeword as the gap rule does (more than one
    invalid cycle inside). degree_threshold is the functional ECO's
    programmable threshold; the base revision behaves as its reset
    value 15. Return (corrected_symbols, DecodeStatus).
    """
    if len(received_symbols) != N:
        raise ValueError("codeword must have 544 symbols")
    locator, evaluator, length = ribm(syndromes(received_symbols))
    degree = locator_degree(locator)
    failed = gap_failed or length > T or degree != length
    if failed:
        return list(received_symbols), DecodeStatus(0, True, False, length,
                                                    True, degree)
    corrected, roots = chien_forney(received_symbols, locator, evaluator)
    root_miss = roots != length

    # A threshold mark passes the codeword uncorrected, but its root miss
    # still counts for the lock
    if length > degree_threshold:
        return list(received_symbols), DecodeStatus(0, True, root_miss, length,
                                                    False, degree)
    return corrected, DecodeStatus(roots, False, root_miss, length, False,
                                   degree)


def chien_forney(received_symbols, locator, evaluator):
    """Correct at every root of the locator among the 544 positions.

    Return (corrected symbols, roots found).
    """
    corrected = list(received_symbols)
    roots = 0
    for index in range(N):
        x = gf.alpha(index - (N - 1))
        even = 0
        odd = 0
        for i, coefficient in enumerate(locator):
            term = gf.mul(coefficient, gf.power(x, i))
            if i % 2:
                odd ^= term
            else:
                even ^= term
        if even ^ odd:
            continue
        numerator = 0
        for i, coefficient in enumerate(evaluator):
            numerator ^= gf.mul(coefficient, gf.power(x, i + PARITY))
        corrected[index] ^= gf.mul(numerator, gf.power(odd, 1022))
        roots += 1
    return corrected, roots


def words_from_symbols(symbols):
    """Pack symbols four to a 40-bit word, symbol k in bits [10k+9:10k]."""
    if len(symbols) % WORD_SYMBOLS:
        raise ValueError("symbol count must be a multiple of 4")
    words = []
    for w in range(len(symbols) // WORD_SYMBOLS):
        word = 0
        for k in range(WORD_SYMBOLS):
            word |= (symbols[WORD_SYMBOLS * w + k] & 0x3FF) << (10 * k)
        words.append(word)
    return words


def symbols_from_words(words):
    """Unpack 40-bit words into symbols, the inverse of words_from_symbols."""
    symbols = []
    for word in words:
        for k in range(WORD_SYMBOLS):
            symbols.append((word >> (10 * k)) & 0x3FF)
    return symbols


class Slot(NamedTuple):
    """One input cycle of the decoder: in_valid, in_data, in_first, in_side."""

    valid: bool
    data: int
    first: bool
    side: int


class OutSlot(NamedTuple):
    """One output cycle: out_valid, out_data, out_first, out_mark, out_side."""

    valid: bool
    data: int
    first: bool
    mark: bool
    side: int


class Event(NamedTuple):
    """A codeword's lock feedback ('fail') or end-of-sweep status ('status').

    cycle is the input slot index of the codeword's first word plus
    FAIL_DELAY or STATUS_DELAY: the register is visible after that edge.
    """

    cycle: int
    kind: str
    status: DecodeStatus


def decode_stream(slots, degree_threshold=T):
    """Model the decoder over a sequence of Slot values.

    Slot i is sampled at edge i. Return (outputs, events): outputs[i] is the
    OutSlot registered at edge i + FEC_DELAY, and events lists the 'fail'
    pulses (codeword marked by a decode failure or the gap rule) and the
    'status' pulses (every codeword that reached its deadline) in cycle order.

    A codeword is the in_first word and the next 135 valid words. It is
    decoded when its last word arrives within DEADLINE_AGE cycles of the
    first, marked by the gap rule when it has not, and passed marked without
    any status when a new in_first cuts it short before that deadline.
    Valid words outside a codeword leave marked.
    """
    slots = list(slots)
    codewords = []
    member_of = [None] * len(slots)
    is_open = False
    complete = False
    count = 0
    timing = False
    age = 0
    current = None
    for i, slot in enumerate(slots):
        first = bool(slot.valid and slot.first)
        member = bool(slot.valid and (first or is_open))
        last = bool(slot.valid and not first and is_open
                    and count == CW_WORDS - 1)
        if timing and age == DEADLINE_AGE:
            current["decoded"] = True
            current["gap_failed"] = not (complete or last)
        if first:
            current = {"first": i, "members": [], "decoded": False,
                       "gap_failed": False}
            codewords.append(current)
            is_open = True
            complete = False
            count = 1
        elif last:
            is_open = False
            complete = True
            count += 1
        elif member:
            count += 1
        if member:
            current["members"].append(i)
            member_of[i] = current
        if first:
            timing = True
            age = 1
        elif timing and age == DEADLINE_AGE:
            timing = False
        elif timing:
            age += 1

    events = []
    corrected_words = {}
    for codeword in codewords:
        if not codeword["decoded"]:
            codeword["marked"] = True
            continue
        if codeword["gap_failed"]:
            received = [0] * N
        else:
            received = symbols_from_words(
                [slots[i].data for i in codeword["members"]])
        symbols, status = decode(received, codeword["gap_failed"],
                                 degree_threshold)
        codeword["marked"] = status.marked
        if not status.marked:
            for i, word in zip(codeword["members"],
                               words_from_symbols(symbols)):
                corrected_words[i] = word
        if status.failed:
            events.append(Event(codeword["first"] + FAIL_DELAY, "fail",
                                status))
        events.append(Event(codeword["first"] + STATUS_DELAY, "status",
                            status))
    events.sort(key=lambda event: event.cycle)

    outputs = []
    for i, slot in enumerate(slots):
        codeword = member_of[i]
        valid = bool(slot.valid)
        mark = valid and (codeword is None or codeword["marked"])
        data = corrected_words.get(i, slot.data)
        outputs.append(OutSlot(valid, data, bool(valid and slot.first), mark,
                               slot.side))
    return outputs, events
