#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rot_check.py  Rotator bench run and comparison with the model
# ----------------------------------------------------------------------------

import argparse
import cmath
import math
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import nco  # noqa: E402

CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

# Full-scale corners, left out of the derotation check
EXTREMES = {5: (-2048, -2048), 700: (2047, -2048), 1500: (-2048, 2047)}


def simulate(build):
    cells = os.path.join(os.environ["PDK_ROOT"], CELLS)
    sources = [
        os.path.join(ROOT, "tests/unit/rot_tb.sv"),
        os.path.join(ROOT, "rtl/xcor_rotator.sv"),
        os.path.join(ROOT, "rtl/xcor_nco.sv"),
        os.path.join(ROOT, "rtl/xcor_clock_gate.sv"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(cells, "sg13g2_udp.v"),
    ]
    binary = os.path.join(build, "rot_tb.vvp")
    subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "rot_tb"] + sources,
                   check=True, stderr=subprocess.DEVNULL)
    run = subprocess.run(["vvp", "-n", binary, "+dir=" + build],
                         capture_output=True, text=True, check=True)
    for line in run.stdout.splitlines():
        if line.startswith("ERROR") or "finished" in line:
            print(line)
    return "finished, 0 errors" in run.stdout


def to_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def from_word(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i), (q - 0x10000 if q & 0x8000 else q)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def make_case(build, rng):
    hypotheses = [(rng.getrandbits(32), rng.getrandbits(32)),
                  (0x00C49BA6, 0xFFFFF3A1)]

    # B carries A with the second hypothesis's chirp, so only the right
    # phase order brings it back
    freq, rate = hypotheses[1]
    phases = nco.phase_words(freq, rate)
    samples_a = []
    samples_b = []
    for n in range(2048):
        a = complex(rng.gauss(0, 600), rng.gauss(0, 600))
        b = a * cmath.exp(2j * math.pi * phases[n] / 2 ** 32)
        clip = lambda v: max(-2048, min(2047, int(round(v))))
        samples_a.append((clip(a.real), clip(a.imag)))
        samples_b.append((clip(b.real), clip(b.imag)))
    for n in EXTREMES:
        samples_b[n] = EXTREMES[n]

    with open(os.path.join(build, "rot_store.hex"), "w") as out:
        for a, b in zip(samples_a, samples_b):
            out.write("%08x%08x\n" % (to_word(*a), to_word(*b)))
    with open(os.path.join(build, "rot_freq.hex"), "w") as out:
        out.write("".join("%08x\n" % h[0] for h in hypotheses))
    with open(os.path.join(build, "rot_rate.hex"), "w") as out:
        out.write("".join("%08x\n" % h[1] for h in hypotheses))
    return hypotheses, samples_a, samples_b


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def single_state_phases(freq, rate):
    # Wrong reference: one NCO stepping in request order 0, 256, 1, 257, ...
    words = nco.phase_words(freq, rate)
    order = []
    for block in range(4):
        for n in range(256):
            order += [512 * block + n, 512 * block + n + 256]
    return {index: words[k] for k, index in enumerate(order)}


def compare(build, hypotheses, samples_a, samples_b, wrong_order):
    errors = 0
    checked = {"PHASE": 0, "A": 0, "B": 0}
    hypothesis = -1
    previous_block = 3
    lines = open(os.path.join(build, "rot_out.log")).read().split("\n")
    recovered = []
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PHASE":
            block, index = int(fields[1]), int(fields[2])
            if block == 0 and index == 0 and previous_block == 3:
                hypothesis += 1
                words = nco.phase_words(*hypotheses[hypothesis])
                if wrong_order:
                    words = single_state_phases(*hypotheses[hypothesis])
            previous_block = block
            n = 512 * block + index
            got = (int(fields[3], 16), int(fields[4], 16))
            if got != (words[n], words[n + 256]):
                errors += 1
                if errors < 5:
                    print("phase mismatch block %d n %d: %08x %08x, model %08x %08x"
                          % (block, index, got[0], got[1], words[n], words[n + 256]))
            checked["PHASE"] += 1
            continue
        kind, block, index = int(fields[1]), int(fields[2]), int(fields[3])
        got = (from_word(int(fields[4], 16)), from_word(int(fields[5], 16)))
        n = 512 * block + index
        if kind == 0:
            expected = (samples_a[n], samples_a[n + 256])
            checked["A"] += 1
        else:
            expected = (nco.rotate(samples_b[n], words[n]),
                        nco.rotate(samples_b[n + 256], words[n + 256]))
            checked["B"] += 1
            if hypothesis == 1:
                recovered += [(got[k], samples_a[m]) for k, m in enumerate((n, n + 256))
                              if m not in EXTREMES]
        if got != expected:
            errors += 1
            if errors < 5:
                print("output mismatch kind %d block %d n %d: %s, model %s"
                      % (kind, block, index, got, expected))
        for value in got:
            if max(abs(value[0]), abs(value[1])) >= 1 << 13:
                errors += 1
                print("component not below 2^13 at block %d n %d" % (block, index))

    # Physical check: derotated B against twice A
    signal = sum(abs(complex(*a)) ** 2 for _, a in recovered)
    residue = sum(abs(complex(*r) / 2 - complex(*a)) ** 2 for r, a in recovered)
    ratio = 10 * math.log10(signal / max(residue, 1e-9)) if recovered else 0.0
    print("checked %d phase pairs, %d A pairs, %d B pairs; recovered A at %.1f dB"
          % (checked["PHASE"], checked["A"], checked["B"], ratio))
    if checked != {"PHASE": 2048, "A": 256, "B": 2048}:
        print("FAIL: wrong number of compared lines")
        errors += 1
    if ratio < 40:
        print("FAIL: derotated B does not match A")
        errors += 1
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "rot"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong-order", action="store_true",
                        help="compare against a single-state NCO, which must fail")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    rng = random.Random(args.seed)
    hypotheses, samples_a, samples_b = make_case(args.build, rng)
    bench_ok = simulate(args.build)
    errors = compare(args.build, hypotheses, samples_a, samples_b, args.wrong_order)
    if not bench_ok:
        errors += 1
    print("PASS" if errors == 0 else "FAIL (%d)" % errors)
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
