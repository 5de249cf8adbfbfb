#!/usr/bin/env python3
"""Bit-exact model of the transform engine (u_tf).

A region is a list of 64 complex words, each a pair (re, im) of 16-bit two's
complement integers.  forward() and inverse() work in place on a copy and
return the new region, pass by pass exactly as the butterflies compute it.
"""

import math
import sys

WORDS = 64
PASSES = 7
RADIX2_PASSES = 6

# Butterfly modes
DIF = 0
DIT = 1
FSPLIT = 2
ISPLIT = 3


def bitrev6(value):
    result = 0
    for bit in range(6):
        if value >> bit & 1:
            result |= 1 << (5 - bit)
    return result


def saturate16(value):
    return max(-32768, min(32767, value))


def round_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


# TWIDDLE TABLE
def twiddle(index):
    """W_128^index as (wr, wi) with W = wr - j*wi, 17-bit signed, 1.0 = 32768."""
    angle = 2.0 * math.pi * index / 128.0
    wr = int(math.floor(32768.0 * math.cos(angle) + 0.5))
    wi = int(math.floor(32768.0 * math.sin(angle) + 0.5))
    return wr, wi


TWIDDLES = [twiddle(index) for index in range(64)]


# BUTTERFLY
def butterfly(mode, a, b, index, scale):
    """One butterfly: two input words, twiddle index into W_128, scale bit.

    Returns the two output words.  Forward modes multiply by W, inverse
    modes by conj(W).
    """
    ar, ai = a
    br, bi = b

    # pre-add
    if mode == DIF:
        ur, ui = ar + br, ai + bi
        vr, vi = ar - br, ai - bi
    elif mode == DIT:
        ur, ui = ar, ai
        vr, vi = br, bi
    elif mode == FSPLIT:
        ur, ui = ar + br, ai - bi
        vr, vi = ai + bi, br - ar
    else:
        ur, ui = ar + br, ai - bi
        vr, vi = -(ai + bi), ar - br

    # multiply
    wr, wi = TWIDDLES[index]
    if mode in (DIT, ISPLIT):
        wi = -wi
    pr = vr * wr + vi * wi
    pi = vi * wr - vr * wi

    # post-add
    ur <<= 15
    ui <<= 15
    if mode == DIF:
        out0 = (ur, ui)
        out1 = (pr, pi)
    elif mode == DIT:
        out0 = (ur + pr, ui + pi)
        out1 = (ur - pr, ui - pi)
    else:
        out0 = (ur + pr, ui + pi)
        out1 = (ur - pr, pi - ui)

    shift = 15 + scale
    if mode in (FSPLIT, ISPLIT):
        shift += 1
    return (tuple(saturate16(round_shift(v, shift)) for v in out0),
            tuple(saturate16(round_shift(v, shift)) for v in out1))


# PASS LISTS
def radix2_pairs(stage, inverse):
    """Butterflies of one radix-2 pass as (word0, word1, twiddle index)."""
    if inverse:
        span = 1 << stage
    else:
        span = 32 >> stage
    pairs = []
    for base in range(0, WORDS, 2 * span):
        for offset in range(span):
            index = offset * (64 // span)
            pairs.append((base + offset, base + offset + span, index))
    return pairs


def split_pairs():
    """Butterflies of the split pass as (word0, word1, bin k), bins 0..32."""
    return [(bitrev6(k), bitrev6((64 - k) % 64), k) for k in range(33)]


# PASSES
def radix2_pass(words, stage, inverse, scale, zero_low=False):
    mode = DIT if inverse else DIF
    result = list(words)
    for word0, word1, index in radix2_pairs(stage, inverse):
        a = (0, 0) if zero_low and word0 < 32 else words[word0]
        b = (0, 0) if zero_low and word1 < 32 else words[word1]
        result[word0], result[word1] = butterfly(mode, a, b, index, scale)
    return result


def split_pass(words, inverse, scale):
    result = list(words)
    for word0, word1, k in split_pairs():
        if k == 0:
            if inverse:
                a = (words[0][0], 0)
                b = (words[0][1], 0)
                out0, _ = butterfly(ISPLIT, a, b, 0, scale)
                result[0] = out0
            else:
                out0, out1 = butterfly(FSPLIT, words[0], words[0], 0, scale)
                result[0] = (out0[0], out1[0])
        elif k == 32:
            mode = ISPLIT if inverse else FSPLIT
            out0, _ = butterfly(mode, words[word0], words[word0], k, scale)
            result[word0] = out0
        else:
            mode = ISPLIT if inverse else FSPLIT
            out0, out1 = butterfly(mode, words[word0], words[word1], k, scale)
            result[word0], result[word1] = out0, out1
    return result


# TRANSFORMS
def check_region(words):
    if len(words) != WORDS:
        raise ValueError("a region holds 64 words")
    for re, im in words:
        if not (-32768 <= re <= 32767 and -32768 <= im <= 32767):
            raise ValueError("word out of 16-bit range")


def forward(words, scale_mask, zero_low=False):
    """Forward 128-point real transform on a packed region.

    Input: word n = x[2n] + j x[2n+1], natural order.  Output: bin k (1..63)
    at word bitrev6(k), word 0 = (bin 0, bin 64).  Bit i of scale_mask
    halves pass i in execution order (bits 0..5 radix-2, bit 6 split).
    zero_low reads words 0..31 as zero in the first pass (T5).
    """
    check_region(words)
    words = list(words)
    for stage in range(RADIX2_PASSES):
        words = radix2_pass(words, stage, False, scale_mask >> stage & 1,
                            zero_low and stage == 0)
    return split_pass(words, False, scale_mask >> 6 & 1)


def inverse(words, scale_mask):
    """Inverse transform: layout of forward() in, packed time samples out.

    Bit 0 of scale_mask halves the split pass, bits 1..6 the radix-2 passes.
    With no pass halved the result is 64 times the normalised inverse DFT.
    """
    check_region(words)
    words = split_pass(list(words), True, scale_mask & 1)
    for stage in range(RADIX2_PASSES):
        words = radix2_pass(words, stage, True, scale_mask >> (stage + 1) & 1)
    return words


def forward_pass(words, pass_index, scale, zero_low=False):
    """Pass pass_index (0..6) of the forward transform alone."""
    if pass_index < RADIX2_PASSES:
        return radix2_pass(words, pass_index, False, scale, zero_low)
    return split_pass(words, False, scale)


def inverse_pass(words, pass_index, scale):
    """Pass pass_index (0..6) of the inverse transform alone, split first."""
    if pass_index == 0:
        return split_pass(words, True, scale)
    return radix2_pass(words, pass_index - 1, True, scale)


# PACKING
def pack(samples):
    """128 real samples to 64 words."""
    return [(samples[2 * n], samples[2 * n + 1]) for n in range(WORDS)]


def unpack(words):
    samples = []
    for re, im in words:
        samples += [re, im]
    return samples


def to_bins(words):
    """Region after forward() to the list of bins 0..64 as complex numbers."""
    bins = [complex(words[0][0], 0)]
    for k in range(1, 64):
        re, im = words[bitrev6(k)]
        bins.append(complex(re, im))
    bins.append(complex(words[0][1], 0))
    return bins


def from_bins(bins):
    words = [(0, 0)] * WORDS
    words[0] = (int(bins[0].real), int(bins[64].real))
    for k in range(1, 64):
        words[bitrev6(k)] = (int(bins[k].real), int(bins[k].imag))
    return words


def to_hex(word):
    re, im = word
    return "%08x" % (((re & 0xffff) << 16) | (im & 0xffff))


def from_hex(text):
    value = int(text, 16)
    re = value >> 16 & 0xffff
    im = value & 0xffff
    return (re - 65536 if re & 0x8000 else re, im - 65536 if im & 0x8000 else im)


# SELF-TEST
def self_test(trials=200):
    import numpy as np

    rng = np.random.default_rng(1)
    failures = 0
    worst_forward = 0.0
    worst_inverse = 0.0
    for trial in range(trials):
        amplitude = int(rng.choice([200, 4000, 16000]))
        samples = [int(v) for v in rng.integers(-amplitude, amplitude + 1, 128)]
        if trial % 5 == 0:
            tone = rng.integers(0, 64)
            samples = [int(round(amplitude * math.cos(2 * math.pi * tone * n / 128)))
                       for n in range(128)]
            samples = [max(-32768, min(32767, v)) for v in samples]

        # forward: every pass halved gives the DFT over 128
        bins = to_bins(forward(pack(samples), 0x7f))
        reference = np.fft.rfft(np.array(samples, dtype=float)) / 128.0
        error = max(abs(bins[k] - reference[k]) for k in range(65))
        worst_forward = max(worst_forward, error)
        if error > 4.0:
            failures += 1
            print("forward trial %d: error %.2f LSB" % (trial, error))

        # inverse: every pass halved gives x over 2
        spectrum = np.fft.rfft(np.array(samples, dtype=float)) / 64.0
        spectrum = np.clip(np.round(spectrum.real), -32768, 32767) + \
            1j * np.clip(np.round(spectrum.imag), -32768, 32767)
        spectrum[0] = spectrum[0].real
        spectrum[64] = spectrum[64].real
        words = from_bins(list(spectrum))
        result = unpack(inverse(words, 0x7f))
        expected = np.fft.irfft(spectrum, 128) * 0.5
        error = max(abs(result[n] - expected[n]) for n in range(128))
        worst_inverse = max(worst_inverse, error)
        if error > 4.0:
            failures += 1
            print("inverse trial %d: error %.2f LSB" % (trial, error))

    # round trip, forward without halving
    samples = [int(v) for v in rng.integers(-100, 101, 128)]
    back = unpack(inverse(forward(pack(samples), 0x00), 0x7f))
    error = max(abs(back[n] - samples[n] / 2.0) for n in range(128))
    if error > 4.0:
        failures += 1
        print("round trip: error %.2f LSB" % error)

    # saturation at full scale with no halving
    words = forward(pack([32767] * 128), 0x00)
    if words[0] != (32767, 0):
        failures += 1
        print("saturation: word 0 is %r" % (words[0],))

    # T5 form equals a forward transform of the zeroed region
    words = pack([int(v) for v in rng.integers(-30000, 30001, 128)])
    zeroed = [(0, 0)] * 32 + words[32:]
    if forward(words, 0x55, zero_low=True) != forward(zeroed, 0x55):
        failures += 1
        print("zero_low differs from a zeroed region")

    print("forward worst error %.3f LSB, inverse worst error %.3f LSB"
          % (worst_forward, worst_inverse))
    print("%d passed, %d failed" % (2 * trials + 3 - failures, failures))
    return failures


def print_twiddles():
    """Case items of the twiddle table in rtl/ec_tf_twiddle.sv."""
    for index, (wr, wi) in enumerate(TWIDDLES):
        print("      6'd%d: twiddle = {%s17'sd%d, 17'sd%d};" % (index, "-" if wr < 0 else "", abs(wr), wi))


def main(argv):
    if len(argv) > 1 and argv[1] == "--twiddles":
        print_twiddles()
        return 0
    if len(argv) > 1 and argv[1] == "--bad":
        # spoil the twiddle table to show that the self-test can fail
        TWIDDLES[5] = (TWIDDLES[5][0], -TWIDDLES[5][1])
    return 1 if self_test() else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
