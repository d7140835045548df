#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py : writes the testbench's case files
# ------------------------------------------------------------------------------
"""Write the vector files of the top-level testbench to tests/cases/bench/.

Each case is one capture (2,048 reference and 1,024 observation samples) with
its configuration, mask and source set, and the outcome that the whole-chain
model gives for it. The file is read by $readmemh as 64-bit words:

    0        magic 0x74647064
    1 .. 5   CONFIG, THRESHOLD, DIAG_LOAD, GAIN, SHIFT
    6 .. 9   expected ERROR, STATUS, STATE, RHO
    10       bit 0 set sent, bit 1 set written
    11, 12   largest and smallest allowed move of a coefficient part
    16       source set (24 words)
    40       expected target set (24 words)
    64       mask of the target set (16 words)
    80       reference samples (2,048)
    2128     observation samples (1,024)

Usage: python3 model/gen_cases.py [--only NAME ...]
"""

import argparse
import cmath
import os
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import front_end  # noqa: E402
import signals  # noqa: E402
import tamarind  # noqa: E402

MAGIC = 0x74647064
CASE_WORDS = 3152
NO_LIMIT = 0xFFFFFFFF
OUTPUT = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                      "..", "tests", "cases", "bench")


# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def observe(signal, pa, gain, cutoff_hz=110e6):
    """PA output seen by the observation receiver, at half the rate."""
    if pa == "linear":
        amplified = signals.pa_linear(signal, gain)
    elif pa == "memoryless":
        amplified = signals.pa_memoryless(signal, gain)
    elif pa == "memory":
        amplified = signals.pa_memory(signal, gain)
    else:
        raise ValueError(pa)
    return signals.receive(amplified, cutoff_hz)


def scaled_mask(mask, factor):
    """The same mask with every tap, h and hy alike, scaled by factor."""

    def part(value):
        return max(-32768, min(32767, int(round(value * factor))))

    words = []
    for word in mask:
        h = front_end.unpack_pair(word & 0xFFFFFFFF)
        hy = front_end.unpack_pair((word >> 32) & 0xFFFFFFFF)
        words.append(front_end.mask_word((part(h[0]), part(h[1])),
                                         (part(hy[0]), part(hy[1]))))
    return words


def impulse_observation_taps(mask, delay):
    """The same reference taps with hy a unit impulse at tap delay, so that
    the observation is not weighted by the mask."""
    words = []
    for i, word in enumerate(mask):
        upper = front_end.pack_pair((1 << front_end.TAP_FRACTION_BITS, 0)) if i == delay else 0
        words.append(upper << 32 | (word & 0xFFFFFFFF))
    return words


def shifted_observation_taps(mask, step):
    """The same mask with the observation taps moved by step samples."""
    hy = [(word >> 32) & 0xFFFFFFFF for word in mask[:8]]
    moved = [0] * 8
    for i in range(8):
        if 0 <= i - step < 8:
            moved[i] = hy[i - step]
    words = []
    for i, word in enumerate(mask):
        upper = moved[i] if i < 8 else 0
        words.append(upper << 32 | (word & 0xFFFFFFFF))
    return words


class Case:
    def __init__(self, name, ref, obs, mask, target, source, iterations,
                 threshold=0.0, diag_load=0.0, gain=1.0, shift=None, retries=3,
                 source_set=None, move=(None, None), expect=None, note=""):
        self.name = name
        self.ref = signals.quantize(ref)
        self.obs = signals.quantize(obs)
        self.clipped = signals.clipped(ref) + signals.clipped(obs)
        self.mask = mask
        self.config = tamarind.config_word(target, source, iterations, retries)
        self.threshold = float_bits(threshold)
        self.diag_load = float_bits(diag_load)
        self.gain = tamarind.gain_from_float(gain)
        if shift is None:
            shift = tamarind.shifts_for_peak(self.ref)
        self.shift = tamarind.shift_word(shift)
        self.source_set = source_set or tamarind.identity_set()
        self.move = move
        self.expect = expect
        self.note = note

    def run(self):
        self.outcome = tamarind.adapt(self.ref, self.obs, self.mask, self.config,
                                      self.threshold, self.diag_load, self.gain,
                                      self.shift, self.source_set)
        return self.outcome

    def words(self):
        o = self.outcome
        words = [0] * CASE_WORDS
        words[0] = MAGIC
        words[1] = self.config
        words[2] = self.threshold
        words[3] = self.diag_load
        words[4] = self.gain
        words[5] = self.shift
        words[6] = o.error
        words[7] = o.status
        words[8] = o.state
        words[9] = o.rho
        words[10] = (1 if o.sent is not None else 0) | (2 if o.written is not None else 0)
        words[11] = NO_LIMIT if self.move[0] is None else self.move[0]
        words[12] = 0 if self.move[1] is None else self.move[1]
        for i, word in enumerate(self.source_set):
            words[16 + i] = word
        for i, word in enumerate(o.written or [0] * 24):
            words[40 + i] = word
        for i, word in enumerate(self.mask):
            words[64 + i] = word
        for n, sample in enumerate(self.ref):
            words[80 + n] = front_end.pack_pair(sample)
        for j, sample in enumerate(self.obs):
            words[2128 + j] = front_end.pack_pair(sample)
        return words

    def summary(self):
        o = self.outcome
        s = o.solver
        return ("%-12s status %x error %03x iterations %d saturated %d rho %08x "
                "moved %d clipped %d" % (self.name, o.status, o.error, s["iterations_done"],
                                         s["sat_count"], o.rho, o.moved(self.source_set),
                                         self.clipped))

    def write(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py, do not edit: case %s\n" % self.name)
            if self.note:
                handle.write("// %s\n" % self.note)
            for word in self.words():
                handle.write("%016x\n" % word)
        return path


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

PA_GAIN = 0.8 * cmath.exp(0.3j)
CARRIERS = [(-40e6, 20e6), (35e6, 20e6)]


def cases():
    mask = front_end.band_mask(cutoff=0.2)
    inverse = 1.0 / PA_GAIN
    reference = signals.multicarrier(CARRIERS, rms=0.16, seed=11)
    result = []

    # Workload: memory PA, full iteration count
    result.append(Case(
        "workload", reference, observe(reference, "memory", PA_GAIN), mask,
        target=5, source=1, iterations=8, diag_load=64.0, gain=inverse,
        note="two 20 MHz carriers, memory polynomial PA, eight iterations"))

    # Mask delay: ideal PA gives no correction, observation taps off by one do
    ideal = observe(reference, "linear", PA_GAIN, cutoff_hz=None)
    result.append(Case(
        "mask_d4", reference, ideal, mask, target=2, source=0, iterations=1,
        gain=inverse, move=(16, None),
        note="symmetric mask, D = 4, ideal PA: cross terms at the rounding floor"))
    result.append(Case(
        "mask_off", reference, ideal, shifted_observation_taps(mask, 1), target=2,
        source=0, iterations=1, gain=inverse, move=(None, 256),
        note="observation taps one sample late: a large correction"))

    # Mask of gain 0.5 in band and a perfect path: with the observation taps
    # matched to the mask the main coefficient stays at 1, with unweighted
    # observation taps it is driven to 0
    half = scaled_mask(mask, 0.5)
    result.append(Case(
        "mask_half", reference, ideal, half, target=2, source=0, iterations=1,
        gain=inverse, move=(16, None),
        note="mask gain 0.5 in band, g y = x: the main coefficient stays at 1"))

    # Warm start: source set 0 holds the running set, target set 1 is zero
    warm = signals.multicarrier(CARRIERS, rms=0.16, seed=31)
    result.append(Case(
        "warm_start", warm, observe(warm, "memoryless", PA_GAIN), mask, target=1,
        source=0, iterations=2, gain=inverse, move=(4096, 16),
        note="source set 0 at 1.0, target set 1 zero: a small correction of set 0"))

    # Signals of the review finding on the solver
    cw = signals.tone(20e6, 0.5)
    result.append(Case(
        "cw", cw, observe(cw, "memoryless", PA_GAIN), mask, target=7, source=0,
        iterations=8, gain=inverse, note="CW tone, constant envelope"))
    result.append(Case(
        "zero", signals.zeros(), signals.zeros(1024), mask, target=7, source=0,
        iterations=8, gain=inverse, note="all-zero capture: source set written unchanged"))
    result.append(Case(
        "saturate", reference, observe(reference, "memoryless", PA_GAIN), mask,
        target=7, source=0, iterations=8, gain=-inverse,
        note="negative gain: the fitted set saturates and is not written"))
    result.append(Case(
        "breakdown", reference, observe(reference, "memoryless", PA_GAIN), mask,
        target=7, source=0, iterations=2, diag_load=-1.0e9, gain=inverse,
        note="negative diagonal load: p^H q below zero in the first iteration"))

    # Three captures with the same short configuration
    for index, name in enumerate(("burst_a", "burst_b", "burst_c")):
        signal = signals.multicarrier(CARRIERS, rms=0.16, seed=21 + index)
        result.append(Case(
            name, signal, observe(signal, "memoryless", PA_GAIN), mask, target=3,
            source=0, iterations=1, gain=inverse,
            note="short adaptation, memoryless PA, capture %d" % index))

    # Largest band filter sum: every tap at -2 - 2j against order words of
    # -1 - 1j gives each order sum +2^35 in Q from observation sample 8 on
    peak = front_end.mask_word((-32768, -32768), (-32768, -32768))
    result.append(Case(
        "peak_sum", [complex(-32768, -32768) / signals.FULL_SCALE] * 2048,
        [complex(1000, -2000) / signals.FULL_SCALE] * 1024, [peak] * 16, target=6,
        source=9, iterations=1, gain=1.0, shift=[0] * 6,
        note="taps -2 - 2j, reference -1 - 1j: u_o = +32767 j in every order"))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--only", nargs="*", default=None)
    parser.add_argument("--output", default=OUTPUT)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    failed = False
    for case in cases():
        if args.only and case.name not in args.only:
            continue
        case.run()
        print(case.summary())
        moved = case.outcome.moved(case.source_set)
        if case.move[0] is not None and (case.outcome.written is None or moved > case.move[0]):
            print("  %s: moved %d, more than %d" % (case.name, moved, case.move[0]))
            failed = True
        if case.move[1] is not None and (case.outcome.written is None or moved < case.move[1]):
            print("  %s: moved %d, less than %d" % (case.name, moved, case.move[1]))
            failed = True
        if case.name == "mask_half":
            failed |= not unweighted_moves(case)
        case.write(args.output)
    return 1 if failed else 0


def unweighted_moves(case, least=4096):
    """The mask_half case tells a weighted observation from an unweighted one
    only if unweighted taps (hy a unit impulse at D = 4) move the set far."""
    taps = impulse_observation_taps(case.mask, 4)
    outcome = tamarind.adapt(case.ref, case.obs, taps, case.config, case.threshold,
                             case.diag_load, case.gain, case.shift, case.source_set)
    moved = outcome.moved(case.source_set)
    print("  %s with unweighted observation taps: moved %d" % (case.name, moved))
    return moved >= least


if __name__ == "__main__":
    sys.exit(main())
