#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# det_check.py  Detector bench run and comparison with the model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import detector  # noqa: E402

CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


def simulate(build):
    cells = os.path.join(os.environ["PDK_ROOT"], CELLS)
    sources = [
        os.path.join(ROOT, "tests/unit/det_tb.sv"),
        os.path.join(ROOT, "rtl/xcor_detector.sv"),
        os.path.join(ROOT, "rtl/xcor_clock_gate.sv"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(cells, "sg13g2_udp.v"),
    ]
    binary = os.path.join(build, "det_tb.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "det_tb"] + sources,
                   check=True, stderr=subprocess.DEVNULL)
    run = subprocess.run(["vvp", "-n", binary, "+dir=" + build],
                         capture_output=True, text=True, check=True)
    problems = [line for line in run.stdout.splitlines() if "ERROR" in line]
    for line in problems[:5]:
        print(line)
    finished = [line for line in run.stdout.splitlines() if "finished" in line]
    print(finished[0] if finished else "bench did not finish")
    return bool(finished) and not problems and "finished, 0 errors" in run.stdout


def to_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def bitrev9(value):
    return int("{:09b}".format(value)[::-1], 2)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def noise(rng, scale):
    return [(rng.randint(-scale, scale), rng.randint(-scale, scale)) for _ in range(512)]


def pulse(samples, t, amplitude):
    samples[t % 512] = (amplitude, -amplitude // 2)


def make_cases(rng):
    cases = []

    def add(samples, fraction, window, gap=1, random_gaps=False, norm=5, pass_exp=7, label=None):
        cases.append(dict(samples=samples, fraction=fraction, window=window, gap=gap,
                          random_gaps=random_gaps, norm=norm, pass_exp=pass_exp, label=label))

    # Direct path and weaker earlier path
    samples = noise(rng, 300)
    pulse(samples, 200, 20000)
    pulse(samples, 185, 9000)
    add(samples, 64, 40)

    # Peak near time 0, so the window wraps
    samples = noise(rng, 300)
    pulse(samples, 3, 15000)
    pulse(samples, 500, 8000)
    add(samples, 32, 20, gap=3)

    # Equal powers: delivery order bitrev9(t) decides
    samples = noise(rng, 100)
    first, second = 300, 6
    assert bitrev9(first) < bitrev9(second)
    samples[first] = (12000, 5000)
    samples[second] = (5000, 12000)
    add(samples, 128, 17)

    # Equal powers within one delivery pair
    samples = noise(rng, 100)
    samples[bitrev9(40)] = (-7000, 3000)
    samples[bitrev9(41)] = (3000, 7000)
    add(samples, 200, 9, random_gaps=True)

    # All zero, full-scale corner, window limits, fraction limits
    add([(0, 0)] * 512, 100, 10, norm=-10, pass_exp=0)
    samples = noise(rng, 30000)
    samples[77] = (-32768, -32768)
    add(samples, 255, 255, norm=60, pass_exp=16)
    add(noise(rng, 1000), 0, 0)
    add(noise(rng, 1000), 0, 13)
    add(noise(rng, 2), 255, 254, norm=-12, pass_exp=0)
    add(noise(rng, 1), 128, 1, gap=2)

    # Random cases
    for _ in range(30):
        samples = noise(rng, rng.choice((1, 50, 3000, 32767)))
        for _ in range(rng.randint(0, 4)):
            pulse(samples, rng.randrange(512), rng.randint(1000, 32767))
        add(samples, rng.randrange(256), rng.randrange(256), gap=rng.randint(1, 6),
            random_gaps=rng.random() < 0.3, norm=rng.randint(-13, 84), pass_exp=rng.randint(0, 16))

    # Two hypotheses on different scales: amplitude 15,000 at exponent sum 10
    # beats amplitude 5,000 at exponent sum 11, although its sum is smaller
    samples = noise(rng, 40)
    samples[150] = (9000, 12000)
    add(samples, 64, 16, norm=4, pass_exp=6, label="strong")
    samples = noise(rng, 40)
    samples[310] = (3000, -4000)
    add(samples, 64, 16, norm=3, pass_exp=8, label="weak")
    return cases


def write_cases(build, cases):
    with open(os.path.join(build, "det_samples.hex"), "w") as out:
        for case in cases:
            out.write("".join("%08x\n" % to_word(*s) for s in case["samples"]))
    with open(os.path.join(build, "det_settings.hex"), "w") as out:
        for case in cases:
            out.write("%08x\n" % ((case["random_gaps"] << 24) | (case["gap"] << 16)
                                  | (case["window"] << 8) | case["fraction"]))
    with open(os.path.join(build, "det_exponents.hex"), "w") as out:
        for case in cases:
            out.write("%04x\n" % (((case["norm"] & 0xFF) << 8) | case["pass_exp"]))
    with open(os.path.join(build, "det_count.hex"), "w") as out:
        out.write("%08x\n" % len(cases))


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def check_model():
    # The code never decreases as the power grows
    errors = 0
    previous = -1
    for exp in range(0, 110):
        for top in range(4):
            code = detector.peak_code((4 + top) << 29, exp)
            if code < previous:
                errors += 1
            previous = code

    # Exponent first, then mantissa, and a tie keeps the earlier result
    strong = dict(mant=0x90000000, exp=60)
    weak = dict(mant=0xF0000000, exp=59)
    if not detector.better(strong, weak) or detector.better(weak, strong):
        errors += 1
    if detector.better(dict(strong), strong) or not detector.better(weak, None):
        errors += 1
    if not detector.better(dict(mant=0x80000000, exp=-20), dict(mant=0, exp=-32768)):
        errors += 1
    if errors:
        print("FAIL: peak code or ordering rule")
    return errors


def read_results(build):
    results = {}
    for line in open(os.path.join(build, "det_out.log")):
        fields = line.split()
        c = int(fields[1])
        exp = int(fields[5], 16)
        results[c] = dict(cycles=int(fields[2]), reads=int(fields[3]), mant=int(fields[4], 16),
                          exp=exp - 0x10000 if exp & 0x8000 else exp, code=int(fields[6], 16),
                          lag=int(fields[7]), edge=int(fields[8]))
    return results


def compare(build, cases, offset):
    errors = 0
    results = read_results(build)
    for c, case in enumerate(cases):
        expected = detector.detect(case["samples"], case["norm"] + case["pass_exp"] + offset,
                                   case["fraction"], case["window"])
        expected["cycles"] = detector.search_cycles(case["window"])
        expected["reads"] = (case["window"] + 1) // 2 + 1
        got = results.get(c)
        if got != expected:
            errors += 1
            if errors < 6:
                print("case %d (window %d, fraction %d): %s, model %s"
                      % (c, case["window"], case["fraction"], got, expected))
        if expected["cycles"] > case["window"] / 2 + 12:
            errors += 1
            print("case %d: search longer than window/2 + 12" % c)
    edges_before = sum(1 for c in results if results[c]["edge"] != results[c]["lag"])
    print("compared %d cases, %d with the edge before the peak" % (len(results), edges_before))
    if len(results) != len(cases):
        errors += 1
        print("FAIL: %d results for %d cases" % (len(results), len(cases)))
    return errors


def check_scales(build, cases):
    """Peak power on a common scale and the best-hypothesis rule."""
    errors = 0
    results = read_results(build)
    labelled = {case["label"]: (c, case) for c, case in enumerate(cases) if case["label"]}
    reported = {}
    for label, (c, case) in labelled.items():
        got = results.get(c)
        if got is None:
            print("FAIL: no result for the %s hypothesis" % label)
            return 1
        exponent = case["norm"] + case["pass_exp"]
        power = max(i * i + q * q for i, q in case["samples"]) << (2 * exponent)
        if got["mant"] << max(got["exp"] - 31, 0) >> max(31 - got["exp"], 0) != power:
            errors += 1
            print("FAIL: %s hypothesis reports 0x%08x x 2^(%d - 31), the peak power is %d"
                  % (label, got["mant"], got["exp"], power))
        reported[label] = (got, power, exponent)

    strong, strong_power, strong_sum = reported["strong"]
    weak, weak_power, weak_sum = reported["weak"]
    if not (strong_power > weak_power and strong_sum < weak_sum):
        errors += 1
        print("FAIL: the scale cases no longer pit a smaller exponent sum against a weaker peak")
    if not detector.better(strong, weak) or detector.better(weak, strong):
        errors += 1
        print("FAIL: exponent %d mantissa 0x%08x does not beat exponent %d mantissa 0x%08x"
              % (strong["exp"], strong["mant"], weak["exp"], weak["mant"]))
    if strong["code"] <= weak["code"]:
        errors += 1
        print("FAIL: peak code 0x%02x of the stronger peak is not above 0x%02x"
              % (strong["code"], weak["code"]))
    print("scale cases: exponent %d mantissa 0x%08x code 0x%02x against exponent %d mantissa 0x%08x code 0x%02x"
          % (strong["exp"], strong["mant"], strong["code"], weak["exp"], weak["mant"], weak["code"]))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "det"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exponent-offset", type=int, default=0,
                        help="shift the model's exponent, which must fail")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    rng = random.Random(args.seed)
    cases = make_cases(rng)
    write_cases(args.build, cases)
    errors = check_model()
    bench_ok = simulate(args.build)
    errors += compare(args.build, cases, args.exponent_offset)
    errors += check_scales(args.build, cases)
    if not bench_ok:
        errors += 1
    print("PASS" if errors == 0 else "FAIL (%d)" % errors)
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
