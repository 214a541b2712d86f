#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gen_cases.py  Stimulus and expected results for the xcor testbench
# ---------------------------------------------------------------------------

import cmath
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")
sys.path.insert(0, ROOT)

BURST = 2048
BLOCK = 512
TURN = 1 << 32

# Bench clock periods in ns. 10,000 core cycles are exactly 4,237 hclk cycles.
CORE_PERIOD = 8.474
HCLK_PERIOD = 20.0

# Words per search in an expected-results file
WORDS = 32

HEADER = "// Made by tests/cases/gen_cases.py from the reference model; do not edit."


# ---------------------------------------------------------------------------
# Signals
# ---------------------------------------------------------------------------

def clip12(value):
    return max(-2048, min(2047, int(round(value))))


def chip_code(rng, count):
    return [complex(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(count)]


def signed32(word):
    word &= 0xFFFFFFFF
    return word - TURN if word & 0x80000000 else word


def phase_turns(n, frequency, rate):
    """NCO phase at sample n, in turns, for a frequency word and a rate word."""
    return (n * signed32(frequency) + signed32(rate) * n * (n - 1) // 2) / TURN


def quantize(samples):
    return [(clip12(value.real), clip12(value.imag)) for value in samples]


def doppler_pair(seed, amplitude, delay, frequency, rate, echo, noise):
    """A is a chip sequence, B its delayed, Doppler-shifted copy with an
    earlier weaker path (delay - echo[0], gain echo[1]) and Gaussian noise."""
    rng = random.Random(seed)
    lead = 256
    code = chip_code(rng, BURST + lead)
    early_delay, early_gain = echo
    samples_a = [amplitude * code[lead + n] for n in range(BURST)]
    samples_b = []
    for n in range(BURST):
        value = code[lead + n - delay] + early_gain * code[lead + n - early_delay]
        value *= amplitude * cmath.exp(2j * math.pi * phase_turns(n, frequency, rate))
        value += complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
        samples_b.append(value)
    return quantize(samples_a), quantize(samples_b)


def full_scale_pair(seed, tone_amplitude, tone_bin, chip_amplitude):
    """Identical channels, periodic in the block: a tone plus a chip sequence
    near the 12-bit limits. The tone sits at 45 degrees, so its bin keeps both
    components large and its magnitude reaches about 1.4 times the largest
    component that block scaling allows."""
    rng = random.Random(seed)
    code = chip_code(rng, BLOCK)
    samples = []
    for n in range(BURST):
        tone = tone_amplitude * cmath.exp(2j * math.pi * (tone_bin * n / BLOCK + 0.125))
        samples.append(tone + chip_amplitude * code[n % BLOCK])
    samples = quantize(samples)
    return samples, list(samples)


def block_peak(samples, block, tone_bin):
    """Magnitude of the tone bin in a block's unscaled DFT."""
    values = [complex(i, q) for i, q in samples[block * BLOCK:(block + 1) * BLOCK]]
    return abs(sum(values[n] * cmath.exp(-2j * math.pi * tone_bin * n / BLOCK) for n in range(BLOCK)))


# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

def model_search(samples_a, samples_b, config, spectra=None):
    from model.xcor_model import run_search
    return run_search(samples_a, samples_b, config, fft_width=14, spectra=spectra)


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_burst(name, samples_a, samples_b):
    path = os.path.join(CASES, "burst_%s.hex" % name)
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        out.write("// {a_i, a_q, b_i, b_q}, 12-bit two's complement, one sample pair a line\n")
        for (a_i, a_q), (b_i, b_q) in zip(samples_a, samples_b):
            out.write("%03x%03x%03x%03x\n" % (a_i & 0xFFF, a_q & 0xFFF, b_i & 0xFFF, b_q & 0xFFF))


def result_words(result):
    return [
        result["index"] & 0x3F,
        result["mant"] & 0xFFFFFFFF,
        result["exp"] & 0xFFFFFFFF,
        (result["lag"] & 0x1FF) | ((result["edge"] & 0x1FF) << 16),
        result["code"] & 0xFF,
    ]


def search_words(config, winner, result):
    hypotheses = result["hypotheses"]
    a_exponent = 0
    for block, exponent in enumerate(result["a_exponent"]):
        a_exponent |= (exponent & 0x1F) << (8 * block)
    words = [
        (config["grid_count"] & 0x3F, "GRID_COUNT"),
        (config["doppler_start"] & 0xFFFFFFFF, "DOPPLER_START"),
        (config["doppler_step"] & 0xFFFFFFFF, "DOPPLER_STEP"),
        (config["rate_start"] & 0xFFFFFFFF, "RATE_START"),
        (config["rate_step"] & 0xFFFFFFFF, "RATE_STEP"),
        ((config["fraction"] & 0xFF) | ((config["window"] & 0xFF) << 8), "DETECT"),
        (winner, "right hypothesis"),
        (len(hypotheses), "hypotheses"),
    ]
    names = ["INDEX", "MANT", "EXP", "LAG", "CODE"]
    words += [(value, "BEST_" + name) for value, name in zip(result_words(result["best"]), names)]
    words += [(value, "LAST_" + name) for value, name in zip(result_words(hypotheses[-1]), names)]
    words += [
        (a_exponent, "A_EXPONENT"),
        (result["ref_cycles"] & 0xFFFFF, "CYCLES_REF"),
        (result["hyp_cycles_max"] & 0xFFFF, "CYCLES_HYP"),
        (0, "unused"),
    ]
    for hypothesis in hypotheses[:2]:
        words += [(value, "hypothesis %d %s" % (hypothesis["index"], name))
                  for value, name in zip(result_words(hypothesis), names)]
    words += [(0, "unused")] * (WORDS - len(words))
    return words


def write_expect(name, searches):
    path = os.path.join(CASES, "%s_expect.hex" % name)
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        for number, words in enumerate(searches):
            out.write("// search %d\n" % number)
            for value, label in words:
                out.write("%08x  // %s\n" % (value, label))


def describe(name, result):
    best = result["best"]
    print("%-10s best %d mant 0x%08x exp %d lag %d edge %d code 0x%02x, A exponents %s, "
          "reference %d, hypothesis %d cycles"
          % (name, best["index"], best["mant"], best["exp"], best["lag"], best["edge"], best["code"],
             result["a_exponent"], result["ref_cycles"], result["hyp_cycles_max"]))


def check(condition, message):
    if not condition:
        sys.exit("gen_cases: " + message)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def detect(fraction, window):
    return {"fraction": fraction, "window": window}


def doppler_case():
    """Workload: the right Doppler offset and rate is hypothesis 0."""
    frequency = round(TURN * 1.37 / BLOCK)
    rate = round(TURN * 2.5 / (BURST * BURST))
    delay = 93
    samples_a, samples_b = doppler_pair(11, 600, delay, frequency, rate, (delay - 5, 0.5), 40.0)
    config = {"grid_count": 2, "doppler_start": frequency, "doppler_step": round(TURN * 0.75 / BLOCK),
              "rate_start": rate, "rate_step": (-rate) & 0xFFFFFFFF, **detect(40, 24)}
    result = model_search(samples_a, samples_b, config)
    describe("workload", result)
    check(result["best"]["index"] == 0, "the right hypothesis does not win the workload")
    check(result["best"]["lag"] in (delay, BLOCK - delay), "workload peak lag is not the delay")
    write_burst("doppler", samples_a, samples_b)
    write_expect("workload", [search_words(config, 0, result)])


def exponent_case():
    """The right hypothesis 1 has the larger exponent and the smaller mantissa;
    a second search on the stored spectra repeats it alone."""
    frequency = round(TURN * 0.81 / BLOCK)
    step = round(TURN * 23.0 / BLOCK)
    delay = 141
    for seed in range(20, 60):
        samples_a, samples_b = doppler_pair(seed, 500, delay, frequency, 0, (delay - 3, 0.4), 80.0)
        config = {"grid_count": 2, "doppler_start": (frequency - step) & 0xFFFFFFFF, "doppler_step": step,
                  "rate_start": 0, "rate_step": 0, **detect(32, 16)}
        first = model_search(samples_a, samples_b, config)
        wrong, right = first["hypotheses"]
        if right["exp"] > wrong["exp"] and right["mant"] < wrong["mant"]:
            break
        print("exponent seed %d: right exp %d mant 0x%08x, wrong exp %d mant 0x%08x, next seed"
              % (seed, right["exp"], right["mant"], wrong["exp"], wrong["mant"]))
    else:
        sys.exit("gen_cases: no seed gives the right hypothesis the larger exponent and smaller mantissa")
    describe("exponent", first)
    check(first["best"]["index"] == 1, "the right hypothesis does not win the exponent case")

    again = {**config, "grid_count": 0, "doppler_start": frequency, "doppler_step": 0}
    second = model_search(samples_a, samples_b, again, spectra=first["spectra"])
    describe("spectra", second)
    for key in ("mant", "exp", "lag", "edge", "code"):
        check(second["best"][key] == right[key], "search on spectra differs from hypothesis 1 in " + key)
    check(second["ref_cycles"] < first["ref_cycles"], "search on spectra has no shorter reference")
    write_burst("exponent", samples_a, samples_b)
    write_expect("exponent", [search_words(config, 1, first), search_words(again, 0, second)])


def full_scale_case():
    """Identical full-scale channels at zero Doppler. Block scaling keeps
    every final spectrum component below 2^14, so four coherent blocks of
    one bin's power stay below 2^31; the tone brings them above 0.9 of it."""
    tone_bin = 37
    config = {"grid_count": 0, "doppler_start": 0, "doppler_step": 0,
              "rate_start": 0, "rate_step": 0, **detect(128, 8)}
    for seed in range(1, 40):
        samples_a, samples_b = full_scale_pair(seed, 1490.0, tone_bin, 700.0)
        result = model_search(samples_a, samples_b, config)
        peak = block_peak(samples_a, 0, tone_bin) / 2 ** result["a_exponent"][0]
        if 4 * peak * peak > 0.9 * 2 ** 31:
            break
    else:
        sys.exit("gen_cases: no seed brings the full-scale spectra to the accumulator limit")
    describe("full scale", result)
    print("full scale: tone bin magnitude about %.0f, four blocks of its power %.2f times 2^31"
          % (peak, 4 * peak * peak / 2 ** 31))
    check(result["best"]["lag"] == 0, "identical channels do not peak at lag 0")
    write_burst("full_scale", samples_a, samples_b)
    write_expect("full_scale", [search_words(config, 0, result)])


def capture_case():
    """Burst of the capture and reset runs, searched from samples and again
    from the spectra left after an abort."""
    delay = 77
    samples_a, samples_b = doppler_pair(3, 700, delay, 0, 0, (delay - 2, 0.6), 60.0)
    config = {"grid_count": 0, "doppler_start": 0, "doppler_step": 0,
              "rate_start": 0, "rate_step": 0, **detect(64, 16)}
    first = model_search(samples_a, samples_b, config)
    second = model_search(samples_a, samples_b, config, spectra=first["spectra"])
    describe("capture", first)
    check(first["best"]["lag"] in (delay, BLOCK - delay), "capture peak lag is not the delay")
    write_burst("capture", samples_a, samples_b)
    write_expect("capture", [search_words(config, 0, first), search_words(config, 0, second)])


def abort_case():
    """Abort in the third hypothesis of a search from samples, placed so that
    SEARCH_DONE comes exactly 10,000 cycles after the HYP_DONE of hypothesis 1.
    Both interrupts then cross into hclk at the same phase. The window is the
    one whose abort cycle lies closest to a whole number of hclk periods after
    the start, so that the abort write reaches the core at a known cycle."""
    from model.schedule import STOP_TAIL, search, search_cycles

    # seq_stop follows the abort by one cycle and SEARCH_DONE the pass end by one
    chosen = None
    for window in range(256):
        plain = search(3, window, True)
        hyp_done = [load + length for load, length in plain["spans"]]
        search_done = hyp_done[1] + 10000
        abort = search_done - STOP_TAIL - 2
        hclk_cycles = round(abort * CORE_PERIOD / HCLK_PERIOD)
        drift = abort * CORE_PERIOD - hclk_cycles * HCLK_PERIOD
        if chosen is None or abs(drift) < abs(chosen[-1]) - 1e-9:
            chosen = (window, hyp_done, abort, search_done, hclk_cycles, drift)

    window, hyp_done, abort, search_done, hclk_cycles, drift = chosen
    timing = search(3, window, True, abort)
    check(timing["done_cycle"] == search_done and len(timing["spans"]) == 2,
          "the abort at cycle %d does not end the search at cycle %d" % (abort, search_done))
    check(abs(drift) < 0.5, "abort cycle %d is %.3f ns from an hclk edge" % (abort, drift))
    print("abort      window %d, HYP_DONE at %s, abort at %d (%d hclk cycles, %.3f ns off), "
          "SEARCH_DONE at %d, leading-edge search %d cycles"
          % (window, hyp_done[:2], abort, hclk_cycles, drift, search_done, search_cycles(window)))

    words = [
        (3, "GRID_COUNT"),
        (64 | (window << 8), "DETECT"),
        (hyp_done[0], "HYP_DONE cycle of hypothesis 0"),
        (hyp_done[1], "HYP_DONE cycle of hypothesis 1"),
        (abort, "abort cycle"),
        (hclk_cycles, "hclk cycles from START to ABORT"),
        (search_done, "SEARCH_DONE cycle"),
    ]
    path = os.path.join(CASES, "abort_expect.hex")
    with open(path, "w") as out:
        out.write(HEADER + "\n")
        out.write("// cycles counted from the acceptance of START\n")
        for value, label in words:
            out.write("%08x  // %s\n" % (value, label))


def main():
    cases = {"workload": doppler_case, "exponent": exponent_case,
             "full_scale": full_scale_case, "capture": capture_case,
             "abort": abort_case}
    chosen = sys.argv[1:] or list(cases)
    for name in chosen:
        cases[name]()


if __name__ == "__main__":
    main()
