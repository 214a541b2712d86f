# ----------------------------------------------------------------------------
# combiner.py  Cross-spectrum accumulation and inverse normalization
# ----------------------------------------------------------------------------

BINS          = 512
EXTRA_SHIFT   = 3      # headroom for four coherent full-scale blocks
MAX_SHIFT     = 31
SOURCE_LIMIT  = 1 << 13

# Cycles from the last snk_valid of a B pass to the first cycle in which
# comb_busy is low
DRAIN_CYCLES  = 12


def _fits32(value):
    return -(1 << 31) <= value < (1 << 31)


class Accumulator:
    """Sums of B times conjugate A over the blocks of one hypothesis."""

    def __init__(self):
        self.sum_re = [0] * BINS
        self.sum_im = [0] * BINS
        self.exponent = 0

    def add_block(self, block, b_bins, b_exp, a_bins, a_exp):
        product_exponent = a_exp + b_exp
        target = product_exponent + EXTRA_SHIFT
        if block == 0 or target > self.exponent:
            exponent = target
        else:
            exponent = self.exponent
        acc_shift = min(exponent - self.exponent, MAX_SHIFT)
        product_shift = min(exponent - product_exponent, MAX_SHIFT)

        for k in range(BINS):
            b_i, b_q = b_bins[k]
            a_i, a_q = a_bins[k]
            product_re = b_i * a_i + b_q * a_q
            product_im = b_q * a_i - b_i * a_q
            if block == 0:
                old_re = old_im = 0
            else:
                old_re = self.sum_re[k] >> acc_shift
                old_im = self.sum_im[k] >> acc_shift
            sum_re = old_re + (product_re >> product_shift)
            sum_im = old_im + (product_im >> product_shift)
            if not (_fits32(sum_re) and _fits32(sum_im)):
                raise OverflowError("accumulator sum wraps at bin %d" % k)
            self.sum_re[k] = sum_re
            self.sum_im[k] = sum_im
        self.exponent = exponent

    def normalization(self):
        largest = max(max(abs(v) for v in self.sum_re), max(abs(v) for v in self.sum_im))
        return largest.bit_length() - 13

    def load(self):
        """Inverse inputs in natural order and their exponent."""
        shift = self.normalization()
        bins = [(_normalize(re, shift), _normalize(im, shift))
                for re, im in zip(self.sum_re, self.sum_im)]
        return bins, self.exponent + shift


def _normalize(value, shift):
    # -8192 is raised to -8191 so that every component stays below 2^13
    result = value >> shift if shift >= 0 else value << -shift
    return max(result, 1 - SOURCE_LIMIT)
