#!/usr/bin/env python3
"""Check that the coefficient constraint keeps every partition at 64 taps.

Runs the model at two partitions until it has converged, then measures the
energy of each partition's taps 64 to 127 against taps 0 to 63 in the block
after its constraint turn, and the error power over a window with FREEZE set.
With --no-constraint the constraint is switched off in the model, which this
check must report as a failure.
"""

import argparse
import sys

import numpy

import ec_bin
import ec_model

PARTITIONS = 2
CONVERGE_BLOCKS = 96
FREEZE_BLOCKS = 32
WRAP_LIMIT_DB = -30.0
FREEZE_LIMIT_DB = 1.0


def taps_of(coefficients):
    """128 real taps of one partition from its 64 coefficient words."""
    bins = numpy.zeros(65, dtype=complex)
    bins[0] = coefficients[0][0]
    bins[64] = coefficients[0][1]
    for k in range(1, 64):
        bins[k] = complex(coefficients[k][0], coefficients[k][1])
    return numpy.fft.irfft(bins, 128)


def wrap_db(coefficients):
    taps = taps_of(coefficients)
    inside = float(numpy.sum(taps[:64] ** 2))
    outside = float(numpy.sum(taps[64:] ** 2))
    return 10.0 * numpy.log10(max(outside, 1e-30) / max(inside, 1e-30))


def main(argv):
    parser = argparse.ArgumentParser(description="check the coefficient constraint in the model")
    parser.add_argument("--no-constraint", action="store_true",
                        help="switch the constraint off, which must fail")
    args = parser.parse_args(argv[1:])

    if args.no_constraint:
        original = ec_bin.bin_pass

        def unconstrained(*arguments):
            arguments[-1]["constrain"] = False
            return original(*arguments)

        ec_model.ec_bin.bin_pass = unconstrained

    blocks = CONVERGE_BLOCKS + FREEZE_BLOCKS
    scenario = ec_model.Scenario(blocks)
    datapath = ec_model.Datapath(PARTITIONS)
    errors = []
    worst_wrap = -1e9
    for number in range(blocks):
        freeze = number >= CONVERGE_BLOCKS
        end = ec_model.BLOCK * (number + 1) + scenario.offset
        transmit = scenario.decimated[end - ec_model.BLOCK:end]
        adc = scenario.adc[ec_model.BLOCK * number:ec_model.BLOCK * (number + 1)]
        errors += datapath.block(number, transmit, adc, ec_model.Config(freeze=freeze))[1]
        if CONVERGE_BLOCKS - 8 <= number < CONVERGE_BLOCKS:
            constrained = (number - 1) % PARTITIONS
            worst_wrap = max(worst_wrap, wrap_db(datapath.coef[constrained]))

    converged = ec_model.power_db(errors[ec_model.BLOCK * (CONVERGE_BLOCKS - 16):
                                         ec_model.BLOCK * CONVERGE_BLOCKS])
    frozen = ec_model.power_db(errors[ec_model.BLOCK * CONVERGE_BLOCKS:])
    print("taps 64 to 127 after the constraint turn: %.1f dB (limit %.1f dB)" % (worst_wrap, WRAP_LIMIT_DB))
    print("error power converged %.2f dB, frozen %.2f dB (limit +%.1f dB)" %
          (converged, frozen, FREEZE_LIMIT_DB))
    failed = worst_wrap > WRAP_LIMIT_DB or frozen > converged + FREEZE_LIMIT_DB
    print("constraint check: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
