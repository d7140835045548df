#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_model.py : checks of the front-end reference model
# ------------------------------------------------------------------------------
"""Checks of model/front_end.py against its specification rules.

Run: python3 tests/unit/front_end/check_model.py
"""

import cmath
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import front_end  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(condition, message):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL " + message)


def random_signal(rng, count, level):
    return [(rng.randint(-level, level), rng.randint(-level, level)) for _ in range(count)]


# ------------------------------------------------------------------------------
# Mask delay
# ------------------------------------------------------------------------------

def test_impulse_delay():
    """hy = 1.0 at tap D gives e = sat(round_13(g y[j - D]) - u_0[j])."""
    rng = random.Random(7)
    ref = random_signal(rng, 2048, 20000)
    obs = random_signal(rng, 1024, 20000)
    for delay in (0, 4, 7):
        mask = front_end.band_mask(0.15, 0.0)
        mask = [word & 0xFFFFFFFF for word in mask]
        mask[delay] |= front_end.mask_word((0, 0), (0x4000, 0)) & ~0xFFFFFFFF
        gain = (0x2345 << 16) | 0xF123
        g = front_end.unpack_pair(gain)
        out = front_end.front_end(ref, obs, mask, 0, gain)
        bad = 0
        for j in range(1024):
            y = obs[j - delay] if j >= delay else (0, 0)
            w = ((g[0] * y[0] - g[1] * y[1] + 4096) >> 13, (g[0] * y[1] + g[1] * y[0] + 4096) >> 13)
            u0 = out[j][0][0]
            e = (max(-32768, min(32767, w[0] - u0[0])), max(-32768, min(32767, w[1] - u0[1])))
            bad += e != out[j][1]
        check(bad == 0, "impulse at tap %d: %d samples differ" % (delay, bad))


def test_symmetric_mask():
    """The designed mask is symmetric about tap 8 and its hy about tap 4."""
    mask = front_end.band_mask(0.12, 0.0)
    h = [front_end.unpack_pair(word & 0xFFFFFFFF) for word in mask]
    hy = [front_end.unpack_pair(word >> 32) for word in mask]
    check(h[0] == (0, 0), "h_0 is not zero")
    check(all(h[8 + m] == h[8 - m] for m in range(1, 8)), "h is not symmetric about tap 8")
    check(all(hy[4 + m] == hy[4 - m] for m in range(1, 4)), "hy is not symmetric about tap 4")
    check(all(hy[i] == (0, 0) for i in range(8, 16)) and hy[0] == (0, 0), "hy outside taps 1..7")
    check(abs(sum(part[0] for part in h) - 16384) < 16, "h has no unit gain")


def test_matched_error():
    """A band-limited x seen as y = x[2j] gives a small error with D = 4."""
    rng = random.Random(3)
    tones = [(rng.uniform(-0.08, 0.08), rng.uniform(0, 6.3)) for _ in range(6)]
    x = [sum(cmath.exp(1j * (6.283185307 * f * n + p)) for f, p in tones) * 3000 for n in range(2048)]
    ref = [(int(round(v.real)), int(round(v.imag))) for v in x]
    obs = ref[0::2]
    mask = front_end.band_mask(0.12, 0.0)
    out = front_end.front_end(ref, obs, mask, 0, 0x20000000)
    error = max(max(abs(e[0]), abs(e[1])) for _, e in out[16:])
    level = max(max(abs(u[0][0]), abs(u[0][1])) for u, _ in out[16:])
    check(error < level / 30, "matched error %d against level %d" % (error, level))

    shifted = [(word & 0xFFFFFFFF) | ((mask[(i + 1) % 8] >> 32) << 32 if i < 8 else 0)
               for i, word in enumerate(mask)]
    out = front_end.front_end(ref, obs, shifted, 0, 0x20000000)
    wrong = max(max(abs(e[0]), abs(e[1])) for _, e in out[16:])
    check(wrong > 3 * error, "a delay off by one is not seen (%d against %d)" % (wrong, error))


# ------------------------------------------------------------------------------
# Basis
# ------------------------------------------------------------------------------

def test_basis_accuracy():
    """Orders follow x |x|^(2o) 2^(s_0 + .. + s_o) to a few LSB."""
    rng = random.Random(11)
    shift = 0x111110
    worst = 0.0
    for _ in range(2000):
        sample = (rng.randint(-16000, 16000), rng.randint(-16000, 16000))
        words = front_end.basis(sample, shift)
        x = complex(sample[0], sample[1]) / 32768.0
        for order in range(6):
            exact = x * abs(x) ** (2 * order) * 2 ** order * 32768.0
            got = complex(words[order][0], words[order][1])
            worst = max(worst, abs(got - exact))
    check(worst < 4.0, "basis off by %.2f LSB" % worst)


def test_saturation():
    """Full-scale samples clip every order and never wrap."""
    words = front_end.basis((-32768, -32768), 0xFFFFFF)
    check(all(word == (-32768, -32768) for word in words), "full-scale basis %r" % (words,))
    words = front_end.basis((32767, -32768), 0)
    check(words[5][0] == 32767 and words[5][1] == -32768, "order 5 at full scale %r" % (words[5],))


# ------------------------------------------------------------------------------
# Band filter range
# ------------------------------------------------------------------------------

def test_peak_sum():
    """Taps of -2 - 2j on order words of -1 - 1j sum to +2^35 in Q, so u_o = +32767 j."""
    peak = front_end.mask_word((-32768, -32768), (-32768, -32768))
    ref = [(-32768, -32768)] * 2048
    obs = [(1000, -2000)] * 1024
    words = front_end.basis(ref[0], 0)
    check(all(word == (-32768, -32768) for word in words), "order words of -1 - 1j %r" % (words,))
    out = front_end.front_end(ref, obs, [peak] * 16, 0, 0x20000000)
    bad = sum(1 for u, _ in out[8:] for pair in u if pair != (0, 32767))
    check(bad == 0, "peak sum: %d order words are not (0, 32767)" % bad)


def main():
    test_impulse_delay()
    test_symmetric_mask()
    test_matched_error()
    test_basis_accuracy()
    test_saturation()
    test_peak_sum()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
