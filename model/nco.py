# ----------------------------------------------------------------------------
# nco.py  Second-order NCO, phasor table and B rotation
# ----------------------------------------------------------------------------

import math

MASK32 = 0xFFFFFFFF

# ----------------------------------------------------------------------------
# Phasor format
# ----------------------------------------------------------------------------

PHASE_BITS    = 18       # phase bits used, of 32
OCTANT_INDEX  = 6        # table address bits within an octant
FINE_BITS     = 9        # phase bits below the table address
AMPLITUDE     = 32767    # phasor magnitude, gain 2 against the 2^14 shift
SLOPE_BITS    = 4        # extra fraction bits of the slope columns
ROTATE_SHIFT  = 14

TABLE_SIZE = 1 << OCTANT_INDEX
STEP       = math.pi / 4 / TABLE_SIZE


def _column(function, scale):
    return [round(function((index + 0.5) * STEP) * scale) for index in range(TABLE_SIZE)]


# Each row holds cos and sin at the middle of its interval and the same
# values times the interval width, which feed the first-order correction.
COS_TABLE   = _column(math.cos, AMPLITUDE)
SIN_TABLE   = _column(math.sin, AMPLITUDE)
COS_SLOPE   = _column(math.cos, AMPLITUDE * STEP * (1 << SLOPE_BITS))
SIN_SLOPE   = _column(math.sin, AMPLITUDE * STEP * (1 << SLOPE_BITS))

CORRECTION_SHIFT = FINE_BITS + 1 + SLOPE_BITS


# ----------------------------------------------------------------------------
# Phase sequence
# ----------------------------------------------------------------------------

def phase_words(freq, rate, count=2048):
    freq &= MASK32
    rate &= MASK32
    return [(n * freq + rate * (n * (n - 1) // 2)) & MASK32 for n in range(count)]


class TwoStateNco:
    """Register-level copy of xcor_nco: lower state n, upper state n+256."""

    def __init__(self):
        self.phase_low = 0
        self.freq_low = 0
        self.phase_high = 0
        self.freq_high = 0
        self.rate = 0

    def load(self, freq, rate):
        self.phase_high = 0
        self.freq_high = freq & MASK32
        self.rate = rate & MASK32

    def block_start(self):
        self.phase_low = self.phase_high
        self.freq_low = self.freq_high
        jump = (self.freq_high << 8) + (self.rate << 15) - (self.rate << 7)
        self.phase_high = (self.phase_high + jump) & MASK32
        self.freq_high = (self.freq_high + (self.rate << 8)) & MASK32

    def step(self):
        phases = (self.phase_low, self.phase_high)
        self.phase_low = (self.phase_low + self.freq_low) & MASK32
        self.freq_low = (self.freq_low + self.rate) & MASK32
        self.phase_high = (self.phase_high + self.freq_high) & MASK32
        self.freq_high = (self.freq_high + self.rate) & MASK32
        return phases


# ----------------------------------------------------------------------------
# Phasor
# ----------------------------------------------------------------------------

def _corrected(base, slope, offset, sign):
    half = 1 << (CORRECTION_SHIFT - 1)
    return sign * base + ((slope * offset + half) >> CORRECTION_SHIFT)


def phasor(phase):
    """Integer (cos, sin) of a 32-bit phase word, as xcor_rotator forms it.

    The phase is truncated to 18 bits and taken at the middle of its last
    bit, so the ones' complement folds an odd octant without error.
    """
    top = (phase & MASK32) >> (32 - PHASE_BITS)
    octant = top >> (PHASE_BITS - 3)
    position = top & ((1 << (PHASE_BITS - 3)) - 1)
    if octant & 1:
        position ^= (1 << (PHASE_BITS - 3)) - 1
    index = position >> FINE_BITS
    fine = position & ((1 << FINE_BITS) - 1)
    offset = 2 * (fine - (1 << (FINE_BITS - 1))) + 1

    # Each output is its base value with the octant sign plus the rounded
    # correction; the sign is applied to the offset (exact, as it is odd)
    # and not to the rounded sum, which is what the RTL does.
    swap = octant in (1, 2, 5, 6)
    cos_sign = -1 if octant in (2, 3, 4, 5) else 1
    sin_sign = -1 if octant in (4, 5, 6, 7) else 1
    if swap:
        cos_value = _corrected(SIN_TABLE[index], COS_SLOPE[index], cos_sign * offset, cos_sign)
        sin_value = _corrected(COS_TABLE[index], SIN_SLOPE[index], -sin_sign * offset, sin_sign)
    else:
        cos_value = _corrected(COS_TABLE[index], SIN_SLOPE[index], -cos_sign * offset, cos_sign)
        sin_value = _corrected(SIN_TABLE[index], COS_SLOPE[index], sin_sign * offset, sin_sign)
    return cos_value, sin_value


# ----------------------------------------------------------------------------
# Rotation
# ----------------------------------------------------------------------------

def rotate(sample, phase):
    """B sample times the conjugate phasor, rounded half up after >> 14."""
    i_in, q_in = sample
    cos_value, sin_value = phasor(phase)
    half = 1 << (ROTATE_SHIFT - 1)
    i_out = (i_in * cos_value + q_in * sin_value + half) >> ROTATE_SHIFT
    q_out = (q_in * cos_value - i_in * sin_value + half) >> ROTATE_SHIFT
    return i_out, q_out
