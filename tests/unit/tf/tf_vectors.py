#!/usr/bin/env python3
"""Write the transform engine's unit test vectors from model/ec_transform.py.

Usage: tf_vectors.py OUTPUT_FOLDER
Writes cases.hex (one command a line: {parity, op}), input.hex and
expect.hex (64 words a case).  The scale masks must match the testbench's
parameters.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))
import ec_transform as tf  # noqa: E402

SCALE = {1: 0x7f, 2: 0x6b, 3: 0x5d, 4: 0x77, 5: 0x3e}
CASES = 24


def expected(op, words):
    if op in (1, 3):
        return tf.forward(words, SCALE[op])
    if op in (2, 4):
        return tf.inverse(words, SCALE[op])
    if op == 5:
        return tf.forward(words, SCALE[5], zero_low=True)
    return tf.forward(tf.inverse(words, SCALE[4]), SCALE[5], zero_low=True)


def region_words(rng, case):
    if case == 0:
        return [(32767, -32768)] * 64
    if case in (1, 2):
        return [(-32768, -32768)] * 64
    if 7 <= case < 14:
        extremes = [-32768, -32767, 0, 32767]
        return [(rng.choice(extremes), rng.choice(extremes)) for _ in range(64)]
    amplitude = [300, 3000, 12000, 32767][case % 4]
    return [(rng.randint(-amplitude, min(amplitude, 32767)),
             rng.randint(-amplitude, min(amplitude, 32767))) for _ in range(64)]


def main(argv):
    folder = argv[1]
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(11)
    ops = [1, 1, 2, 3, 4, 5, 6]
    with open(os.path.join(folder, "cases.hex"), "w") as cases, \
            open(os.path.join(folder, "input.hex"), "w") as inputs, \
            open(os.path.join(folder, "expect.hex"), "w") as expects:
        for case in range(CASES):
            op = ops[case % len(ops)]
            parity = case % 2 if op == 1 else 0
            words = region_words(rng, case)
            cases.write("%x\n" % (parity << 3 | op))
            for word in words:
                inputs.write(tf.to_hex(word) + "\n")
            for word in expected(op, words):
                expects.write(tf.to_hex(word) + "\n")
    print("wrote %d cases to %s" % (CASES, folder))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
