#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# comb_check.py  Combiner bench run and comparison with the model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import combiner  # noqa: E402

CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
SRAMS = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"


def simulate(build):
    cells = os.path.join(os.environ["PDK_ROOT"], CELLS)
    srams = os.path.join(os.environ["PDK_ROOT"], SRAMS)
    sources = [
        os.path.join(ROOT, "tests/unit/comb_tb.sv"),
        os.path.join(ROOT, "rtl/xcor_combiner.sv"),
        os.path.join(ROOT, "rtl/xcor_sram_tp512x32.sv"),
        os.path.join(ROOT, "rtl/xcor_clock_gate.sv"),
        os.path.join(srams, "RM_IHPSG13_2P_512x32_c2_bm_bist.v"),
        os.path.join(srams, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(cells, "sg13g2_udp.v"),
    ]
    binary = os.path.join(build, "comb_tb.vvp")
    subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-o", binary, "-s", "comb_tb"] + sources,
                   check=True, stderr=subprocess.DEVNULL)
    run = subprocess.run(["vvp", "-n", binary, "+dir=" + build],
                         capture_output=True, text=True, check=True)
    problems = [line for line in run.stdout.splitlines() if "ERROR" in line or "wraps" in line]
    for line in problems[:5]:
        print(line)
    finished = [line for line in run.stdout.splitlines() if "finished" in line]
    print(finished[0] if finished else "bench did not finish")
    return bool(finished) and not problems and "finished, 0 errors" in run.stdout


def to_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def from_word(word):
    return signed(word >> 16, 16), signed(word & 0xFFFF, 16)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def full_scale(rng):
    if rng.random() < 0.05:
        return (-32768, -32768)
    return tuple(rng.choice((-1, 1)) * rng.randint(30000, 32767) for _ in range(2))


def make_case(build, rng, corrupt):
    # A spectra near full scale; B of hypothesis 1 equals A (DR-03)
    a_bins = [[full_scale(rng) for _ in range(512)] for _ in range(4)]
    a_exp = [9, 9, 9, 9]
    hypotheses = []

    # Random bins; the B exponents move the sum up by 31, then give a
    # product shift of 34 (saturated) and of 18
    blocks = []
    for block, b_exp in enumerate((0, 31, 0, 16)):
        scale = rng.choice((100, 3000, 32767))
        bins = [(rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1)) for _ in range(512)]
        blocks.append((bins, b_exp))
    hypotheses.append(blocks)

    # Identical full-scale channels at zero Doppler
    hypotheses.append([(a_bins[block], 9) for block in range(4)])

    # An empty block 0 at a higher exponent, then unit bins, so the sums
    # stay below 2^12 and the inverse input is shifted left
    blocks = [([(0, 0)] * 512, 4)]
    for block in range(1, 4):
        bins = [(0, 0)] * 512
        for k in rng.sample(range(512), 20):
            bins[k] = (rng.choice((-1, 1)), rng.choice((-1, 0, 1)))
        blocks.append((bins, 0))
    hypotheses.append(blocks)

    # All zero
    hypotheses.append([([(0, 0)] * 512, 2) for _ in range(4)])

    with open(os.path.join(build, "comb_store.hex"), "w") as out:
        for block in range(4):
            for k in range(512):
                out.write("%08x%08x\n" % (to_word(*a_bins[block][k]), rng.getrandbits(32)))
    with open(os.path.join(build, "comb_b.hex"), "w") as out:
        for blocks in hypotheses:
            for bins, _ in blocks:
                out.write("".join("%08x\n" % to_word(*v) for v in bins))
    with open(os.path.join(build, "comb_exp.hex"), "w") as out:
        for blocks in hypotheses:
            for block, (_, b_exp) in enumerate(blocks):
                out.write("%04x\n" % ((a_exp[block] << 8) | b_exp))
    with open(os.path.join(build, "comb_settings.hex"), "w") as out:
        out.write("%08x\n%08x\n" % (len(hypotheses), 1 if corrupt else 0))
    return a_bins, a_exp, hypotheses


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(build, a_bins, a_exp, hypotheses):
    sums = {}
    drains = {}
    norms = {}
    sources = {}
    for line in open(os.path.join(build, "comb_out.log")):
        fields = line.split()
        if fields[0] == "SUM":
            h, block, k = map(int, fields[1:4])
            sums[(h, block, k)] = (signed(int(fields[4], 16), 32), signed(int(fields[5], 16), 32))
        elif fields[0] == "DRAIN":
            drains[(int(fields[1]), int(fields[2]))] = int(fields[3])
        elif fields[0] == "NORM":
            norms[int(fields[1])] = int(fields[2])
        elif fields[0] == "SRC":
            h, n = int(fields[1]), int(fields[2])
            sources[(h, n)] = (from_word(int(fields[3], 16)), from_word(int(fields[4], 16)))

    errors = 0
    largest = 0
    for h, blocks in enumerate(hypotheses):
        accumulator = combiner.Accumulator()
        for block, (bins, b_exp) in enumerate(blocks):
            accumulator.add_block(block, bins, b_exp, a_bins[block], a_exp[block])
            for k in range(512):
                expected = (accumulator.sum_re[k], accumulator.sum_im[k])
                largest = max(largest, abs(expected[0]), abs(expected[1]))
                if sums.get((h, block, k)) != expected:
                    errors += 1
                    if errors < 5:
                        print("sum mismatch h %d block %d bin %d: %s, model %s"
                              % (h, block, k, sums.get((h, block, k)), expected))
            if drains.get((h, block)) != combiner.DRAIN_CYCLES:
                errors += 1
                print("drain h %d block %d: %s cycles, model %d"
                      % (h, block, drains.get((h, block)), combiner.DRAIN_CYCLES))
        bins, exponent = accumulator.load()
        if norms.get(h) != exponent:
            errors += 1
            print("norm_exponent h %d: %s, model %d" % (h, norms.get(h), exponent))
        for n in range(256):
            if sources.get((h, n)) != (bins[n], bins[n + 256]):
                errors += 1
                if errors < 10:
                    print("source mismatch h %d n %d: %s, model %s"
                          % (h, n, sources.get((h, n)), (bins[n], bins[n + 256])))
        print("hypothesis %d: norm_exponent %d, shift %d" % (h, exponent, accumulator.normalization()))
    expected_lines = len(hypotheses) * (4 * 512 + 256)
    if len(sums) + len(sources) != expected_lines:
        errors += 1
        print("FAIL: %d compared lines, %d expected" % (len(sums) + len(sources), expected_lines))
    print("largest sum magnitude 2^%.3f" % (largest.bit_length() - 1 + (largest / (1 << (largest.bit_length() - 1)) - 1)))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "unit", "comb"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="preload sums near 2^31 before block 1, which must fail")
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    rng = random.Random(args.seed)
    a_bins, a_exp, hypotheses = make_case(args.build, rng, args.corrupt)
    bench_ok = simulate(args.build)
    errors = compare(args.build, a_bins, a_exp, hypotheses)
    if not bench_ok:
        errors += 1
    print("PASS" if errors == 0 else "FAIL (%d)" % errors)
    return 0 if errors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
