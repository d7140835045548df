# ------------------------------------------------------------------------------
# signals.py : test signals and power amplifier models
# ------------------------------------------------------------------------------
"""Test signals for the whole-chain model and the testbench cases.

Signals are lists of Python complex numbers at the reference rate
(491.52 MS/s) in full-scale units, where 1.0 is the largest 16-bit part
(32767). ``quantize`` turns them into (I, Q) pairs of 16-bit integers.
Only the standard library is used, with an own random generator, so that
the generated cases are the same on every machine.
"""

import cmath
import math

REFERENCE_RATE = 491.52e6
OBSERVATION_RATE = 245.76e6
REFERENCE_SAMPLES = 2048
OBSERVATION_SAMPLES = 1024
FULL_SCALE = 32767


# ------------------------------------------------------------------------------
# Random numbers
# ------------------------------------------------------------------------------

class Random:
    """xorshift64* generator: small, fast and the same everywhere."""

    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & 0xFFFFFFFFFFFFFFFF or 1

    def next(self):
        x = self.state
        x ^= x >> 12
        x ^= (x << 25) & 0xFFFFFFFFFFFFFFFF
        x ^= x >> 27
        self.state = x
        return (x * 0x2545F4914F6CDD1D) & 0xFFFFFFFFFFFFFFFF

    def uniform(self):
        return (self.next() >> 11) / float(1 << 53)

    def choice(self, items):
        return items[self.next() % len(items)]


# ------------------------------------------------------------------------------
# Reference signals
# ------------------------------------------------------------------------------

def multicarrier(carriers, rms, seed, count=REFERENCE_SAMPLES):
    """OFDM-like band-limited reference.

    carriers is a list of (centre_hz, bandwidth_hz). Each carrier is filled
    with 16-QAM subcarriers on the grid of the capture length (240 kHz at
    2,048 samples), so the signal is strictly band-limited and periodic over
    the capture. The result is scaled to the given RMS (full-scale units).
    """
    rng = Random(seed)
    spacing = REFERENCE_RATE / count
    levels = (-3.0, -1.0, 1.0, 3.0)
    tones = []
    for centre, bandwidth in carriers:
        first = int(round((centre - bandwidth / 2.0) / spacing))
        last = int(round((centre + bandwidth / 2.0) / spacing))
        for k in range(first, last + 1):
            if k == 0:
                continue
            symbol = complex(rng.choice(levels), rng.choice(levels))
            tones.append((k, symbol))
    signal = []
    for n in range(count):
        total = 0j
        for k, symbol in tones:
            total += symbol * cmath.exp(2j * math.pi * k * n / count)
        signal.append(total)
    return scale_rms(signal, rms)


def tone(frequency_hz, amplitude, count=REFERENCE_SAMPLES, phase=0.0):
    """Complex CW tone."""
    step = 2.0 * math.pi * frequency_hz / REFERENCE_RATE
    return [amplitude * cmath.exp(1j * (step * n + phase)) for n in range(count)]


def zeros(count=REFERENCE_SAMPLES):
    return [0j] * count


def scale_rms(signal, rms):
    power = sum(abs(v) ** 2 for v in signal) / len(signal)
    if power == 0.0:
        return list(signal)
    factor = rms / math.sqrt(power)
    return [v * factor for v in signal]


def peak(signal):
    return max(abs(v) for v in signal)


# ------------------------------------------------------------------------------
# Power amplifier models
# ------------------------------------------------------------------------------

def pa_linear(signal, gain):
    """Ideal amplifier: a complex gain and nothing else."""
    return [gain * v for v in signal]


def pa_memoryless(signal, gain, a3=-0.08 - 0.03j, a5=0.01 + 0.005j):
    """Memoryless odd polynomial: AM/AM compression and AM/PM."""
    result = []
    for v in signal:
        power = abs(v) ** 2
        result.append(gain * v * (1.0 + a3 * power + a5 * power * power))
    return result


# Memory polynomial coefficients b[k][m] for orders 1, 3, 5 and taps 0 to 2,
# relative to the linear gain.
MEMORY_COEFFICIENTS = (
    (1.0, 0.06 - 0.04j, -0.02 + 0.01j),
    (-0.07 - 0.025j, 0.012 + 0.008j, -0.004),
    (0.008 + 0.003j, -0.002j, 0.0),
)


def pa_memory(signal, gain, coefficients=MEMORY_COEFFICIENTS):
    """Memory polynomial: y[n] = gain * sum b[k][m] x[n-m] |x[n-m]|^(2k)."""
    result = []
    for n in range(len(signal)):
        total = 0j
        for k, row in enumerate(coefficients):
            for m, b in enumerate(row):
                if b == 0 or n - m < 0:
                    continue
                v = signal[n - m]
                total += b * v * abs(v) ** (2 * k)
        result.append(gain * total)
    return result


# ------------------------------------------------------------------------------
# Observation receiver
# ------------------------------------------------------------------------------

def lowpass_taps(cutoff_hz, length, rate=REFERENCE_RATE):
    """Symmetric windowed-sinc low-pass with unit gain at DC (odd length)."""
    middle = (length - 1) / 2.0
    taps = []
    for i in range(length):
        t = i - middle
        if t == 0:
            value = 2.0 * cutoff_hz / rate
        else:
            value = math.sin(2.0 * math.pi * cutoff_hz / rate * t) / (math.pi * t)
        window = 0.42 - 0.5 * math.cos(2.0 * math.pi * i / (length - 1)) \
            + 0.08 * math.cos(4.0 * math.pi * i / (length - 1))
        taps.append(value * window)
    total = sum(taps)
    return [v / total for v in taps]


def receive(signal, cutoff_hz=None, length=31):
    """Observation at half the reference rate, time-aligned: y[j] is taken at
    reference sample 2j. The receiver's band-limiting filter is centred, so
    that it adds no delay, and signal outside the capture counts as zero."""
    if cutoff_hz is None:
        filtered = list(signal)
    else:
        taps = lowpass_taps(cutoff_hz, length)
        half = (length - 1) // 2
        filtered = []
        for n in range(len(signal)):
            total = 0j
            for i, h in enumerate(taps):
                k = n + half - i
                if 0 <= k < len(signal):
                    total += h * signal[k]
            filtered.append(total)
    return [filtered[2 * j] for j in range(len(signal) // 2)]


# ------------------------------------------------------------------------------
# Quantization
# ------------------------------------------------------------------------------

def _part(value):
    scaled = int(math.floor(value * FULL_SCALE + 0.5))
    return max(-32768, min(32767, scaled))


def quantize(signal):
    """Full-scale complex values to (I, Q) pairs of 16-bit integers."""
    return [(_part(v.real), _part(v.imag)) for v in signal]


def clipped(signal):
    """Number of parts that quantize() would clip."""
    count = 0
    for v in signal:
        for part in (v.real, v.imag):
            if abs(part * FULL_SCALE) > 32767.5:
                count += 1
    return count
