#!/usr/bin/env python3
"""Stimulus and expected samples for the decimator testbench."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import ec_dec  # noqa: E402
import ec_model  # noqa: E402


def main(argv):
    directory = argv[1]
    os.makedirs(directory, exist_ok=True)

    # random symbols with silent stretches, then both saturation limits
    cycles = ec_model.symbols(4000, 11)
    for first, last in [(700, 760), (1500, 1501), (2999, 3100)]:
        for cycle in range(first, last + 1):
            cycles[cycle] = (cycles[cycle][0], 0)
    cycles += [(0xffff, 1)] * 600 + [(0x0000, 1)] * 600
    cycles += ec_model.symbols(800, 12, low_pass=True)
    cycles += ec_model.symbols(1000, 13)
    samples = ec_dec.decimate(cycles)
    if max(samples) != 32767 or min(samples) != -32768:
        print("vectors do not reach both saturation limits")
        return 1

    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        for word, valid in cycles:
            handle.write("%05x\n" % (valid << 16 | word))
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        for value in samples:
            handle.write("%04x\n" % (value & 0xffff))
    print("%d cycles, %d samples" % (len(cycles), len(samples)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
