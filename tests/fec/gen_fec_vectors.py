#!/usr/bin/env python3
"""Write the FEC decoder unit test vectors from the reference model."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import gf1024 as gf  # noqa: E402
from model import rs544  # noqa: E402

OUTPUT_DIR = os.path.join("tests", "cases", "fec")
TAIL_CYCLES = rs544.STATUS_DELAY + 16

rng = random.Random(0x544)


def random_side():
    return rng.randrange(2)


def idle(count):
    return [rs544.Slot(False, rng.getrandbits(40), False, random_side())
            for _ in range(count)]


def stray(count):
    return [rs544.Slot(True, rng.getrandbits(40), False, random_side())
            for _ in range(count)]


def corrupt(symbols, positions):
    received = list(symbols)
    for position in positions:
        received[position] ^= rng.randrange(1, 1024)
    return received


def parity_error(syndromes):
    """Error on the 30 parity symbols whose syndromes are the given ones."""
    size = rs544.PARITY
    rows = [[gf.alpha(j * p) for p in range(size)] + [syndromes[j]]
            for j in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf.inverse(rows[column][column])
        rows[column] = [gf.mul(value, scale) for value in rows[column]]
        for r in range(size):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [value ^ gf.mul(factor, pivot_value)
                           for value, pivot_value in zip(rows[r], rows[column])]
    # Row p holds the error on x^p, which is symbol 543 - p in time order
    return {rs544.N - 1 - p: rows[p][size] for p in range(size)}


def marked_codeword(syndromes):
    message = [rng.randrange(1024) for _ in range(rs544.K)]
    symbols = rs544.encode(message)
    for position, value in parity_error(syndromes).items():
        symbols[position] ^= value
    words = rs544.words_from_symbols(symbols)
    return [rs544.Slot(True, word, index == 0, random_side())
            for index, word in enumerate(words)]


def codeword(errors=0, positions=None, gaps_before=()):
    """One codeword, with random or given error positions.

    gaps_before lists word indices that an invalid cycle precedes.
    """
    message = [rng.randrange(1024) for _ in range(rs544.K)]
    symbols = rs544.encode(message)
    if positions is None:
        positions = rng.sample(range(rs544.N), errors)
    words = rs544.words_from_symbols(corrupt(symbols, positions))
    slots = []
    for index, word in enumerate(words):
        for gap in gaps_before:
            if gap == index:
                slots.extend(idle(1))
        slots.append(rs544.Slot(True, word, index == 0, random_side()))
    return slots


def scenarios():
    yield "clean codewords back to back", \
        codeword() + codeword() + codeword()
    for count in range(1, 16):
        yield f"{count} random symbol errors", codeword(count)
    yield "first and last symbols", \
        codeword(positions=[0]) + codeword(positions=[543]) \
        + codeword(positions=[0, 543])
    yield "parity symbols", \
        codeword(positions=list(range(514, 529))) \
        + codeword(positions=list(range(529, 544)))
    yield "first and last words whole", \
        codeword(positions=[0, 1, 2, 3, 540, 541, 542, 543])
    yield "fifteen errors at each end", \
        codeword(positions=list(range(15))) \
        + codeword(positions=list(range(529, 544)))
    yield "each symbol lane", \
        codeword(positions=[4 * w + 1 for w in (3, 50, 99)]) \
        + codeword(positions=[4 * w + 2 for w in (7, 70, 135)]) \
        + codeword(positions=[4 * w + 3 for w in (0, 64, 128)])
    for count in (16, 17, 20, 31, 60, 200):
        yield f"{count} symbol errors", codeword(count)
    yield "length register above 15", \
        marked_codeword([0] * 29 + [5]) + codeword(1)
    yield "locator degree below the length register", \
        marked_codeword([1] + [0] * 29) + marked_codeword([3, 7] + [0] * 28) \
        + codeword(2)
    yield "one gap after the first word", \
        codeword(positions=[0, 4, 5, 300], gaps_before=[1])
    yield "one gap in the middle", \
        codeword(positions=[4 * 67 + 3, 4 * 68, 4 * 68 + 1, 543], gaps_before=[68]) \
        + codeword(15, gaps_before=[68])
    yield "one gap before the last word", \
        codeword(positions=[4 * 134 + 3, 540, 541, 542, 543], gaps_before=[135]) \
        + codeword(3)
    yield "two gaps inside", \
        codeword(5, gaps_before=[10, 100]) + codeword(4)
    yield "two adjacent gaps inside", \
        codeword(2, gaps_before=[60, 60]) + codeword(2)
    yield "three gaps, words after the deadline", \
        codeword(1, gaps_before=[130, 131, 132]) + codeword(6)
    yield "invalid cycles between codewords", \
        codeword(2) + idle(1) + codeword(3) + idle(5) + codeword(7) \
        + idle(23) + codeword(1)
    yield "valid words outside a codeword", \
        stray(1) + codeword(2) + stray(2) + codeword(9) + idle(2) + stray(1) \
        + codeword(0)
    first_without_valid = [rs544.Slot(False, rng.getrandbits(40), True, 0)]
    yield "first flag on an invalid cycle", \
        first_without_valid + codeword(4) + first_without_valid + codeword(5)
    yield "codeword cut short by a new first word", \
        codeword(3)[:50] + codeword(3) + codeword(2)[:135] + codeword(1)
    yield "gap codeword followed at full rate", \
        codeword(9, gaps_before=[135]) + codeword(15, gaps_before=[2]) \
        + codeword(15)


def main():
    os.makedirs(OUTPUT_DIR, exist_ok=True)
    slots = idle(3)
    for name, segment in scenarios():
        print(f"gen_fec_vectors: {name}: {len(segment)} cycles from cycle {len(slots)}")
        slots.extend(segment)
    slots.extend(idle(TAIL_CYCLES))

    print(f"gen_fec_vectors: modelling {len(slots)} cycles")
    outputs, events = rs544.decode_stream(slots)

    cycles = len(slots)
    expected_out = [rs544.OutSlot(False, 0, False, False, 0)] * rs544.FEC_DELAY
    expected_out = (expected_out + outputs)[:cycles]

    fail_at = {event.cycle for event in events if event.kind == "fail"}
    status_at = {event.cycle: event.status for event in events
                 if event.kind == "status"}
    first_out_at = {i for i, out in enumerate(expected_out) if out.first}

    status_lines = []
    corrected = 0
    marked = 0
    root_miss = 0
    lat_last = 0
    lat_max = 0
    counts = {"codewords": 0, "marked": 0, "root_miss": 0, "corrected": 0}
    for cycle in range(cycles):
        stat_valid = cycle in status_at
        if stat_valid:
            status = status_at[cycle]
            corrected = status.corrected
            marked = int(status.marked)
            root_miss = int(status.root_miss)
            counts["codewords"] += 1
            counts["marked"] += marked
            counts["root_miss"] += root_miss
            counts["corrected"] += int(corrected > 0)
        # The largest value follows one cycle after the last
        if cycle - 1 in first_out_at:
            lat_max = max(lat_max, lat_last)
        if cycle in first_out_at:
            lat_last = rs544.FEC_DELAY
        word = (int(stat_valid) << 25) | (corrected << 20) | (marked << 19) \
            | (root_miss << 18) | (int(cycle in fail_at) << 17) \
            | (int(stat_valid and root_miss) << 16) | (lat_last << 8) | lat_max
        status_lines.append(f"{word:07x}")

    with open(os.path.join(OUTPUT_DIR, "stimulus.hex"), "w") as handle:
        for slot in slots:
            word = (int(slot.valid) << 42) | (int(slot.first) << 41) \
                | (slot.side << 40) | slot.data
            handle.write(f"{word:011x}\n")
    with open(os.path.join(OUTPUT_DIR, "expected_output.hex"), "w") as handle:
        for out in expected_out:
            word = (int(out.valid) << 43) | (int(out.first) << 42) \
                | (int(out.mark) << 41) | (out.side << 40) | out.data
            handle.write(f"{word:011x}\n")
    with open(os.path.join(OUTPUT_DIR, "expected_status.hex"), "w") as handle:
        handle.write("\n".join(status_lines) + "\n")
    with open(os.path.join(OUTPUT_DIR, "cycles.hex"), "w") as handle:
        handle.write(f"{cycles:08x}\n")
    print(f"gen_fec_vectors: {cycles} cycles, {counts['codewords']} codewords decoded, "
          f"{counts['corrected']} corrected, {counts['marked']} marked, "
          f"{counts['root_miss']} root misses")


if __name__ == "__main__":
    main()
