# ------------------------------------------------------------------------------
# front_end.py : reference model of the basis and band filters
# ------------------------------------------------------------------------------
"""Reference model of the front end: basis generator, band filter and error.

Samples are complex integers given as (I, Q) pairs of 16-bit two's-complement
values. The model reproduces the hardware bit for bit: every function below
returns exactly what the front end presents on fe_u and fe_e.

Public functions:

    front_end(ref, obs, mask, shift, gain) -> list of (u, e)
        ref is the list of the 2,048 reference samples x[n], obs the list of
        the 1,024 observation samples y[j], mask the 16 mask words of the
        target set (64-bit ints, tap i at index i, as read from address
        {set, i}), shift the 24-bit SHIFT value and gain the 32-bit GAIN
        value. Returns, for j = 0..1023, u as a list of the six (I, Q) pairs
        u_0[j]..u_5[j] and e as the (I, Q) pair e[j].

    basis(sample, shift) -> list of six (I, Q) pairs
        The order words x_0..x_5 of one reference sample.

    fe_u_word(u), fe_e_word(e) -> int
        The 192-bit fe_u and 32-bit fe_e bus values of one sample.

    band_mask(cutoff, center) -> list of 16 mask words
        A symmetric 15-tap band mask in taps 1..15 (delay D = 4) with its
        eight matching observation-rate taps, as 16-bit integers.

    mask_word(h, hy) -> int
        Pack one tap pair of (I, Q) integers into a mask word.
"""

import math

SAMPLES = 1024
REF_SAMPLES = 2048
ORDERS = 6
TAPS = 16
OBS_TAPS = 8
POWER_ROUND_BITS = 8
ORDER_FRACTION_BITS = 22
TAP_FRACTION_BITS = 14
GAIN_FRACTION_BITS = 13


# ------------------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------------------

def _signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def _saturate(value):
    return max(-32768, min(32767, value))


def _round(value, bits):
    """Add half an output LSB, then shift right arithmetically (floor)."""
    return (value + (1 << (bits - 1))) >> bits


def _check_sample(value):
    i, q = value
    for part in (i, q):
        if not -32768 <= part <= 32767:
            raise ValueError("sample part out of 16-bit range: %r" % (value,))
    return i, q


def _complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def unpack_pair(word):
    """(I, Q) of a 32-bit complex word, I in bits 31:16."""
    return _signed(word >> 16, 16), _signed(word, 16)


def pack_pair(value):
    i, q = _check_sample(value)
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def mask_word(h, hy=(0, 0)):
    """Mask memory word {hy[31:0], h[31:0]} of one tap."""
    return (pack_pair(hy) << 32) | pack_pair(h)


def fe_u_word(u):
    """fe_u bus value: order o in bits 32o+31..32o."""
    word = 0
    for order in range(ORDERS):
        word |= pack_pair(u[order]) << (32 * order)
    return word


def fe_e_word(e):
    return pack_pair(e)


# ------------------------------------------------------------------------------
# Basis generator
# ------------------------------------------------------------------------------

def power(sample):
    """Power word P = round(p / 2^8) of p = I^2 + Q^2, 24 bits, |x|^2 = P / 2^22."""
    i, q = sample
    return (i * i + q * q + (1 << (POWER_ROUND_BITS - 1))) >> POWER_ROUND_BITS


def basis(sample, shift):
    """Order words x_0..x_5 (k = 1, 3, ..., 11) of one reference sample.

    x_0 = sat(x * 2^s0); x_o = sat(round(x_(o-1) * P * 2^so / 2^22)), where
    so is field o of SHIFT. Each order is formed from the previous order
    word, after its rounding and saturation.
    """
    i, q = _check_sample(sample)
    step_shift = [(shift >> (4 * order)) & 15 for order in range(ORDERS)]
    p = power((i, q))
    word = (_saturate(i << step_shift[0]), _saturate(q << step_shift[0]))
    words = [word]
    for order in range(1, ORDERS):
        bits = ORDER_FRACTION_BITS - step_shift[order]
        word = (_saturate(_round(word[0] * p, bits)),
                _saturate(_round(word[1] * p, bits)))
        words.append(word)
    return words


# ------------------------------------------------------------------------------
# Filters and error
# ------------------------------------------------------------------------------

def _split_mask(mask):
    if len(mask) != TAPS:
        raise ValueError("a mask set has 16 words, not %d" % len(mask))
    h = [unpack_pair(word & 0xFFFFFFFF) for word in mask]
    hy = [unpack_pair((word >> 32) & 0xFFFFFFFF) for word in mask[:OBS_TAPS]]
    return h, hy


def front_end(ref, obs, mask, shift, gain):
    """Per-sample results (u, e) for j = 0..1023, as the hardware presents them."""
    if len(ref) != REF_SAMPLES or len(obs) != SAMPLES:
        raise ValueError("need 2048 reference and 1024 observation samples")
    h, hy = _split_mask(mask)
    g = unpack_pair(gain)
    words = [basis(sample, shift) for sample in ref]
    obs = [_check_sample(sample) for sample in obs]

    results = []
    for j in range(SAMPLES):
        u = []
        for order in range(ORDERS):
            total_i = 0
            total_q = 0
            for tap in range(TAPS):
                n = 2 * j - tap
                if n < 0:
                    continue
                product = _complex_product(h[tap], words[n][order])
                total_i += product[0]
                total_q += product[1]
            u.append((_saturate(_round(total_i, TAP_FRACTION_BITS)),
                      _saturate(_round(total_q, TAP_FRACTION_BITS))))

        total_i = 0
        total_q = 0
        for tap in range(OBS_TAPS):
            if j - tap < 0:
                continue
            product = _complex_product(hy[tap], obs[j - tap])
            total_i += product[0]
            total_q += product[1]
        v = (_saturate(_round(total_i, TAP_FRACTION_BITS)),
             _saturate(_round(total_q, TAP_FRACTION_BITS)))

        scaled = _complex_product(g, v)
        w = (_round(scaled[0], GAIN_FRACTION_BITS),
             _round(scaled[1], GAIN_FRACTION_BITS))
        e = (_saturate(w[0] - u[0][0]), _saturate(w[1] - u[0][1]))
        results.append((u, e))
    return results


# ------------------------------------------------------------------------------
# Mask design for tests
# ------------------------------------------------------------------------------

def _quantize(value):
    scale = 1 << TAP_FRACTION_BITS
    return (_saturate(int(round(value.real * scale))),
            _saturate(int(round(value.imag * scale))))


def band_mask(cutoff=0.2, center=0.0):
    """Symmetric 15-tap band mask with delay D = 4, as 16 mask words.

    cutoff is the half bandwidth and center the centre frequency, both in
    cycles per reference sample (cutoff + |center| below 0.25, the
    observation Nyquist frequency). The reference taps h_1..h_15 are a
    Hamming-windowed sinc centred on tap 8, moved to the centre frequency and
    scaled for unit gain there; h_0 is zero. The observation taps are
    hy_i = 2 * h_(2i), i = 0..7, which have the same response at the
    observation rate in the band and the same delay of four observation
    samples (hy_4 is the centre tap).
    """
    prototype = [0.0] * TAPS
    for tap in range(1, TAPS):
        offset = tap - 8
        if offset == 0:
            value = 2.0 * cutoff
        else:
            value = math.sin(2.0 * math.pi * cutoff * offset) / (math.pi * offset)
        window = 0.54 + 0.46 * math.cos(math.pi * offset / 8.0)
        prototype[tap] = value * window
    scale = 1.0 / sum(prototype)
    h = [0j] * TAPS
    for tap in range(1, TAPS):
        turn = 2.0 * math.pi * center * (tap - 8)
        h[tap] = prototype[tap] * scale * complex(math.cos(turn), math.sin(turn))
    hy = [2.0 * h[2 * tap] for tap in range(OBS_TAPS)]
    words = []
    for tap in range(TAPS):
        observation = _quantize(hy[tap]) if tap < OBS_TAPS else (0, 0)
        words.append(mask_word(_quantize(h[tap]), observation))
    return words
