# ------------------------------------------------------------------------------
# lanes.py : reference model of the correlation lanes
# ------------------------------------------------------------------------------
"""Reference model of the correlation lanes.

Samples are complex integers given as (I, Q) pairs of 16-bit two's-complement
values. Bank words are 64-bit unsigned integers {I[31:0], Q[31:0]}, I in the
upper half, exactly as the partial-sum banks hold them.

Public functions:

    entry_terms(n) -> (a, b)
        Term indices of entry n (0..323). Term 24 is the error e.

    entry_location(n, lanes) -> (lane, address)
        Lane and bank address of entry n for a LANES value of 3 to 8.

    accumulate(u, e) -> list of 324 ints
        u[j][o] is the (I, Q) pair of order stream o (0..5) at observation
        sample j, and e[j] the (I, Q) pair of the error, for j = 0..1023.
        Returns the bank word of every entry after samples 11..1023.

    bank_image(words, lanes) -> list of lists
        The same words arranged by lane and address.

    operand_plan(lanes) -> list of lists
        The operand order that the hardware schedule uses; results do not
        depend on it.
"""

ENTRIES = 324
MATRIX_ENTRIES = 300
TERMS = 25
ERROR_TERM = 24
ORDERS = 6
TAPS = 4
SAMPLES = 1024
FIRST_SAMPLE = 11
ROUND_BITS = 11


# ------------------------------------------------------------------------------
# Entry order
# ------------------------------------------------------------------------------

def _build_entry_table():
    table = []
    for a in range(24):
        for b in range(a, 24):
            table.append((a, b))
    for a in range(24):
        table.append((a, ERROR_TERM))
    return table


_ENTRY_TABLE = _build_entry_table()


def entry_terms(n):
    """Return (a, b) of entry n: R(a, b) for n < 300, c_a = (a, 24) above."""
    if not 0 <= n < ENTRIES:
        raise ValueError("entry out of range: %d" % n)
    return _ENTRY_TABLE[n]


def entry_index(a, b):
    """Return the entry number of R(a, b) with a <= b, or of c_a for b = 24."""
    if b == ERROR_TERM:
        return MATRIX_ENTRIES + a
    if not 0 <= a <= b < 24:
        raise ValueError("not an upper-triangle pair: (%d, %d)" % (a, b))
    return 24 * a - a * (a - 1) // 2 + (b - a)


def period(lanes):
    """Core cycles per observation sample, ceil(324 / lanes)."""
    _check_lanes(lanes)
    return (ENTRIES + lanes - 1) // lanes


def entry_location(n, lanes):
    """Return (lane, address) of entry n for the given LANES."""
    _check_lanes(lanes)
    if not 0 <= n < ENTRIES:
        raise ValueError("entry out of range: %d" % n)
    return n % lanes, n // lanes


def _check_lanes(lanes):
    if not 3 <= lanes <= 8:
        raise ValueError("LANES must be 3 to 8, not %r" % (lanes,))


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def _check_sample(value):
    i, q = value
    for part in (i, q):
        if not -32768 <= part <= 32767:
            raise ValueError("sample part out of 16-bit range: %r" % (value,))
    return i, q


def round_product(value):
    """Round a 33-bit product part by 11 bits: add 2^10, shift right."""
    return (value + (1 << (ROUND_BITS - 1))) >> ROUND_BITS


def conj_product(x, y):
    """Rounded conj(x) * y as an (I, Q) pair."""
    xr, xi = x
    yr, yi = y
    return (round_product(xr * yr + xi * yi),
            round_product(xr * yi - xi * yr))


def terms_at(u, e, j):
    """The 25 terms phi_0..phi_24 of sample j; samples below 0 are zero."""
    phi = []
    for o in range(ORDERS):
        for m in range(TAPS):
            phi.append(u[j - m][o] if j - m >= 0 else (0, 0))
    phi.append(e[j])
    return phi


def pack_word(i, q):
    """Pack a 32-bit I/Q sum into one 64-bit bank word."""
    for part in (i, q):
        if not -(1 << 31) <= part < (1 << 31):
            raise OverflowError("partial sum exceeds 32 bits: %d" % part)
    return ((i & 0xFFFFFFFF) << 32) | (q & 0xFFFFFFFF)


def unpack_word(word):
    """Split a 64-bit bank word into signed (I, Q)."""
    i = (word >> 32) & 0xFFFFFFFF
    q = word & 0xFFFFFFFF
    if i >= 1 << 31:
        i -= 1 << 32
    if q >= 1 << 31:
        q -= 1 << 32
    return i, q


def pack_sample(value):
    """Pack a complex 16-bit sample as the 32-bit word {I, Q}."""
    i, q = _check_sample(value)
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    """Split a 32-bit word {I, Q} into a signed (I, Q) pair."""
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    if i >= 1 << 15:
        i -= 1 << 16
    if q >= 1 << 15:
        q -= 1 << 16
    return i, q


# ------------------------------------------------------------------------------
# Accumulation
# ------------------------------------------------------------------------------

def accumulate(u, e):
    """Return the 324 bank words after accumulating samples 11 to 1023."""
    if len(u) != SAMPLES or len(e) != SAMPLES:
        raise ValueError("u and e need %d samples each" % SAMPLES)
    u = [[_check_sample(tuple(value)) for value in row] for row in u]
    e = [_check_sample(tuple(value)) for value in e]
    for row in u:
        if len(row) != ORDERS:
            raise ValueError("each u sample needs %d orders" % ORDERS)

    sum_i = [0] * ENTRIES
    sum_q = [0] * ENTRIES
    for j in range(FIRST_SAMPLE, SAMPLES):
        phi = terms_at(u, e, j)
        for n, (a, b) in enumerate(_ENTRY_TABLE):
            product_i, product_q = conj_product(phi[a], phi[b])
            sum_i[n] += product_i
            sum_q[n] += product_q

    return [pack_word(sum_i[n], sum_q[n]) for n in range(ENTRIES)]


def bank_image(words, lanes):
    """Arrange the 324 words as banks[lane][address]."""
    depth = period(lanes)
    banks = [[None] * depth for _ in range(lanes)]
    for n, word in enumerate(words):
        lane, address = entry_location(n, lanes)
        banks[lane][address] = word
    return banks


# ------------------------------------------------------------------------------
# Operand plan
# ------------------------------------------------------------------------------

def operand_plan(lanes):
    """Return plan[lane][slot] = (x, y, swap) or None for an empty slot.

    The lane forms conj(phi_x) * phi_y. A swapped entry has x = b and y = a,
    and the lane negates Q to restore conj(phi_a) * phi_b. The slots of a
    lane are visited from the last to the first, and each entry keeps the
    orientation that its lane's two operand selectors already cover, or else
    the one that adds fewer new terms to them (unswapped on a tie).
    """
    depth = period(lanes)
    plan = []
    for lane in range(lanes):
        x_terms = set()
        y_terms = set()
        slots = [None] * depth
        for slot in reversed(range(depth)):
            n = slot * lanes + lane
            if n >= ENTRIES:
                continue
            a, b = _ENTRY_TABLE[n]
            if a in x_terms and b in y_terms:
                swap = False
            elif b in x_terms and a in y_terms:
                swap = True
            else:
                cost_keep = (a not in x_terms) + (b not in y_terms)
                cost_swap = (b not in x_terms) + (a not in y_terms)
                swap = cost_swap < cost_keep
            x, y = (b, a) if swap else (a, b)
            x_terms.add(x)
            y_terms.add(y)
            slots[slot] = (x, y, swap)
        plan.append(slots)
    return plan


def selector_widths(lanes):
    """Inputs of the X and Y operand selectors of each lane."""
    widths = []
    for slots in operand_plan(lanes):
        x_terms = {entry[0] for entry in slots if entry}
        y_terms = {entry[1] for entry in slots if entry}
        widths.append((len(x_terms), len(y_terms)))
    return widths
