#!/usr/bin/env python3
"""Bit-exact model of the bin processor (u_bin) arithmetic.

Complex values are (re, im) integer pairs. Word 0 of every spectrum holds two
real bins, DC in re and Nyquist in im, and is processed as two real bins.
"""

import sys

# FORMATS
COEF_BITS = 24
COEF_FRACTION = 20          # W = H * 2^20
REPLICA_SHIFT = 16
POWER_SHIFT = 8
POWER_SMOOTHING = 3
T4_INPUT_SHIFT = 8          # T4 input is W / 2^8
CORRECTION_SHIFT = 6        # W' = W - R * 2^6
RECIPROCAL_INDEX_BITS = 6
GRADIENT_PRE_SHIFT = 8
GRADIENT_SHIFT = 16         # final shift is GRADIENT_SHIFT - n

STEP_RESET = 0x4000
LEAK_RESET = 0x0000
DELTA_RESET = 0x0010


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


# RECIPROCAL
RECIPROCAL_TABLE = [(2 * (1 << 23) // (128 + 2 * i + 1) + 1) // 2
                    for i in range(1 << RECIPROCAL_INDEX_BITS)]


def reciprocal(denominator):
    """1 / denominator as (y1, n) with 1 / denominator ~= y1 * 2^(n - 32).

    denominator is the 17-bit sum S + DELTA; 0 is taken as 1.
    """
    if denominator == 0:
        denominator = 1
    assert 0 < denominator < 1 << 17
    n = 17 - denominator.bit_length()
    mantissa = denominator << n
    y0 = RECIPROCAL_TABLE[mantissa >> 10 & 63]
    product = mantissa * y0
    correction = ((1 << 33) - product) >> 16
    y1 = min((y0 * correction + (1 << 15)) >> 16, 65535)
    return y1, n


# BIN POWER
def power_sample(re, im):
    return min((re * re + im * im) >> POWER_SHIFT, 65535)


def smooth_power(previous, sample, first):
    if first:
        return sample
    return previous + ((sample - previous + (1 << (POWER_SMOOTHING - 1))) >> POWER_SMOOTHING)


# GRADIENT FACTOR
def step_factor(step, denominator):
    """Per-bin factor f = STEP * y1 / 2^16 and the exponent n."""
    y1, n = reciprocal(denominator)
    return (step * y1 + (1 << 15)) >> 16, n


def scaled_error(error, factor):
    return round_shift(error * factor, GRADIENT_PRE_SHIFT)


def gradient_value(product, n):
    return saturate(round_shift(product, GRADIENT_SHIFT - n), COEF_BITS)


# COMPLEX BIN
def replica(coefficients, spectra):
    """sum_p W_p X_p for a complex bin, rounded and saturated to 16 bits."""
    total_re = sum(w[0] * x[0] - w[1] * x[1] for w, x in zip(coefficients, spectra))
    total_im = sum(w[0] * x[1] + w[1] * x[0] for w, x in zip(coefficients, spectra))
    return (saturate(round_shift(total_re, REPLICA_SHIFT), 16),
            saturate(round_shift(total_im, REPLICA_SHIFT), 16))


def constrain(coefficient, correction):
    return tuple(saturate(w - (r << CORRECTION_SHIFT), COEF_BITS)
                 for w, r in zip(coefficient, correction))


def leak(coefficient, leak_factor):
    return tuple(w - ((w * leak_factor + (1 << 23)) >> 24) for w in coefficient)


def complex_gradient(error, spectrum, factor, n):
    """G = E conj(X) f 2^(n - 24), in coefficient units."""
    a_re = scaled_error(error[0], factor)
    a_im = scaled_error(error[1], factor)
    g_re = a_re * spectrum[0] + a_im * spectrum[1]
    g_im = a_im * spectrum[0] - a_re * spectrum[1]
    return gradient_value(g_re, n), gradient_value(g_im, n)


def add_gradient(coefficient, gradient):
    return tuple(saturate(w + g, COEF_BITS) for w, g in zip(coefficient, gradient))


def to_constraint_word(coefficient):
    return tuple(saturate(round_shift(w, T4_INPUT_SHIFT), 16) for w in coefficient)


# ONE BIN OF THE BIN PASS
def bin_pass(word, new_spectrum, old_spectra, error, coefficients, correction, powers,
             config, flags):
    """One word k of the bin pass of block b.

    new_spectrum     X(b)[k]
    old_spectra[p]   X(b-1-p)[k] for p = 0..P-1 (gradient of block b-1)
    error            E(b-1)[k]
    coefficients[p]  W_p[k] as read from u_coef
    correction       R[k] from region G, applied to partition flags["constrained"]
    powers           (S(k),) or, for word 0, (S_dc, S_nyquist)
    config           dict with step, leak, delta
    flags            dict: constrain (bool), constrained (partition c(b-1)),
                     update (bool), clear (bool), first_power (bool),
                     target (partition c(b)), spectra (X(b-p) for p = 0..P-1)

    Returns (Y[k], new coefficients, T4 input word, new powers).
    """
    partitions = len(coefficients)
    current = flags["spectra"]

    if flags["clear"]:
        coefficients = [(0, 0)] * partitions

    # constraint of partition c(b-1)
    constrained = list(coefficients)
    if flags["constrain"] and not flags["clear"]:
        index = flags["constrained"]
        constrained[index] = constrain(coefficients[index], correction)

    # replica
    if word == 0:
        dc = replica([(w[0], 0) for w in constrained], [(x[0], 0) for x in current])
        nyquist = replica([(w[1], 0) for w in constrained], [(x[1], 0) for x in current])
        y = (dc[0], nyquist[0])
    else:
        y = replica(constrained, current)

    # gradient and leakage
    updated = list(constrained)
    if flags["update"] and not flags["clear"]:
        if word == 0:
            factor_dc, n_dc = step_factor(config["step"], powers[0] + config["delta"])
            factor_nyq, n_nyq = step_factor(config["step"], powers[1] + config["delta"])
            a_dc = scaled_error(error[0], factor_dc)
            a_nyq = scaled_error(error[1], factor_nyq)
            for p in range(partitions):
                gradient = (gradient_value(a_dc * old_spectra[p][0], n_dc),
                            gradient_value(a_nyq * old_spectra[p][1], n_nyq))
                updated[p] = add_gradient(leak(constrained[p], config["leak"]), gradient)
        else:
            factor, n = step_factor(config["step"], powers[0] + config["delta"])
            for p in range(partitions):
                gradient = complex_gradient(error, old_spectra[p], factor, n)
                updated[p] = add_gradient(leak(constrained[p], config["leak"]), gradient)

    # bin power from X(b)
    first = flags["first_power"] or flags["clear"]
    if word == 0:
        new_powers = (smooth_power(powers[0], power_sample(new_spectrum[0], 0), first),
                      smooth_power(powers[1], power_sample(new_spectrum[1], 0), first))
    else:
        new_powers = (smooth_power(powers[0], power_sample(*new_spectrum), first),)

    return y, updated, to_constraint_word(updated[flags["target"]]), new_powers


# SELF-TEST
def self_test():
    failures = 0
    worst = 0.0
    for denominator in range(1, 1 << 17):
        y1, n = reciprocal(denominator)
        value = y1 * 2.0 ** (n - 32)
        error = abs(value * denominator - 1.0)
        worst = max(worst, error)
    if worst > 2.0 ** -13:
        failures += 1
    if reciprocal(0) != reciprocal(1):
        failures += 1
    print("reciprocal worst relative error %.2e (2^%.1f)" % (worst, __import__("math").log2(worst)))

    # a bad table must be seen
    saved = RECIPROCAL_TABLE[17]
    RECIPROCAL_TABLE[17] = saved + 900
    bad = max(abs(reciprocal(d)[0] * 2.0 ** (reciprocal(d)[1] - 32) * d - 1.0)
              for d in range(65536, 1 << 17, 7))
    RECIPROCAL_TABLE[17] = saved
    if bad <= 2.0 ** -13:
        failures += 1
    print("%d failed" % failures)
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_test() else 0)
