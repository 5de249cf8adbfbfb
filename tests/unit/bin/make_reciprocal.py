#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import ec_bin  # noqa: E402

# S + DELTA of two 16-bit fields
LARGEST_DENOMINATOR = 2 * 0xffff


def main(argv):
    parser = argparse.ArgumentParser(description="Write the model's reciprocal of every bin denominator.")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    largest = 0
    with open(args.out, "w") as handle:
        for denominator in range(LARGEST_DENOMINATOR + 1):
            y1, n = ec_bin.reciprocal(denominator)
            largest = max(largest, y1)
            handle.write("{:06x}\n".format(n << 16 | y1))
    print("model: largest y1 %d over %d denominators" % (largest, LARGEST_DENOMINATOR + 1))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
