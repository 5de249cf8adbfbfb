#!/usr/bin/env python3
"""Bit-exact model of the decimator (u_dec).

Cycle t is the t-th sym_clk cycle in which u_dec samples tx_sym and tx_valid
after its reset. Decimated sample j is complete with the symbols of cycle
20 j + 19.
"""

import sys

RATIO = 80
CYCLES_PER_SAMPLE = 20
ORDER = 4
OUTPUT_SHIFT = 14
ACCUMULATOR_BITS = 31

# Four cascaded 4-symbol moving sums
FIRST_SECTION = [1, 4, 10, 20, 31, 40, 44, 40, 31, 20, 10, 4, 1]


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def levels(tx_sym, tx_valid):
    """Four symbol levels of one cycle, earliest first."""
    if not tx_valid:
        return [0, 0, 0, 0]
    return [2 * (tx_sym >> (4 * i) & 15) - 15 for i in range(4)]


def impulse_response():
    taps = [1]
    for _ in range(ORDER):
        result = [0] * (len(taps) + RATIO - 1)
        for index, value in enumerate(taps):
            for offset in range(RATIO):
                result[index + offset] += value
        taps = result
    return taps


# EXACT FILTER
def decimate(cycles):
    """cycles: list of (tx_sym, tx_valid). Returns every complete sample."""
    symbols = []
    for tx_sym, tx_valid in cycles:
        symbols += levels(tx_sym, tx_valid)
    taps = impulse_response()
    samples = []
    for last in range(RATIO - 1, len(symbols), RATIO):
        total = 0
        for index, tap in enumerate(taps):
            if last - index < 0:
                break
            total += tap * symbols[last - index]
        samples.append(saturate(round_shift(total, OUTPUT_SHIFT), 16))
    return samples


# REGISTER MODEL
class Decimator:
    """Same result through the polyphase section and the CIC registers.

    Integrators and combs wrap at 31 bits, as in the RTL.
    """

    def __init__(self):
        self.history = [0] * 12
        self.integrators = [0] * ORDER
        self.combs = [0] * ORDER
        self.phase = 0

    def step(self, tx_sym, tx_valid):
        new = levels(tx_sym, tx_valid)
        window = self.history + new
        self.history = window[4:]
        section = sum(coefficient * window[12 + 3 - index]
                      for index, coefficient in enumerate(FIRST_SECTION))

        value = section
        for stage in range(ORDER):
            self.integrators[stage] = wrap(self.integrators[stage] + value, ACCUMULATOR_BITS)
            value = self.integrators[stage]

        output = None
        if self.phase == CYCLES_PER_SAMPLE - 1:
            for stage in range(ORDER):
                difference = wrap(value - self.combs[stage], ACCUMULATOR_BITS)
                self.combs[stage] = value
                value = difference
            output = saturate(round_shift(value, OUTPUT_SHIFT), 16)
        self.phase = (self.phase + 1) % CYCLES_PER_SAMPLE
        return output


def self_test():
    import random

    generator = random.Random(5)
    cycles = []
    for _ in range(4000):
        cycles.append((generator.getrandbits(16), generator.random() > 0.1))
    cycles += [(0xffff, 1)] * 600 + [(0x0000, 1)] * 600
    exact = decimate(cycles)
    model = Decimator()
    stepped = [value for value in (model.step(*cycle) for cycle in cycles) if value is not None]
    failures = sum(1 for a, b in zip(exact, stepped) if a != b)
    if len(exact) != len(stepped):
        failures += 1
    if max(exact) != 32767 or min(exact) != -32768:
        failures += 1
    print("%d samples, %d mismatches" % (len(exact), failures))
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_test() else 0)
