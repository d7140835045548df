# ------------------------------------------------------------------------------
# solver.py : bit-exact model of the conjugate-gradient solver
# ------------------------------------------------------------------------------
"""Bit-exact model of the conjugate-gradient solver (tdpd_solver).

Every value is a binary32 bit pattern held in a Python int. The arithmetic
follows the solver section of the specification: round to nearest even,
flush to zero, every zero result +0, and overflow saturated to the largest
finite number with a sticky flag.

The entry point is ``solve``; ``fmul``, ``fadd``, ``fdiv``, ``int_to_float``,
``fix_to_float`` and ``float_to_fix`` are the single operations, used also by
the unit tests of the arithmetic blocks.
"""

MAX_FINITE = 0x7F7FFFFF
ONE        = 0x3F800000
SIGN       = 0x80000000
ENTRIES    = 324
TERMS      = 24


# ------------------------------------------------------------------------------
# Single operations
# ------------------------------------------------------------------------------

class Flags:
    """Sticky overflow flag of one solve (or one test run)."""

    def __init__(self):
        self.overflow = False


_NO_FLAGS = Flags()


def _decode(x):
    """Return (sign, significand, exponent) with value = significand * 2^exponent."""
    biased = (x >> 23) & 0xFF
    if biased == 0:
        return 0, 0, 0
    return (x >> 31) & 1, (1 << 23) | (x & 0x7FFFFF), biased - 150


def _round(sign, magnitude, exponent, flags):
    """Round sign * magnitude * 2^exponent (exact) to binary32."""
    if magnitude == 0:
        return 0
    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (kept & 1)):
            kept += 1
            if kept == 1 << 24:
                kept >>= 1
                shift += 1
    else:
        kept = magnitude << -shift
    biased = exponent + shift + 150
    if biased <= 0:
        return 0
    if biased >= 255:
        flags.overflow = True
        return (sign << 31) | MAX_FINITE
    return (sign << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fneg(x):
    """Negation: the sign bit is inverted, exactly."""
    return x ^ SIGN


def fmul(a, b, flags=_NO_FLAGS):
    sa, ma, ea = _decode(a)
    sb, mb, eb = _decode(b)
    if ma == 0 or mb == 0:
        return 0
    return _round(sa ^ sb, ma * mb, ea + eb, flags)


def fadd(a, b, flags=_NO_FLAGS):
    sa, ma, ea = _decode(a)
    sb, mb, eb = _decode(b)
    if ma == 0 and mb == 0:
        return 0
    if ma == 0:
        sa, ea = sb, eb
    if mb == 0:
        sb, eb = sa, ea
    base = min(ea, eb)
    va = (ma << (ea - base)) * (-1 if sa else 1)
    vb = (mb << (eb - base)) * (-1 if sb else 1)
    total = va + vb
    if total == 0:
        return 0
    return _round(1 if total < 0 else 0, abs(total), base, flags)


def fdiv(a, b, flags=_NO_FLAGS):
    """Division; a zero divisor is an overflow and returns 0x7F7FFFFF."""
    sa, ma, ea = _decode(a)
    sb, mb, eb = _decode(b)
    if mb == 0:
        flags.overflow = True
        return MAX_FINITE
    if ma == 0:
        return 0
    quotient, remainder = divmod(ma << 64, mb)
    magnitude = (quotient << 1) | (1 if remainder else 0)
    return _round(sa ^ sb, magnitude, ea - eb - 65, flags)


def int_to_float(value, width=32):
    """Two's complement integer of the given width to binary32 (RNE)."""
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return _round(1 if value < 0 else 0, abs(value), 0, _NO_FLAGS)


def fix_to_float(value):
    """17-bit coefficient part (15 fraction bits) to binary32, exact."""
    value &= 0x1FFFF
    if value >> 16:
        value -= 1 << 17
    return _round(1 if value < 0 else 0, abs(value), -15, _NO_FLAGS)


def float_to_fix(x):
    """binary32 to a 17-bit coefficient part; returns (bits, saturated)."""
    sign, significand, exponent = _decode(x)
    if significand == 0:
        return 0, False
    exponent += 15
    if exponent >= 0:
        magnitude = significand << exponent
    else:
        shift = -exponent
        magnitude = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (magnitude & 1)):
            magnitude += 1
    value = -magnitude if sign else magnitude
    saturated = False
    if value > 65535:
        value = 65535
        saturated = True
    if value < -65536:
        value = -65536
        saturated = True
    return value & 0x1FFFF, saturated


def threshold_met(rho, threshold):
    """rho <= threshold, with rho never negative and the threshold flushed."""
    if threshold >> 31:
        return rho == 0 and ((threshold >> 23) & 0xFF) == 0
    return (rho & 0x7FFFFFFF) <= (threshold & 0x7FFFFFFF)


# ------------------------------------------------------------------------------
# Complex operations
# ------------------------------------------------------------------------------

def cmul(a, b, flags):
    """Complex product: (ar br - ai bi, ar bi + ai br), every step rounded."""
    ar, ai = a
    br, bi = b
    real = fadd(fmul(ar, br, flags), fneg(fmul(ai, bi, flags)), flags)
    imag = fadd(fmul(ar, bi, flags), fmul(ai, br, flags), flags)
    return real, imag


def cadd(a, b, flags):
    return fadd(a[0], b[0], flags), fadd(a[1], b[1], flags)


def conj(a):
    return a[0], fneg(a[1])


def sum24(terms, flags):
    """Four interleaved partial sums, then (s0 + s1) + (s2 + s3)."""
    partial = []
    for k in range(4):
        total = terms[k]
        for j in range(k + 4, TERMS, 4):
            total = cadd(total, terms[j], flags)
        partial.append(total)
    low = cadd(partial[0], partial[1], flags)
    high = cadd(partial[2], partial[3], flags)
    return cadd(low, high, flags)


def entry_index(a, b):
    """Bank entry of R(a, b), a <= b."""
    return 24 * a - a * (a - 1) // 2 + (b - a)


def _bank_complex(word):
    return int_to_float(word >> 32), int_to_float(word & 0xFFFFFFFF)


def matrix_entry(bank_words, a, b, diag_load, flags):
    """R'(a, b) as the solver forms it from the bank."""
    if b > a:
        return _bank_complex(bank_words[entry_index(a, b)])
    if b == a:
        real, _ = _bank_complex(bank_words[entry_index(a, a)])
        return fadd(real, diag_load, flags), 0
    return conj(_bank_complex(bank_words[entry_index(b, a)]))


# ------------------------------------------------------------------------------
# Solve
# ------------------------------------------------------------------------------

def solve(bank_words, coef_words, iterations, threshold, diag_load, trace=None):
    """Run one solve as tdpd_solver does.

    bank_words  324 ints, the 64-bit bank word of entry n ({I[31:0], Q[31:0]})
    coef_words  24 ints, the 34-bit source set words ({I[16:0], Q[16:0]})
    iterations  cfg_iterations (0 to 15)
    threshold   cfg_threshold, binary32 bits
    diag_load   cfg_diag_load, binary32 bits
    trace       optional list; one dict of x, r, p, rho per test point is appended

    Returns (written, status). written is the list of 24 words written to the
    target set, or None when nothing is written. status is a dict with keys
    ok, breakdown, saturated, sat_count, iterations_done and rho (bits), the
    values of the solver's status outputs at sol_done.
    """
    flags = Flags()
    limit = 1 if iterations == 0 else min(iterations, 8)

    def status(ok=False, breakdown=False, saturated=False, sat_count=0):
        return {"ok": ok, "breakdown": breakdown, "saturated": saturated,
                "sat_count": sat_count, "iterations_done": done, "rho": rho}

    # start
    x = [(fix_to_float(word >> 17), fix_to_float(word)) for word in coef_words]
    r = []
    for a in range(TERMS):
        real, imag = _bank_complex(bank_words[300 + a])
        r.append((fneg(real), fneg(imag)))
    p = list(r)
    rho = sum24([cmul(conj(v), v, flags) for v in r], flags)[0]
    done = 0

    while True:
        if trace is not None:
            trace.append({"x": list(x), "r": list(r), "p": list(p), "rho": rho})
        if flags.overflow:
            return None, status(breakdown=True)
        if threshold_met(rho, threshold) or done == limit:
            break

        # q = R p and d = Re(p^H q)
        q = []
        for a in range(TERMS):
            row = [cmul(matrix_entry(bank_words, a, b, diag_load, flags), p[b], flags)
                   for b in range(TERMS)]
            q.append(sum24(row, flags))
        d = sum24([cmul(conj(p[a]), q[a], flags) for a in range(TERMS)], flags)[0]
        if flags.overflow or d == 0 or d >> 31:
            return None, status(breakdown=True)

        # updates
        alpha = fdiv(rho, d, flags)
        x = [cadd(cmul((ONE, 0), x[a], flags), cmul((alpha, 0), p[a], flags), flags)
             for a in range(TERMS)]
        r = [cadd(cmul((ONE, 0), r[a], flags), cmul((fneg(alpha), 0), q[a], flags), flags)
             for a in range(TERMS)]
        rho_next = sum24([cmul(conj(v), v, flags) for v in r], flags)[0]
        beta = fdiv(rho_next, rho, flags)
        p = [cadd(cmul((ONE, 0), r[a], flags), cmul((beta, 0), p[a], flags), flags)
             for a in range(TERMS)]
        rho = rho_next
        done += 1

    # conversion
    words = []
    sat_count = 0
    for real, imag in x:
        high, sat_high = float_to_fix(real)
        low, sat_low = float_to_fix(imag)
        if sat_high or sat_low:
            sat_count += 1
        words.append((high << 17) | low)
    if sat_count:
        return None, status(saturated=True, sat_count=sat_count)
    return words, status(ok=True)
