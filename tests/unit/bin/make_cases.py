#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import ec_bin  # noqa: E402

REGIONS = 5         # XA, XB, Y, E, G
REGION_Y = 2
REGION_E = 3
REGION_G = 4
NYQUIST_ADDRESS = 192

# Cycles from the start command to the done pulse are PASS_CYCLES_PER_PART * P + PASS_CYCLES_FIXED
PASS_CYCLES_PER_PART = 128
PASS_CYCLES_FIXED = 24


def bitrev6(value):
    return int("{:06b}".format(value)[::-1], 2)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def split_word(word):
    return signed(word >> 16, 16), signed(word, 16)


def join_word(pair):
    return (pair[0] & 0xffff) << 16 | (pair[1] & 0xffff)


def random_value(rng, bits, magnitude_bits):
    magnitude_bits = min(bits, magnitude_bits)
    return rng.randrange(-(1 << (magnitude_bits - 1)), 1 << (magnitude_bits - 1))


def random_word(rng, magnitude_bits):
    return join_word((random_value(rng, 16, magnitude_bits), random_value(rng, 16, magnitude_bits)))


def random_setting(rng):
    choice = rng.random()
    if choice < 0.15:
        return 0
    if choice < 0.25:
        return 0xffff
    return rng.randrange(0, 1 << rng.randint(1, 16))


def run_pass(coef, xdl, bank, settings, partitions):
    """One bin pass on the model. Returns the new coef, xdl and bank contents."""
    coef = list(coef)
    xdl = list(xdl)
    bank = list(bank)
    slot = settings["slot"]
    config = {"step": settings["step"], "leak": settings["leak"], "delta": settings["delta"]}
    old_coef = list(coef)
    for k in range(64):
        word = bitrev6(k)
        new_spectrum = split_word(bank[(slot & 1) * 64 + word])
        old_spectra = [split_word(xdl[((slot - 1 - p) % 4) * 64 + k]) for p in range(partitions)]
        error = split_word(bank[REGION_E * 64 + word])
        correction = split_word(bank[REGION_G * 64 + word])
        coefficients = [(signed(old_coef[p * 64 + k] >> 24, 24), signed(old_coef[p * 64 + k], 24))
                        for p in range(partitions)]
        if k == 0:
            powers = (old_coef[0] >> 48, old_coef[NYQUIST_ADDRESS] >> 48)
        else:
            powers = (old_coef[k] >> 48,)
        flags = {
            "constrain": not settings["skip_constraint"],
            "constrained": settings["part_old"],
            "update": not settings["no_update"],
            "clear": settings["cfg_clear"],
            "first_power": settings["power_first"],
            "target": settings["part_new"],
            "spectra": [new_spectrum] + old_spectra[:partitions - 1],
        }
        y, updated, target_word, new_powers = ec_bin.bin_pass(
            k, new_spectrum, old_spectra, error, coefficients, correction, powers, config, flags)
        bank[REGION_Y * 64 + word] = join_word(y)
        bank[REGION_G * 64 + word] = join_word(target_word)
        for p in range(partitions):
            power = new_powers[0] if p == 0 else 0
            coef[p * 64 + k] = power << 48 | (updated[p][0] & 0xffffff) << 24 | (updated[p][1] & 0xffffff)
        if k == 0:
            coef[NYQUIST_ADDRESS] = new_powers[1] << 48
        xdl[slot * 64 + k] = join_word(new_spectrum)
    return coef, xdl, bank


def flag_word(settings):
    return (settings["memory_clear"] << 59 | settings["cfg_clear"] << 58 | settings["no_update"] << 57
            | settings["skip_constraint"] << 56 | settings["slot"] << 54 | settings["part_old"] << 52
            | settings["part_new"] << 50 | settings["step"] << 32 | settings["leak"] << 16
            | settings["delta"])


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("{:0{}x}\n".format(word, digits))


def main(argv):
    parser = argparse.ArgumentParser(description="Write the vectors of one unit case of the bin processor.")
    parser.add_argument("--partitions", type=int, required=True, choices=(1, 2, 3))
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--passes", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    rng = random.Random(args.seed * 10 + args.partitions)
    partitions = args.partitions

    # Starting contents: any coefficient, power and spectrum
    coef = []
    for address in range(256):
        magnitude = rng.choice((8, 16, 20, 24))
        coef.append(rng.randrange(0, 1 << 16) << 48
                    | (random_value(rng, 24, magnitude) & 0xffffff) << 24
                    | (random_value(rng, 24, magnitude) & 0xffffff))
    xdl = [random_word(rng, rng.choice((6, 12, 16))) for _ in range(256)]
    coef_init = list(coef)
    xdl_init = list(xdl)

    flags = []
    bank_in = []
    coef_out = []
    xdl_out = []
    bank_out = []
    block = rng.randrange(0, 1 << 16)
    clear_pass = rng.randrange(1, args.passes) if args.passes > 1 else 0
    for pass_index in range(args.passes):
        # The testbench clears the memories before pass 0 and loads the starting contents, and clears
        # them again before clear_pass. Both passes restart the bin power.
        if pass_index == clear_pass:
            coef = [0] * 256
            xdl = [0] * 256
        magnitude = rng.choice((4, 10, 14, 16))
        bank = [random_word(rng, magnitude) for _ in range(REGIONS * 64)]
        settings = {
            "slot": block % 4,
            "part_new": block % partitions,
            "part_old": (block - 1) % partitions,
            "skip_constraint": int(rng.random() < 0.25),
            "no_update": int(rng.random() < 0.2),
            "cfg_clear": int(rng.random() < 0.1),
            "memory_clear": int(pass_index == clear_pass),
            "power_first": int(pass_index in (0, clear_pass)),
            "step": random_setting(rng),
            "leak": random_setting(rng),
            "delta": random_setting(rng),
        }
        flags.append(flag_word(settings))
        bank_in.extend(bank)
        coef, xdl, bank = run_pass(coef, xdl, bank, settings, partitions)
        coef_out.extend(coef)
        xdl_out.extend(xdl)
        bank_out.extend(bank[REGION_Y * 64:REGION_Y * 64 + 64] + bank[REGION_G * 64:REGION_G * 64 + 64])
        block += 1

    os.makedirs(args.out, exist_ok=True)
    write_hex(os.path.join(args.out, "coef_init.hex"), coef_init, 16)
    write_hex(os.path.join(args.out, "xdl_init.hex"), xdl_init, 8)
    write_hex(os.path.join(args.out, "flags.hex"), flags, 16)
    write_hex(os.path.join(args.out, "bank_in.hex"), bank_in, 8)
    write_hex(os.path.join(args.out, "coef_out.hex"), coef_out, 16)
    write_hex(os.path.join(args.out, "xdl_out.hex"), xdl_out, 8)
    write_hex(os.path.join(args.out, "bank_out.hex"), bank_out, 8)
    write_hex(os.path.join(args.out, "cycles.hex"),
              [PASS_CYCLES_PER_PART * p + PASS_CYCLES_FIXED for p in range(4)], 8)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
