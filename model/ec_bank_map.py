#!/usr/bin/env python3
"""Bank map and pass schedule of the transform engine, checked cycle by cycle.

Every transform kind is run through the schedule that the engine uses: the
slot order of each pass, two butterflies a slot, reads on port A and writes on
port B LATENCY cycles later.  The run fails on a bank conflict, a read of a
word whose write is still in flight, a read and a write of one address in one
cycle, a pass that misses a butterfly, or a result that differs from
model/ec_transform.py.  The client access patterns are checked as well.

Usage: ec_bank_map.py [--map NAME] [--latency N] [--table]
"""

import argparse
import random
import sys

import ec_transform as tf

# BANK MAP
# bank = XOR of COLUMNS[bit] over the set bits of the word, then XOR the
# region's twist.  Columns are listed for word bits 5 down to 0.
MAPS = {
    "linear": [1, 2, 3, 1, 2, 1],
    # XOR of the three bit pairs, conflict-free for radix-2 passes only
    "pairs": [2, 1, 2, 1, 2, 1],
}

REGION_XA = 0
REGION_XB = 1
REGION_Y = 2
REGION_E = 3
REGION_G = 4
REGION_NAMES = {REGION_XA: "XA", REGION_XB: "XB", REGION_Y: "Y",
                REGION_E: "E", REGION_G: "G"}
TWIST = {REGION_XA: 0, REGION_XB: 2, REGION_Y: 0, REGION_E: 1, REGION_G: 3}

columns = MAPS["linear"]
LATENCY = 8
IDLE = 1


def word_bank(word):
    bank = 0
    for bit in range(6):
        if word >> bit & 1:
            bank ^= columns[5 - bit]
    return bank


def bank_of(region, word):
    return word_bank(word) ^ TWIST.get(region, 0)


def address_of(region, word):
    return region << 4 | word >> 2


def place_of(region, word):
    return bank_of(region, word), address_of(region, word)


# SLOT ORDER
# Sets of the middle radix-2 pass pair, as (major, minor) fixed bit pairs.
# Forward: (b5b4, b1b0).  Inverse: swapped.
MIDDLE_ORDER = [(0, 0), (0, 1), (1, 0), (0, 2), (1, 1), (2, 0), (2, 1), (0, 3),
                (1, 2), (1, 3), (2, 2), (2, 3), (3, 0), (3, 1), (3, 2), (3, 3)]


def radix2_slot(inverse, stage, slot):
    """Two butterflies (a, b, twiddle) of one slot of radix-2 pass stage."""
    pair = stage >> 1
    second = stage & 1
    high = slot >> 2
    low = slot & 3
    if not inverse:
        if pair == 0:
            base, vary = low << 2 | high, 4
        elif pair == 1:
            major, minor = MIDDLE_ORDER[slot]
            base, vary = major << 4 | minor, 2
        else:
            base, vary = high << 4 | low << 2, 0
        top_first = not second
    else:
        if pair == 0:
            base, vary = high << 4 | low << 2, 0
        elif pair == 1:
            minor, major = MIDDLE_ORDER[slot]
            base, vary = major << 4 | minor, 2
        else:
            base, vary = low << 2 | high, 4
        top_first = bool(second)
    upper = 1 << (vary + 1)
    lower = 1 << vary
    if top_first:
        span, other = upper, lower
    else:
        span, other = lower, upper
    butterflies = []
    for index in range(2):
        a = base | (other if index else 0)
        b = a | span
        bit = span.bit_length() - 1
        twiddle = (a & (span - 1)) << (6 - bit)
        butterflies.append((a, b, twiddle, ""))
    return butterflies


def split_slot(slot):
    """Butterflies (a, b, bin k, kind) of one slot of the split pass."""
    if slot == 0:
        reps = [0, 2]
    elif slot == 1:
        reps = [1]
    elif slot == 2:
        reps = [0b000100, 0b000110]
    elif slot < 5:
        rep = 0b001000 | (slot - 3) << 1
        reps = [rep, rep ^ 0b000100]
    elif slot < 9:
        rep = 0b010000 | (slot - 5) << 2
        reps = [rep, rep ^ 0b000010]
    else:
        rep = 0b100000 | (slot - 9) << 1
        reps = [rep, rep ^ 0b011110]
    butterflies = []
    for rep in reps:
        k = tf.bitrev6(rep)
        if rep == 0:
            butterflies.append((0, 0, 0, "bin0"))
        elif rep == 1:
            butterflies.append((1, 1, 32, "bin32"))
        else:
            butterflies.append((rep, tf.bitrev6(64 - k), k, ""))
    return butterflies


def passes(kind):
    """Passes of a transform kind as (direction, index, slots, zero_low, idle).

    idle is the number of empty slots before the pass: one before the first
    middle radix-2 pass, where a set needs the last sets of the pass before.
    """
    forward = [("fwd", index, 16, False, IDLE if index == 2 else 0) for index in range(6)]
    forward.append(("fwd", 6, 17, False, 0))
    inverse = [("inv", 0, 17, False, 0)]
    inverse += [("inv", index, 16, False, IDLE if index == 3 else 0) for index in range(1, 7)]
    first = ("fwd", 0, 16, True, 0)
    if kind in ("T1", "T3"):
        return forward
    if kind in ("T2", "T4"):
        return inverse
    if kind == "T5":
        return [first] + forward[1:]
    if kind == "T45":
        return inverse + [first] + forward[1:]
    raise ValueError(kind)


def slot_butterflies(direction, index, slot):
    if direction == "fwd":
        if index == 6:
            return split_slot(slot)
        return radix2_slot(False, index, slot)
    if index == 0:
        return split_slot(slot)
    return radix2_slot(True, index - 1, slot)


def words_of(butterflies):
    words = []
    for a, b, _, _ in butterflies:
        words.append(a)
        if b != a:
            words.append(b)
    return words


# SCHEDULE CHECK
class Failure(Exception):
    pass


def compute_slot(direction, index, butterflies, values, zero_low, scale):
    split = (direction == "fwd" and index == 6) or (direction == "inv" and index == 0)
    results = {}
    for a, b, twiddle, special in butterflies:
        word_a = values[a]
        word_b = values[b]
        if zero_low:
            word_a = (0, 0) if a < 32 else word_a
            word_b = (0, 0) if b < 32 else word_b
        if not split:
            mode = tf.DIT if direction == "inv" else tf.DIF
            results[a], results[b] = tf.butterfly(mode, word_a, word_b, twiddle, scale)
        elif direction == "fwd":
            out0, out1 = tf.butterfly(tf.FSPLIT, word_a, word_b, twiddle, scale)
            if special == "bin0":
                results[a] = (out0[0], out1[0])
            elif special == "bin32":
                results[a] = out0
            else:
                results[a], results[b] = out0, out1
        elif special == "bin0":
            results[a], _ = tf.butterfly(tf.ISPLIT, (word_a[0], 0), (word_a[1], 0), 0, scale)
        else:
            out0, out1 = tf.butterfly(tf.ISPLIT, word_a, word_b, twiddle, scale)
            results[a] = out0
            if special != "bin32":
                results[b] = out1
    return results


def run_schedule(kind, region, latency, data, scale_bits, gaps=None):
    """Run one transform through the timed schedule; return (region, cycles)."""
    schedule = passes(kind)
    memory = {place_of(region, word): data[word] for word in range(64)}
    reads = {}
    cycle = 0
    for number, (direction, index, slots, zero_low, idle) in enumerate(schedule):
        cycle += gaps[number] if gaps is not None else idle
        for slot in range(slots):
            reads[cycle] = (number, direction, index, slot, zero_low)
            cycle += 1
    last_read = cycle - 1
    writes = {}
    pending = {}
    for now in range(last_read + latency + 1):
        # writes presented in this cycle
        write_banks = set()
        written = set()
        for address, value in writes.pop(now, []):
            bank = address[0]
            if bank in write_banks:
                raise Failure("%s cycle %d: write conflict in bank %d" % (kind, now, bank))
            write_banks.add(bank)
            written.add(address)
            memory[address] = value
            pending[address] -= 1

        # reads presented in this cycle
        if now not in reads:
            continue
        number, direction, index, slot, zero_low = reads[now]
        butterflies = slot_butterflies(direction, index, slot)
        read_banks = set()
        values = {}
        for word in words_of(butterflies):
            address = place_of(region, word)
            bank = address[0]
            if bank in read_banks:
                raise Failure("%s pass %d slot %d: read conflict in bank %d"
                              % (kind, number, slot, bank))
            read_banks.add(bank)
            if address in written:
                error = Failure("%s cycle %d: word %d read and written in one cycle"
                                % (kind, now, word))
                error.pass_number = number
                raise error
            if pending.get(address, 0):
                error = Failure("%s pass %d slot %d: word %d read before its write lands"
                                % (kind, number, slot, word))
                error.pass_number = number
                raise error
            values[word] = memory[address]
        results = compute_slot(direction, index, butterflies, values, zero_low,
                               scale_bits[number])
        for word, value in results.items():
            address = place_of(region, word)
            writes.setdefault(now + latency, []).append((address, value))
            pending[address] = pending.get(address, 0) + 1
    if writes or any(pending.values()):
        raise Failure("%s: writes left over" % kind)
    return [memory[place_of(region, word)] for word in range(64)], last_read + latency + 1


def check_coverage():
    for inverse in (False, True):
        for stage in range(6):
            seen = []
            for slot in range(16):
                seen += [(a, b, t) for a, b, t, _ in radix2_slot(inverse, stage, slot)]
            if sorted(seen) != sorted(tf.radix2_pairs(stage, inverse)):
                raise Failure("radix-2 pass %d (%s) misses butterflies"
                              % (stage, "inverse" if inverse else "forward"))
    seen = []
    for slot in range(17):
        seen += [(a, b, k) for a, b, k, _ in split_slot(slot)]
    expected = [(a, a if k in (0, 32) else b, k) for a, b, k in tf.split_pairs()]
    if sorted(seen) != sorted(expected):
        raise Failure("split pass misses butterflies")


def check_kind(kind, region, latency, rng):
    cycles = 0
    for _ in range(4):
        data = [(rng.randint(-12000, 12000), rng.randint(-12000, 12000)) for _ in range(64)]
        masks = [rng.randint(0, 127), rng.randint(0, 127)]
        bits = [masks[number // 7] >> (number % 7) & 1 for number in range(len(passes(kind)))]
        result, cycles = run_schedule(kind, region, latency, data, bits)
        if kind in ("T1", "T3"):
            expected = tf.forward(data, masks[0])
        elif kind == "T5":
            expected = tf.forward(data, masks[0], zero_low=True)
        elif kind in ("T2", "T4"):
            expected = tf.inverse(data, masks[0])
        else:
            expected = tf.forward(tf.inverse(data, masks[0]), masks[1], zero_low=True)
        if result != expected:
            bad = [word for word in range(64) if result[word] != expected[word]]
            raise Failure("%s: %d words differ from the model, first word %d"
                          % (kind, len(bad), bad[0]))
    return cycles


# CLIENT PATTERNS
def client_patterns():
    """Pairs of accesses of one kind in one cycle that must hit two banks."""
    patterns = []
    for region in TWIST:
        name = REGION_NAMES[region]
        for word in range(63):
            patterns.append(("%s words w, w+1" % name, (region, word), (region, word + 1)))
        for word in range(32):
            patterns.append(("%s words w, w+32" % name, (region, word), (region, word + 32)))
        for k in range(0, 64, 2):
            patterns.append(("%s bins k, k+1 (k even)" % name,
                             (region, tf.bitrev6(k)), (region, tf.bitrev6(k + 1))))
        for k in range(32):
            patterns.append(("%s bins k, k+32" % name,
                             (region, tf.bitrev6(k)), (region, tf.bitrev6(k + 32))))
        for k in range(1, 32):
            patterns.append(("%s bins k, 64-k" % name,
                             (region, tf.bitrev6(k)), (region, tf.bitrev6(64 - k))))
    for word in range(32):
        patterns.append(("load XA word w+32, XB word w",
                         (REGION_XA, word + 32), (REGION_XB, word)))
        patterns.append(("load XB word w+32, XA word w",
                         (REGION_XB, word + 32), (REGION_XA, word)))
    for first, second in [(REGION_XA, REGION_E), (REGION_XA, REGION_G),
                          (REGION_XB, REGION_E), (REGION_XB, REGION_G),
                          (REGION_E, REGION_G), (REGION_Y, REGION_G),
                          (REGION_Y, REGION_E), (REGION_XA, REGION_XB)]:
        for word in range(64):
            patterns.append(("%s and %s, one word" % (REGION_NAMES[first], REGION_NAMES[second]),
                             (first, word), (second, word)))
    return patterns


def check_clients():
    failed = {}
    for name, first, second in client_patterns():
        if bank_of(*first) == bank_of(*second):
            failed[name] = failed.get(name, 0) + 1
    return failed


def check_addresses():
    for region in range(16):
        seen = set()
        for word in range(64):
            place = place_of(region, word)
            if place in seen:
                raise Failure("region %d word %d shares a bank address" % (region, word))
            seen.add(place)


def find_gaps(kind, latency):
    """Fewest idle cycles before each pass that the schedule needs."""
    data = [(0, 0)] * 64
    bits = [0] * len(passes(kind))
    gaps = [0] * len(passes(kind))
    while True:
        try:
            run_schedule(kind, REGION_E, latency, data, bits, gaps)
            return gaps
        except Failure as error:
            number = getattr(error, "pass_number", None)
            if number is None or gaps[number] > 16:
                raise
            gaps[number] += 1


def print_table():
    print("word bits 5:2 | bank of word bits 1:0 = 0, 1, 2, 3 (twist 0)")
    for high in range(16):
        banks = [word_bank(high << 2 | low) for low in range(4)]
        print("%2d (%2d..%2d) | %s" % (high, high << 2, (high << 2) + 3,
                                       " ".join(str(bank) for bank in banks)))


def main(argv):
    global columns
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", default="linear", choices=sorted(MAPS))
    parser.add_argument("--latency", type=int, default=LATENCY)
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--find-gaps", action="store_true")
    options = parser.parse_args(argv[1:])
    columns = MAPS[options.map]
    if options.table:
        print_table()
        return 0
    if options.find_gaps:
        for kind in ("T1", "T2", "T5", "T45"):
            print("%s: idle cycles before each pass %s" % (kind, find_gaps(kind, options.latency)))
        return 0

    failures = 0
    rng = random.Random(7)
    checks = [("coverage", check_coverage), ("addresses", check_addresses)]
    for name, check in checks:
        try:
            check()
            print("PASS %s" % name)
        except Failure as error:
            print("FAIL %s: %s" % (name, error))
            failures += 1

    kinds = [("T1", REGION_XA), ("T1", REGION_XB), ("T2", REGION_Y), ("T3", REGION_E),
             ("T4", REGION_G), ("T5", REGION_G), ("T45", REGION_G)]
    for kind, region in kinds:
        try:
            cycles = check_kind(kind, region, options.latency, rng)
            print("PASS %s on %s: %d cycles from first read to last write"
                  % (kind, REGION_NAMES[region], cycles))
        except Failure as error:
            print("FAIL %s on %s: %s" % (kind, REGION_NAMES[region], error))
            failures += 1

    failed = check_clients()
    names = []
    for name, _, _ in client_patterns():
        if name not in names:
            names.append(name)
    for name in names:
        if name in failed:
            print("FAIL client %s: %d conflicts" % (name, failed[name]))
            failures += 1
        else:
            print("PASS client %s" % name)

    checked = len(checks) + len(kinds) + len(names)
    print("%d passed, %d failed" % (checked - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
