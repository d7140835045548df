#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# bounds.py : true extremes of every datapath stage
# ------------------------------------------------------------------------------
"""Exit status 1 if a stage's exact range does not fit the width of its RTL
signal, or if the table below no longer matches the declarations in rtl/.

Usage: bounds.py [--width KEY=BITS ...]
"""

import argparse
import itertools
import os
import re
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import front_end  # noqa: E402
import lanes  # noqa: E402

# ------------------------------------------------------------------------------
# RTL widths
# ------------------------------------------------------------------------------

WIDTHS = {
    # key                 file                       signals                                    bits  signed
    "tap_sum":            ("rtl/tdpd_band_filter.v", "mask_tap_sum",                              17, True),
    "tap_difference":     ("rtl/tdpd_band_filter.v", "mask_tap_difference",                       17, True),
    "sample_sum":         ("rtl/tdpd_band_filter.v", "sample_sum",                                17, True),
    "mul_part_low":       ("rtl/tdpd_fe_mul.v",      "part_low part_middle",                      23, True),
    "mul_part_high":      ("rtl/tdpd_fe_mul.v",      "part_high",                                 21, True),
    "mul_product":        ("rtl/tdpd_fe_mul.v",      "product",                                   33, True),
    "order_sum":          ("rtl/tdpd_fe_cmac.v",     "sum_i sum_q older_i older_q base_i base_q", 37, True),
    "order_biased":       ("rtl/tdpd_fe_cmac.v",     "biased_i biased_q",                         37, True),
    "order_scaled":       ("rtl/tdpd_fe_cmac.v",     "scaled_i scaled_q",                         23, True),
    "obs_term":           ("rtl/tdpd_error.v",       "term",                                      34, True),
    "obs_sum":            ("rtl/tdpd_error.v",       "sum older base",                            36, True),
    "obs_biased":         ("rtl/tdpd_error.v",       "biased",                                    36, True),
    "obs_reduced":        ("rtl/tdpd_error.v",       "reduced",                                   22, True),
    "gain_biased":        ("rtl/tdpd_error.v",       "gain_biased",                               36, True),
    "gain_scaled":        ("rtl/tdpd_error.v",       "scaled_i scaled_q",                         20, True),
    "error_difference":   ("rtl/tdpd_error.v",       "difference_i difference_q",                 21, True),
    "order_zero_shift":   ("rtl/tdpd_basis.v",       "shifted",                                   31, True),
    "power_sum":          ("rtl/tdpd_basis.v",       "power_sum",                                 32, False),
    "power_word":         ("rtl/tdpd_basis.v",       "power_current power_next",                  24, False),
    "power_factor":       ("rtl/tdpd_basis.v",       "factor_i factor_q",                         25, True),
    "order_bias":         ("rtl/tdpd_basis.v",       "bias",                                      23, False),
    "wide_part_low":      ("rtl/tdpd_fe_mul_wide.v", "part_0 part_1 part_2",                      23, True),
    "wide_part_high":     ("rtl/tdpd_fe_mul_wide.v", "part_3",                                    23, True),
    "wide_product":       ("rtl/tdpd_fe_mul_wide.v", "product",                                   41, True),
    "lane_part_high":     ("rtl/tdpd_lane_cmul.v",   "ii_high qq_high iq_high qi_high",           22, True),
    "lane_part_low":      ("rtl/tdpd_lane_cmul.v",   "ii_mid qq_mid iq_mid qi_mid ii_low qq_low", 22, True),
    "lane_high_sum":      ("rtl/tdpd_lane_cmul.v",   "high_i high_q",                             33, True),
    "lane_mid_sum":       ("rtl/tdpd_lane_cmul.v",   "mid_i mid_q",                               33, True),
    "lane_exact":         ("rtl/tdpd_lane_cmul.v",   "sum_i sum_q",                               33, True),
    "lane_round":         ("rtl/tdpd_lane_cmul.v",   "shift_i shift_q round_i round_q",           22, True),
    "lane_bank":          ("rtl/tdpd_lane.v",        "sum_i sum_q",                               32, True),
    "from_int_magnitude": ("rtl/tdpd_fp_from_int.v", "s1_mag",                                    32, False),
    "to_fix_magnitude":   ("rtl/tdpd_fp_to_fix.v",   "magnitude",                                 25, False),
}

# ------------------------------------------------------------------------------
# Input ranges
# ------------------------------------------------------------------------------

S16 = (-32768, 32767)
S17 = (-65536, 65535)
S25 = (-(1 << 24), (1 << 24) - 1)
U5 = (0, 31)
U6 = (0, 63)
S5 = (-16, 15)
S6 = (-32, 31)
S7 = (-64, 63)

ORDER_PRODUCTS = front_end.TAPS
OBS_PRODUCTS = front_end.OBS_TAPS
BANK_PRODUCTS = lanes.SAMPLES - lanes.FIRST_SAMPLE


# ------------------------------------------------------------------------------
# Extremes
# ------------------------------------------------------------------------------
# Every function below is multilinear or monotonic in each input, so its
# extremes over a box lie at the corners of the box. A sum over independent
# taps or samples adds the extremes.

def corners(function, *ranges):
    values = [(function(*point), point) for point in itertools.product(*ranges)]
    return min(values), max(values)


def complex_i(a_i, a_q, b_i, b_q):
    return a_i * b_i - a_q * b_q


def complex_q(a_i, a_q, b_i, b_q):
    return a_i * b_q + a_q * b_i


def conjugate_i(x_i, x_q, y_i, y_q):
    return x_i * y_i + x_q * y_q


def conjugate_q(x_i, x_q, y_i, y_q):
    return x_i * y_q - x_q * y_i


stages = []


def stage(key, label, low, high, low_at=None, high_at=None):
    stages.append((key, label, low, high, low_at, high_at))


def product_stage(key, label, function, *ranges):
    (low, low_at), (high, high_at) = corners(function, *ranges)
    stage(key, label, low, high, low_at, high_at)
    return low, high


def complex_corners(function):
    (low, low_at), (high, high_at) = corners(function, S16, S16, S16, S16)
    return low, high, "(%d%+dj)(%d%+dj)" % low_at, "(%d%+dj)(%d%+dj)" % high_at


def both_parts(low_i, high_i, low_q, high_q):
    return min(low_i, low_q), max(high_i, high_q)


def compute():
    # Band filter operands and multiplier
    product_stage("tap_sum", "hI + hQ", lambda a, b: a + b, S16, S16)
    product_stage("tap_difference", "hQ - hI", lambda a, b: b - a, S16, S16)
    product_stage("sample_sum", "xI + xQ", lambda a, b: a + b, S16, S16)
    product_stage("mul_part_low", "a b[5:0], a b[11:6]", lambda a, b: a * b, S16, U6)
    product_stage("mul_part_high", "a b[16:12]", lambda a, b: a * b, S16, S5)
    product_stage("mul_product", "a b, 16 x 17", lambda a, b: a * b, S16, S17)

    # Order accumulator
    low_i, high_i, low_i_at, high_i_at = complex_corners(complex_i)
    low_q, high_q, low_q_at, high_q_at = complex_corners(complex_q)
    stage("order_sum", "A_I, %d products h x" % ORDER_PRODUCTS, ORDER_PRODUCTS * low_i, ORDER_PRODUCTS * high_i,
          low_i_at, high_i_at)
    stage("order_sum", "A_Q, %d products h x" % ORDER_PRODUCTS, ORDER_PRODUCTS * low_q, ORDER_PRODUCTS * high_q,
          low_q_at, high_q_at)
    low, high = both_parts(ORDER_PRODUCTS * low_i, ORDER_PRODUCTS * high_i,
                           ORDER_PRODUCTS * low_q, ORDER_PRODUCTS * high_q)
    stage("order_biased", "A + 2^13", low + (1 << 13), high + (1 << 13))
    stage("order_scaled", "(A + 2^13) >> 14", (low + (1 << 13)) >> 14, (high + (1 << 13)) >> 14)

    # Observation accumulator and gain
    low_i, high_i, low_i_at, high_i_at = complex_corners(complex_i)
    low_q, high_q, low_q_at, high_q_at = complex_corners(complex_q)
    stage("obs_term", "hy y or g v, I", low_i, high_i, low_i_at, high_i_at)
    stage("obs_term", "hy y or g v, Q", low_q, high_q, low_q_at, high_q_at)
    stage("obs_sum", "B_I, %d products hy y" % OBS_PRODUCTS, OBS_PRODUCTS * low_i, OBS_PRODUCTS * high_i,
          low_i_at, high_i_at)
    stage("obs_sum", "B_Q, %d products hy y" % OBS_PRODUCTS, OBS_PRODUCTS * low_q, OBS_PRODUCTS * high_q,
          low_q_at, high_q_at)
    low, high = both_parts(OBS_PRODUCTS * low_i, OBS_PRODUCTS * high_i,
                           OBS_PRODUCTS * low_q, OBS_PRODUCTS * high_q)
    stage("obs_biased", "B + 2^13", low + (1 << 13), high + (1 << 13))
    stage("obs_reduced", "(B + 2^13) >> 14", (low + (1 << 13)) >> 14, (high + (1 << 13)) >> 14)

    low, high = both_parts(low_i, high_i, low_q, high_q)
    stage("gain_biased", "g v + 2^12", low + (1 << 12), high + (1 << 12))
    w_low = (low + (1 << 12)) >> 13
    w_high = (high + (1 << 12)) >> 13
    stage("gain_scaled", "w = (g v + 2^12) >> 13", w_low, w_high)
    stage("error_difference", "w - u_0", w_low - S16[1], w_high - S16[0])

    # Basis generator
    product_stage("order_zero_shift", "x << 15", lambda a: a << 15, S16)

    # A square is not multilinear, so its range is given directly.
    square = (0, S16[0] * S16[0])
    square_low, square_high = product_stage("power_sum", "xI^2 + xQ^2 + 128",
                                            lambda a, b: a + b + 128, square, square)
    power_low = square_low >> 8
    power_high = square_high >> 8
    stage("power_word", "P = power_sum >> 8", power_low, power_high)
    stage("power_factor", "P, or x sign-extended", min(S16[0], power_low), max(S16[1], power_high))
    product_stage("order_bias", "2^(21 - s)", lambda s: 1 << (21 - s), (0, 15))
    product_stage("wide_part_low", "a b[6k+5:6k]", lambda a, b: a * b, S16, U6)
    product_stage("wide_part_high", "a b[24:18]", lambda a, b: a * b, S16, S7)
    product_stage("wide_product", "a b + bias, 16 x 25", lambda a, b, c: a * b + c, S16, S25, (0, (1 << 23) - 1))

    # Lanes
    product_stage("lane_part_high", "x y[15:10]", lambda a, b: a * b, S16, S6)
    product_stage("lane_part_low", "x y[9:5], x y[4:0]", lambda a, b: a * b, S16, U5)
    product_stage("lane_high_sum", "xI yI[15:10] + xQ yQ[15:10]", lambda a, b, c, d: a * b + c * d, S16, S6, S16, S6)
    product_stage("lane_high_sum", "xI yQ[15:10] - xQ yI[15:10]", lambda a, b, c, d: a * b - c * d, S16, S6, S16, S6)
    product_stage("lane_mid_sum", "xI yI[9:5] + xQ yQ[9:5]", lambda a, b, c, d: a * b + c * d, S16, U5, S16, U5)
    product_stage("lane_mid_sum", "xI yQ[9:5] - xQ yI[9:5]", lambda a, b, c, d: a * b - c * d, S16, U5, S16, U5)
    low_i, high_i, low_i_at, high_i_at = complex_corners(conjugate_i)
    low_q, high_q, _, _ = complex_corners(conjugate_q)
    stage("lane_exact", "I + 1024", low_i + 1024, high_i + 1024)
    stage("lane_exact", "Q + 1024, or d + 1023 swapped", low_q + 1023, high_q + 1024)

    # A swapped entry inverts (d + 1023) >> 11 and adds its carry in the bank.
    round_i = ((low_i + 1024) >> 11, (high_i + 1024) >> 11)
    plain_q = ((low_q + 1024) >> 11, (high_q + 1024) >> 11)
    swapped_q = ((low_q + 1023) >> 11, (high_q + 1023) >> 11)
    stage("lane_round", "round_11(I)", round_i[0], round_i[1])
    stage("lane_round", "round_11(Q), or its inverse", min(plain_q[0], -swapped_q[1] - 1),
          max(plain_q[1], -swapped_q[0] - 1))
    added_q = (min(plain_q[0], -swapped_q[1]), max(plain_q[1], -swapped_q[0]))
    stage("lane_bank", "I, %d products" % BANK_PRODUCTS, BANK_PRODUCTS * round_i[0], BANK_PRODUCTS * round_i[1],
          low_i_at, high_i_at)
    stage("lane_bank", "Q, %d products" % BANK_PRODUCTS, BANK_PRODUCTS * added_q[0], BANK_PRODUCTS * added_q[1])

    # Solver conversions
    stage("from_int_magnitude", "|bank word|", 0, 1 << 31, None, "-2^31")
    stage("to_fix_magnitude", "24-bit integer + round", 0, 1 << 24)


# ------------------------------------------------------------------------------
# Widths
# ------------------------------------------------------------------------------

def bits_needed(low, high, signed):
    if not signed:
        return max(1, high.bit_length()) if low >= 0 else None
    bits = 1
    while low < -(1 << (bits - 1)) or high > (1 << (bits - 1)) - 1:
        bits += 1
    return bits


def declared_width(path, signal):
    pattern = re.compile(r"^\s*(?:input|output|wire|reg)\b[^;=]*?\[(\d+):0\]\s*" + re.escape(signal) + r"\b")
    widths = set()
    with open(os.path.join(ROOT, path)) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                widths.add(int(match.group(1)) + 1)
    return widths


def parse_overrides(items):
    overrides = {}
    for item in items:
        key, _, bits = item.partition("=")
        if key not in WIDTHS or not bits.isdigit():
            sys.exit("bounds.py: --width wants KEY=BITS with KEY one of " + ", ".join(WIDTHS))
        overrides[key] = int(bits)
    return overrides


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", action="append", default=[], metavar="KEY=BITS",
                        help="check as if the signals of KEY had BITS bits")
    overrides = parse_overrides(parser.parse_args().width)

    failures = []

    # Table against the RTL
    for key, (path, signals, bits, _) in sorted(WIDTHS.items()):
        if key in overrides:
            continue
        for signal in signals.split():
            found = declared_width(path, signal)
            if found != {bits}:
                failures.append("%s: %s declares %s as %s bits, the table %d" % (
                    key, path, signal, "/".join(str(width) for width in sorted(found)) or "no", bits))

    # Extremes against the widths
    compute()
    used = set()
    print("%-18s %-32s %4s %4s %16s %16s  %s" % ("key", "stage", "rtl", "need", "min", "max", "result"))
    for key, label, low, high, low_at, high_at in stages:
        used.add(key)
        path, signals, bits, signed = WIDTHS[key]
        bits = overrides.get(key, bits)
        need = bits_needed(low, high, signed)
        fits = need is not None and need <= bits
        print("%-18s %-32s %4d %4s %16d %16d  %s" % (key, label, bits, need, low, high,
                                                      "fits" if fits else "OVERFLOW"))
        if not fits:
            where = ", ".join("%s at %s" % (name, point) for name, point in (("min", low_at), ("max", high_at))
                              if point is not None)
            failures.append("%s: %s needs %s %s bits, %s %s has %d%s" % (
                key, label, need, "signed" if signed else "unsigned", path, signals.split()[0], bits,
                ", " + where if where else ""))

    for key in sorted(set(WIDTHS) - used):
        failures.append("%s: no stage checks it" % key)

    print()
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        print("widths: %d failures" % len(failures))
        return 1
    print("widths: %d stages of %d signals fit" % (len(stages), len(WIDTHS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
