# ----------------------------------------------------------------------------
# detector.py  Correlation peak, peak code and leading edge
# ----------------------------------------------------------------------------

POINTS        = 512
ZERO_EXPONENT = -32768
CODE_OFFSET   = 32       # peak exponents of real inputs run from about 35 to 88
CODE_TOP      = 63


def _bitrev9(value):
    return int("{:09b}".format(value)[::-1], 2)


def _power(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def search_cycles(window):
    """Cycles from det_search_start to det_search_done."""
    return (window + 1) // 2 + 10


def peak_code(mant, exp):
    if mant == 0 or exp < CODE_OFFSET:
        return 0
    if exp - CODE_OFFSET > CODE_TOP:
        return 255
    return ((exp - CODE_OFFSET) << 2) | ((mant >> 29) & 3)


def detect(time_samples, exponent, fraction, window):
    powers = [_power(sample) for sample in time_samples]

    # The sink delivers time t at position bitrev9(t); a later delivery
    # replaces the peak only when strictly greater
    lag = 0
    for position in range(POINTS):
        t = _bitrev9(position)
        if position == 0 or powers[t] > powers[lag]:
            lag = t
    peak = powers[lag]

    if peak == 0:
        mant, exp = 0, ZERO_EXPONENT
    else:
        msb = peak.bit_length() - 1
        mant = peak << (31 - msb)
        exp = 2 * exponent + msb

    # Earliest sample from the window start up to the peak reaching the threshold
    threshold = (peak * fraction) >> 8
    edge = lag
    for distance in range(window + 1):
        t = (lag - window + distance) % POINTS
        if powers[t] >= threshold:
            edge = t
            break

    return dict(mant=mant, exp=exp, code=peak_code(mant, exp), lag=lag, edge=edge)


def better(candidate, best):
    """True when the candidate replaces the best so far."""
    if best is None:
        return True
    if candidate["exp"] != best["exp"]:
        return candidate["exp"] > best["exp"]
    return candidate["mant"] > best["mant"]
