#!/usr/bin/env python3
"""Bit-exact model of the dragonera_ec datapath, one block at a time.

The model keeps the contents of every memory that carries state from one
block to the next and runs each block's passes in the order of the block
schedule. Block b uses ADC samples 64 b .. 64 b + 63 and the 64 decimated
transmit samples that end at the u_txh write pointer captured at its start.
"""

import argparse
import math
import sys

import ec_bin
import ec_dec
import ec_transform as tf

BLOCK = 64
WORDS = 64

# Scale masks, bit i halves the i-th pass in execution order
MASK_T1 = 0x3e
MASK_T2 = 0x55
MASK_T3 = 0x15
MASK_T4 = 0x70
MASK_T5 = 0x40
ERROR_SHIFT = 2
REPLICA_FRACTION = 1


def transform(kind, words):
    if kind == "T1":
        return tf.forward(words, MASK_T1)
    if kind == "T2":
        return tf.inverse(words, MASK_T2)
    if kind == "T3":
        return tf.forward(words, MASK_T3)
    if kind == "T4":
        return tf.inverse(words, MASK_T4)
    return tf.forward(words, MASK_T5, zero_low=True)


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


class Config:
    def __init__(self, enable=True, freeze=False, clear=False, step=ec_bin.STEP_RESET,
                 leak=ec_bin.LEAK_RESET, delta=ec_bin.DELTA_RESET):
        self.enable = enable
        self.freeze = freeze
        self.clear = clear
        self.step = step
        self.leak = leak
        self.delta = delta


class Datapath:
    def __init__(self, partitions):
        if partitions not in (1, 2, 3):
            raise ValueError("NUM_PARTITIONS is 1 to 3")
        self.partitions = partitions
        self.initialise()

    # INITIALISATION
    def initialise(self):
        """Memory contents after the initialisation that follows sym_rst_n."""
        zero = [(0, 0)] * WORDS
        self.coef = [[(0, 0)] * WORDS for _ in range(4)]       # by bin, word 0 = (DC, Nyquist)
        self.power = [0] * WORDS
        self.power_nyquist = 0
        self.xdl = [[(0, 0)] * WORDS for _ in range(4)]        # by bin
        self.region = {"XA": list(zero), "XB": list(zero), "Y": list(zero),
                       "E": list(zero), "G": list(zero)}
        self.since_start = 0
        self.first_power = True

    def restart(self):
        """A restart (rx side reset or pointer jump) before the next block."""
        self.since_start = 0

    # ONE BLOCK
    def block(self, number, transmit, adc, config):
        """Run block number with its 64 new transmit samples and 64 ADC samples.

        Returns (u_usq values, errors e, replica y) for the 64 samples.
        """
        partitions = self.partitions
        since = self.since_start
        region = self.region

        # load
        mine = "XA" if number % 2 == 0 else "XB"
        other = "XB" if number % 2 == 0 else "XA"
        words = tf.pack(list(transmit) + [0] * BLOCK)[:32]
        region[mine][32:64] = words
        region[other][0:32] = words

        # T1
        region[mine] = transform("T1", region[mine])
        spectrum = [region[mine][tf.bitrev6(k)] for k in range(WORDS)]

        # bin pass
        constrain = not config.freeze and since >= 2
        update = not config.freeze and since >= partitions
        flags = {
            "constrain": constrain,
            "constrained": (number - 1) % partitions,
            "update": update,
            "clear": config.clear,
            "first_power": self.first_power,
            "target": number % partitions,
        }
        settings = {"step": config.step, "leak": config.leak, "delta": config.delta}
        for k in range(WORDS):
            word = tf.bitrev6(k)
            current = [spectrum[k]] + [self.xdl[(number - p) % 4][k] for p in range(1, partitions)]
            old = [self.xdl[(number - 1 - p) % 4][k] for p in range(partitions)]
            coefficients = [self.coef[p][k] for p in range(partitions)]
            powers = (self.power[k], self.power_nyquist) if k == 0 else (self.power[k],)
            flags["spectra"] = current
            y, updated, g_word, new_powers = ec_bin.bin_pass(
                k, spectrum[k], old, region["E"][word], coefficients, region["G"][word],
                powers, settings, flags)
            region["Y"][word] = y
            region["G"][word] = g_word
            for p in range(partitions):
                self.coef[p][k] = updated[p]
            self.power[k] = new_powers[0]
            if k == 0:
                self.power_nyquist = new_powers[1]
            self.xdl[number % 4][k] = spectrum[k]
        self.first_power = False

        # T2
        replica = tf.unpack(transform("T2", region["Y"])[32:64])

        # subtract
        replica = [(y + (1 << REPLICA_FRACTION >> 1)) >> REPLICA_FRACTION for y in replica]
        errors = [saturate(d - y, 14) for d, y in zip(adc, replica)]
        if since < partitions:
            queue = [0] * BLOCK
        elif config.enable:
            queue = list(errors)
        else:
            queue = [saturate(d, 14) for d in adc]
        shifted = [e << ERROR_SHIFT for e in errors]
        region["E"] = [(0, 0)] * 32 + tf.pack(shifted + [0] * BLOCK)[:32]

        # T3, T4, T5
        region["E"] = transform("T3", region["E"])
        region["G"] = transform("T4", region["G"])
        region["G"] = transform("T5", region["G"])

        self.since_start = since + 1
        return queue, errors, replica


# STIMULUS
class Lcg:
    """Small generator, so that the vectors do not depend on a library version."""

    def __init__(self, seed):
        self.state = seed & 0xffffffff

    def next(self):
        self.state = (self.state * 1664525 + 1013904223) & 0xffffffff
        return self.state

    def bits(self, count):
        return self.next() >> (32 - count)

    def uniform(self):
        return self.next() / 2.0 ** 32

    def gauss(self):
        return sum(self.uniform() for _ in range(12)) - 6.0


LOW_PASS_HOLD = 40


def symbols(count, seed, low_pass=False, lead=0):
    """lead silent cycles, then count cycles of PAM16 symbols, as (tx_sym, tx_valid).

    Each symbol takes the top four bits c of the next generator state, earliest
    symbol first. With low_pass every symbol sends a held code instead, which
    becomes 6 + (c >> 2) at the first symbol of every 40th cycle. The levels -3
    to 3, held for 160 symbols, put the first null of the transmit spectrum at
    Nyquist while DC stays strong.
    """
    generator = Lcg(seed)
    cycles = [(0, 0)] * lead
    held = 8
    for cycle in range(count):
        word = 0
        for i in range(4):
            code = generator.bits(4)
            if low_pass:
                if cycle % LOW_PASS_HOLD == 0 and i == 0:
                    held = 6 + (code >> 2)
                code = held
            word |= code << (4 * i)
        cycles.append((word, 1))
    return cycles


def echo_path(taps, seed, gain):
    """A decaying, ringing echo path with a small reflection near tap 70."""
    generator = Lcg(seed)
    path = []
    for t in range(taps):
        envelope = math.exp(-t / 18.0) + 0.05 * math.exp(-abs(t - 70) / 6.0)
        path.append(envelope * (math.cos(0.9 * t) + 0.3 * generator.gauss()))
    scale = gain / math.sqrt(sum(v * v for v in path))
    return [v * scale for v in path]


def adc_samples(decimated, path, first, count, noise, seed):
    """ADC sample n is the echo of decimated samples up to n + first, plus noise."""
    generator = Lcg(seed)
    samples = []
    for n in range(count):
        total = 0.0
        for t, tap in enumerate(path):
            index = n + first - t
            if 0 <= index < len(decimated):
                total += tap * decimated[index]
        total += noise * generator.gauss()
        samples.append(saturate(int(math.floor(total + 0.5)), 12))
    return samples


class Scenario:
    """Stimulus of one run: symbols, decimated samples and ADC samples."""

    def __init__(self, blocks, offset=0, seed=1, low_pass=False, lead=0, noise=0.5,
                 gain=0.2, path_taps=120, bulk=2):
        self.blocks = blocks
        self.offset = offset
        samples = blocks * BLOCK + max(0, offset) + 32
        self.cycles = symbols(samples * ec_dec.CYCLES_PER_SAMPLE, seed, low_pass, lead)
        self.decimated = ec_dec.decimate(self.cycles)
        self.path = echo_path(path_taps, seed + 7, gain)
        self.adc = adc_samples(self.decimated, self.path, offset - bulk, blocks * BLOCK,
                               noise, seed + 11)


# RUN
def run(partitions, scenario, configs=None, pointers=None, restarts=()):
    """Run every block of a scenario.

    configs(b) gives the snapshot of block b (default: reset values with
    ENABLE set), pointers[b] overrides the captured pointer p(b), and restarts
    lists the blocks that are the first after a restart.
    """
    datapath = Datapath(partitions)
    queue, errors, replica = [], [], []
    for number in range(scenario.blocks):
        if number in restarts:
            datapath.restart()
        config = configs(number) if configs else Config()
        end = pointers[number] if pointers else BLOCK * (number + 1) + scenario.offset
        transmit = [scenario.decimated[i] if 0 <= i < len(scenario.decimated) else 0
                    for i in range(end - BLOCK, end)]
        adc = scenario.adc[BLOCK * number:BLOCK * (number + 1)]
        result = datapath.block(number, transmit, adc, config)
        queue += result[0]
        errors += result[1]
        replica += result[2]
    return {"queue": queue, "errors": errors, "replica": replica, "datapath": datapath}


# TIME-DOMAIN REFERENCE
def nlms(decimated, adc, offset, taps, step):
    """Sample-by-sample NLMS in floating point, tap 0 on decimated sample n + offset."""
    weights = [0.0] * taps
    history = [0.0] * taps
    energy = 0.0
    errors = []
    for n in range(len(adc)):
        index = n + offset
        new = float(decimated[index]) if 0 <= index < len(decimated) else 0.0
        energy += new * new - history[-1] * history[-1]
        history = [new] + history[:-1]
        estimate = sum(w * x for w, x in zip(weights, history))
        error = adc[n] - estimate
        errors.append(error)
        scale = step * error / (energy + 1e3)
        weights = [w + scale * x for w, x in zip(weights, history)]
    return errors


def power_db(values):
    mean = sum(v * v for v in values) / max(1, len(values))
    return 10.0 * math.log10(max(mean, 1e-12))


def erle_db(adc, errors, first_block, last_block):
    span = slice(BLOCK * first_block, BLOCK * last_block)
    return power_db(adc[span]) - power_db(errors[span])


def main(argv):
    parser = argparse.ArgumentParser(description="run the datapath model and report ERLE")
    parser.add_argument("--partitions", type=int, default=2)
    parser.add_argument("--blocks", type=int, default=160)
    parser.add_argument("--step", type=lambda text: int(text, 0), default=ec_bin.STEP_RESET)
    parser.add_argument("--offset", type=int, default=0)
    parser.add_argument("--noise", type=float, default=0.5)
    parser.add_argument("--taps", type=int, default=120, help="echo path length")
    parser.add_argument("--gain", type=float, default=0.2, help="echo path norm")
    parser.add_argument("--low-pass", action="store_true", help="transmit spectrum falling to Nyquist")
    parser.add_argument("--window", type=int, default=16, help="blocks per line")
    parser.add_argument("--reference", type=float, default=0.5, metavar="MU",
                        help="step of the time-domain NLMS reference, 0 to skip it")
    args = parser.parse_args(argv[1:])

    scenario = Scenario(args.blocks, args.offset, low_pass=args.low_pass, noise=args.noise,
                        gain=args.gain, path_taps=args.taps)
    result = run(args.partitions, scenario, lambda b: Config(step=args.step))
    adc = scenario.adc
    reference = None
    if args.reference > 0:
        reference = nlms(scenario.decimated, adc, args.offset, BLOCK * args.partitions,
                         args.reference)

    print("blocks     d dB   e dB  ERLE dB  NLMS ERLE dB")
    for first in range(0, args.blocks, args.window):
        last = min(args.blocks, first + args.window)
        line = "%3d-%-3d %7.1f %6.1f %8.1f" % (first, last - 1, power_db(adc[BLOCK * first:BLOCK * last]),
                                              power_db(result["errors"][BLOCK * first:BLOCK * last]),
                                              erle_db(adc, result["errors"], first, last))
        if reference:
            line += " %13.1f" % erle_db(adc, reference, first, last)
        print(line)
    noise_floor = power_db(adc) - 10.0 * math.log10(args.noise ** 2 + 1.0 / 12.0)
    print("echo over noise and ADC rounding %.1f dB" % noise_floor)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
