# ----------------------------------------------------------------------------
# fft.py  Block-scaled 512-point FFT, bit-exact with xcor_fft
# ----------------------------------------------------------------------------

import math

POINTS   = 512
STAGES   = 9
BFLY     = 256
GUARD    = 2        # fraction bits kept through the pre-add
WIDTHS   = (14, 15, 16, 17, 18)


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    return value - (1 << bits) if value >> (bits - 1) else value


def bitrev9(index):
    return int(format(index, "09b")[::-1], 2)


# ----------------------------------------------------------------------------
# Twiddles
# ----------------------------------------------------------------------------

# Quarter wave at 18 bits, one turn = 512, rounded half up. The entry for
# angle zero is 2^17 and only survives the clamp below.
COS18 = [math.floor(math.cos(2 * math.pi * index / POINTS) * (1 << 17) + 0.5)
         for index in range(129)]


def quarter_table(fft_width):
    limit = (1 << (fft_width - 1)) - 1
    drop = 18 - fft_width
    if drop == 0:
        return [min(value, limit) for value in COS18]
    return [min((value + (1 << (drop - 1))) >> drop, limit) for value in COS18]


def twiddle(index, fft_width):
    """(cos, sin) of twiddle index 0..255, W = cos - j sin."""
    table = quarter_table(fft_width)
    if index <= 128:
        return table[index], table[128 - index]
    return -table[256 - index], table[index - 128]


# ----------------------------------------------------------------------------
# Addressing
# ----------------------------------------------------------------------------

def butterfly_indices(stage, bfly):
    """Memory indices (i0, i1) and twiddle index of one butterfly."""
    low = 9 - stage
    span = 1 << low
    offset = bfly & (span - 1)
    first = ((bfly >> low) << (low + 1)) | offset
    return first, first + span, (offset << (stage - 1)) & 0xFF


def bank(index):
    return bin(index).count("1") & 1


def row(index):
    return index >> 1


def next_shift(largest):
    if largest < (1 << 13):
        return 0
    if largest < (1 << 14):
        return 1
    return 2


# ----------------------------------------------------------------------------
# Butterfly
# ----------------------------------------------------------------------------

def butterfly(x0, x1, shift, table_entry, inverse, fft_width):
    """Outputs (y0, y1) of one butterfly on (i, q) pairs.

    table_entry is None for twiddle index 0, which bypasses the multiplier.
    """
    up = GUARD - shift
    a_i, a_q = x0[0] << up, x0[1] << up
    b_i, b_q = x1[0] << up, x1[1] << up
    sum_i, sum_q = wrap(a_i + b_i, 18), wrap(a_q + b_q, 18)
    diff_i, diff_q = wrap(a_i - b_i, 18), wrap(a_q - b_q, 18)

    y0 = (wrap((sum_i + 2) >> 2, 16), wrap((sum_q + 2) >> 2, 16))
    if table_entry is None:
        y1 = (wrap((diff_i + 2) >> 2, 16), wrap((diff_q + 2) >> 2, 16))
        return y0, y1

    cos_value, sin_value = table_entry
    d_i = diff_i >> (18 - fft_width)
    d_q = diff_q >> (18 - fft_width)
    if inverse:
        real = d_i * cos_value - d_q * sin_value
        imag = d_q * cos_value + d_i * sin_value
    else:
        real = d_i * cos_value + d_q * sin_value
        imag = d_q * cos_value - d_i * sin_value
    drop = 2 * fft_width - 17
    half = 1 << (drop - 1)
    y1 = (wrap((real + half) >> drop, 16), wrap((imag + half) >> drop, 16))
    return y0, y1


def magnitude(word):
    return max(abs(word[0]), abs(word[1]))


# ----------------------------------------------------------------------------
# Transform
# ----------------------------------------------------------------------------

def fft_block(x, inverse, fft_width=16):
    """Transform 512 (i, q) pairs in natural order.

    Returns the outputs in natural order, the pass exponent and the list of
    nine stage shifts (stage 1 first, always 0).
    """
    if fft_width not in WIDTHS:
        raise ValueError("FFT_WIDTH must be 14 to 18")
    if len(x) != POINTS:
        raise ValueError("a block holds 512 samples")

    memory = [(wrap(i, 16), wrap(q, 16)) for i, q in x]
    table = quarter_table(fft_width)
    shifts = []
    largest = 0
    for stage in range(1, STAGES + 1):
        shift = 0 if stage == 1 else next_shift(largest)
        shifts.append(shift)
        largest = 0
        for bfly in range(BFLY):
            first, second, index = butterfly_indices(stage, bfly)
            if index == 0:
                entry = None
            elif index <= 128:
                entry = (table[index], table[128 - index])
            else:
                entry = (-table[256 - index], table[index - 128])
            y0, y1 = butterfly(memory[first], memory[second], shift, entry,
                               inverse, fft_width)
            memory[first] = y0
            memory[second] = y1
            largest = max(largest, magnitude(y0), magnitude(y1))

    natural = [None] * POINTS
    for position, word in enumerate(memory):
        natural[bitrev9(position)] = word
    return natural, sum(shifts), shifts


def memory_image(natural):
    """Contents of (bank 0, bank 1) as 256 rows of (i, q) after a pass."""
    banks = ([None] * 256, [None] * 256)
    for bin_index, word in enumerate(natural):
        position = bitrev9(bin_index)
        banks[bank(position)][row(position)] = word
    return banks
