# ----------------------------------------------------------------------------
# xcor_model.py  Search-level reference model of Sinope-XCOR
# ----------------------------------------------------------------------------

from model import combiner, detector, fft, nco, schedule

MASK32 = 0xFFFFFFFF
BLOCKS = 4
POINTS = 512

EMPTY_RESULT = dict(index=0, mant=0, exp=0, code=0, lag=0, edge=0)


def _block(samples, block):
    return samples[block * POINTS:(block + 1) * POINTS]


def a_spectra(samples_a, fft_width):
    bins = []
    exponents = []
    for block in range(BLOCKS):
        natural, exponent, _ = fft.fft_block(_block(samples_a, block), False, fft_width)
        bins.append(natural)
        exponents.append(exponent)
    return {"bins": bins, "exponent": exponents, "fft_width": fft_width}


def hypothesis(samples_b, spectra, freq, rate, fraction, window, fft_width):
    """Peak and leading edge of one Doppler hypothesis."""
    phases = nco.phase_words(freq, rate)
    accumulator = combiner.Accumulator()
    for block in range(BLOCKS):
        start = block * POINTS
        rotated = [nco.rotate(samples_b[start + n], phases[start + n]) for n in range(POINTS)]
        bins, exponent, _ = fft.fft_block(rotated, False, fft_width)
        accumulator.add_block(block, bins, exponent,
                              spectra["bins"][block], spectra["exponent"][block])
    inputs, exponent = accumulator.load()
    times, inverse_exponent, _ = fft.fft_block(inputs, True, fft_width)
    return detector.detect(times, exponent + inverse_exponent, fraction, window)


def run_search(samples_a, samples_b, config, fft_width=16, spectra=None, abort_cycle=None):
    grid_count = config["grid_count"] & 0x3F
    window = config["window"] & 0xFF
    fraction = config["fraction"] & 0xFF

    timing = schedule.search(grid_count, window, spectra is None, abort_cycle)

    # A spectra, kept only when all four blocks were transformed. Exponents
    # of blocks that an abort left out keep their earlier value, unknown here.
    a_exponent = list(spectra["exponent"]) if spectra is not None else [0] * BLOCKS
    if spectra is None:
        done = timing["a_done"]
        if done:
            computed = a_spectra(samples_a, fft_width)
            a_exponent[:done] = computed["exponent"][:done]
            if done == BLOCKS:
                spectra = computed

    # Hypotheses that reached their result
    results = []
    best = None
    for index in range(len(timing["spans"])):
        freq = (config["doppler_start"] + index * config["doppler_step"]) & MASK32
        rate = (config["rate_start"] + index * config["rate_step"]) & MASK32
        result = hypothesis(samples_b, spectra, freq, rate, fraction, window, fft_width)
        result["index"] = index
        results.append(result)
        if detector.better(result, best):
            best = result

    return {
        "hypotheses": results,
        "best": dict(best) if best is not None else dict(EMPTY_RESULT),
        "a_exponent": a_exponent,
        "ref_cycles": timing["ref_cycles"],
        "hyp_cycles_max": timing["hyp_cycles_max"],
        "trace": timing["trace"],
        "spectra": spectra,
    }
