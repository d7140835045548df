# ------------------------------------------------------------------------------
# tamarind.py : whole-chain model of one adaptation
# ------------------------------------------------------------------------------
"""Whole-chain reference model of tamarind_dpd.

One adaptation is modelled from the samples that the capture accepts to the
coefficients sent on the forward-path port, composing the unit models:

    capture         first complete burst of each stream, valid-gap rule,
                    alignment window of the two start pulses
    front_end       basis orders, band filter with the mask, error
    lanes           the 324 rounded partial sums of samples 11 to 1023
    solver          conjugate gradient in binary32, conversion
    (this module)   register outcome, coefficient write and send, and the
                    coefficient sets with their stale flags (``Block``)

The entry point is ``adapt``. Its result holds what the testbench checks at
the ports: the words sent (or None), the words written to the target set, and
the STATUS, ERROR, STATE and RHO registers at the end of the adaptation.
"""

import front_end
import lanes as lanes_model
import solver

REFERENCE_SAMPLES = 2048
OBSERVATION_SAMPLES = 1024
SET_WORDS = 24
BURST_LOW_CYCLES = 4

STATUS_CAPTURE = 1 << 0
STATUS_SOLVE = 1 << 1
STATUS_SEND = 1 << 2
STATUS_ERROR = 1 << 3

ERROR_ALIGN = 1 << 0
ERROR_REF_GAP = 1 << 1
ERROR_OBS_GAP = 1 << 2
ERROR_TX_RESET = 1 << 3
ERROR_ORX_RESET = 1 << 4
ERROR_BREAKDOWN = 1 << 5
ERROR_SATURATED = 1 << 6
ERROR_CUT = 1 << 7
ERROR_STALE_SOURCE = 1 << 8

SETS = 16
SET_ADDRESSES = 32
CONFIG_RESET = 0x00003800


# ------------------------------------------------------------------------------
# Register words
# ------------------------------------------------------------------------------

def config_word(target, source, iterations, retries):
    """CONFIG: [3:0] target set, [7:4] source set, [11:8] iterations,
    [14:12] retry limit."""
    return (target & 15) | (source & 15) << 4 | (iterations & 15) << 8 | (retries & 7) << 12


def config_fields(config):
    """(target, source, iterations, retries) of a CONFIG word."""
    return config & 15, (config >> 4) & 15, (config >> 8) & 15, (config >> 12) & 7


def gain_word(gain_i, gain_q):
    """GAIN in Q3.13, I in [31:16]."""
    return front_end.pack_pair((gain_i, gain_q))


def gain_from_float(value):
    """Nearest Q3.13 GAIN word of a complex gain."""
    scale = 1 << front_end.GAIN_FRACTION_BITS

    def part(x):
        return max(-32768, min(32767, int(round(x * scale))))

    return gain_word(part(value.real), part(value.imag))


def shift_word(shifts):
    """SHIFT: order o in [4o+3:4o]."""
    word = 0
    for order, value in enumerate(shifts):
        word |= (value & 15) << (4 * order)
    return word


def shifts_for_peak(samples):
    """The order shifts that the front-end section recommends for a capture:
    s_0 = 0 and s_o = floor(-log2(p_max)), limited to 0..15, where p_max is
    |x|^2 of the largest sample in Q1.15 units."""
    p_max = max(i * i + q * q for i, q in samples) / float(1 << 30)
    if p_max == 0.0:
        step = 15
    else:
        step = 0
        while step < 15 and p_max * (1 << (step + 1)) <= 1.0:
            step += 1
    return [0] + [step] * 5


def coefficient_word(value):
    """34-bit coefficient {I[16:0], Q[16:0]} of a complex value (2^-15 units)."""

    def part(x):
        k = int(round(x * (1 << 15)))
        return max(-65536, min(65535, k)) & 0x1FFFF

    return part(value.real) << 17 | part(value.imag)


def identity_set():
    """Source set of a forward path that passes the signal unchanged."""
    words = [0] * SET_WORDS
    words[0] = coefficient_word(1.0)
    return words


# ------------------------------------------------------------------------------
# Capture
# ------------------------------------------------------------------------------

def capture(stream, length):
    """First burst of a stream given cycle by cycle as (valid, sample).

    A burst starts where valid rises after at least four low cycles (the
    stream is taken as low before its first cycle) and needs length
    consecutive valid samples. Returns (samples, gap): the captured samples
    and False, or None and True when valid fell inside the capture, or
    None and False when no burst started.
    """
    low = BURST_LOW_CYCLES
    taken = None
    for valid, sample in stream:
        if taken is None:
            if valid and low >= BURST_LOW_CYCLES:
                taken = [sample]
            low = 0 if valid else low + 1
        else:
            if not valid:
                return None, True
            taken.append(sample)
        if taken is not None and len(taken) == length:
            return taken, False
    return None, False


# Window of the alignment rule: the observation start pulse may come from 4
# core cycles before to 12 after the reference start pulse.
ALIGN_EARLY = 4
ALIGN_LATE = 12


def aligned(ref_pulse_cycle, obs_pulse_cycle):
    """True when the two start pulses (core cycles) fall in the window."""
    offset = obs_pulse_cycle - ref_pulse_cycle
    return -ALIGN_EARLY <= offset <= ALIGN_LATE


def memory_words(samples):
    """Capture memory words, two samples a word, the earlier in bits 31:0."""
    words = []
    for w in range(len(samples) // 2):
        words.append(front_end.pack_pair(samples[2 * w + 1]) << 32
                     | front_end.pack_pair(samples[2 * w]))
    return words


# ------------------------------------------------------------------------------
# Adaptation
# ------------------------------------------------------------------------------

def _signed17(value):
    value &= 0x1FFFF
    return value - (1 << 17) if value >> 16 else value


class Outcome:
    """Result of one adaptation, as seen at the ports and registers."""

    def __init__(self):
        self.written = None
        self.sent = None
        self.send_writes = []
        self.status = 0
        self.error = 0
        self.state = 0
        self.rho = 0
        self.solver = None
        self.bank = None
        self.terms = None

    def moved(self, source):
        """Largest change of a coefficient part against the source set, in
        units of the last bit."""
        if self.written is None:
            return 0
        largest = 0
        for old, new in zip(source, self.written):
            for shift in (17, 0):
                a = _signed17(old >> shift)
                b = _signed17(new >> shift)
                largest = max(largest, abs(a - b))
        return largest


def adapt(ref, obs, mask, config, threshold, diag_load, gain, shift, source_set,
          abort_in_write=False):
    """Model one accepted capture through to the send.

    ref and obs are the captured samples ((I, Q) pairs), mask the 16 mask
    words of the target set, config the CONFIG word, threshold and diag_load
    binary32 words, gain and shift the GAIN and SHIFT words, source_set the
    24 words of the source set. With abort_in_write the ABORT is taken at the
    end of Write: the set is written but not sent.
    """
    if len(ref) != REFERENCE_SAMPLES or len(obs) != OBSERVATION_SAMPLES:
        raise ValueError("need 2048 reference and 1024 observation samples")
    target = config & 15
    iterations = (config >> 8) & 15

    outcome = Outcome()
    terms = front_end.front_end(ref, obs, mask, shift, gain)
    u = [entry[0] for entry in terms]
    e = [entry[1] for entry in terms]
    bank = lanes_model.accumulate(u, e)
    written, status = solver.solve(bank, source_set, iterations, threshold, diag_load)
    outcome.terms = terms
    outcome.bank = bank
    outcome.solver = status

    outcome.status = STATUS_CAPTURE
    outcome.rho = status["rho"]
    outcome.state = (status["iterations_done"] & 15) << 8 | (status["sat_count"] & 31) << 16
    if status["breakdown"]:
        outcome.error |= ERROR_BREAKDOWN
    if status["saturated"]:
        outcome.error |= ERROR_SATURATED
    if outcome.error:
        outcome.status |= STATUS_ERROR
        return outcome

    outcome.written = list(written)
    outcome.status |= STATUS_SOLVE
    if abort_in_write:
        return outcome
    outcome.sent = list(written)
    outcome.send_writes = [(target, index, word) for index, word in enumerate(written)]
    outcome.status |= STATUS_SEND
    return outcome


def cross_terms(outcome):
    """The 24 cross terms c_a as (I, Q) sums."""
    return [lanes_model.unpack_word(outcome.bank[300 + a]) for a in range(24)]


# ------------------------------------------------------------------------------
# Coefficient sets and stale flags
# ------------------------------------------------------------------------------

IDLE = 0
ARMED = 1


class Block:
    """The 16 coefficient sets, their stale flags and the registers that the
    sets touch, between adaptations.

    Each method is one APB command or event and returns False where the
    block refuses it with pslverr. An adaptation runs whole inside
    ``adapt``, so the sequencer is only ever seen in Idle or Armed.
    """

    def __init__(self):
        self.sets = [[0] * SET_ADDRESSES for _ in range(SETS)]
        self.state = IDLE
        self.error = 0
        self.core_reset()

    def core_reset(self):
        """The memories keep their contents and every set becomes stale.
        ERROR[7] is kept in the pclk domain and set when an adaptation is cut."""
        cut = self.state != IDLE
        self.error = (self.error & ERROR_CUT) | (ERROR_CUT if cut else 0)
        self.stale = (1 << SETS) - 1
        self.config = CONFIG_RESET
        self.status = 0
        self.state = IDLE

    def source(self):
        return config_fields(self.config)[1]

    def target(self):
        return config_fields(self.config)[0]

    def write_config(self, config):
        if self.state != IDLE:
            return False
        self.config = config & 0x7FFF
        return True

    def write_word(self, number, index, word):
        """APB write of one coefficient word."""
        if self.state == ARMED and number == self.source():
            return False
        self.sets[number][index] = word & ((1 << 34) - 1)
        self.stale |= 1 << number
        return True

    def write_set(self, number, words):
        return all([self.write_word(number, index, word) for index, word in enumerate(words)])

    def send(self, number):
        """SEND: the 24 words of a set to the forward path, which clears its
        stale flag. Returns the words, or None when refused."""
        if self.state != IDLE:
            return None
        self.stale &= ~(1 << number)
        self.status |= STATUS_SEND
        return list(self.sets[number][:SET_WORDS])

    def arm(self):
        """ARM: refused with ERROR[8] while the source set is stale."""
        if self.state != IDLE:
            return False
        if self.stale >> self.source() & 1:
            self.error |= ERROR_STALE_SOURCE
            self.status |= STATUS_ERROR
            return False
        self.state = ARMED
        return True

    def abort(self):
        self.state = IDLE

    def clear_error(self, bits):
        self.error &= ~bits

    def adapt(self, ref, obs, mask, threshold, diag_load, gain, shift, abort_in_write=False):
        """One accepted capture from Armed, warm-started from the source set
        that CONFIG names. The written target set is stale until its send."""
        if self.state != ARMED:
            raise ValueError("adapt needs an accepted ARM")
        source_words = self.sets[self.source()][:SET_WORDS]
        outcome = adapt(ref, obs, mask, self.config, threshold, diag_load, gain, shift,
                        source_words, abort_in_write)
        target = self.target()
        if outcome.written is not None:
            self.sets[target][:SET_WORDS] = outcome.written
            self.stale |= 1 << target
        if outcome.sent is not None:
            self.stale &= ~(1 << target)
        self.status |= outcome.status
        self.error |= outcome.error
        self.state = IDLE
        return outcome
