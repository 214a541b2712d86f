#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fft_run.py  FFT engine bench against the bit-exact model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model import fft, schedule  # noqa: E402

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIB = os.path.join(PDK, "ihp-sg13g2", "libs.ref")
SOURCES = [
    "rtl/xcor_fft.sv",
    "rtl/xcor_fft_issue.sv",
    "rtl/xcor_fft_twiddle.sv",
    "rtl/xcor_fft_butterfly.sv",
    "rtl/xcor_sram_tp256x32.sv",
    "rtl/xcor_clock_gate.sv",
    "tests/unit/fft_tb.sv",
]
MODELS = [
    os.path.join(LIB, "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"),
    os.path.join(LIB, "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
    os.path.join(LIB, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
    os.path.join(LIB, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
]


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def random_block(generator, limit):
    return [(generator.randint(-limit, limit), generator.randint(-limit, limit))
            for _ in range(512)]


def tone_block(amplitude, frequency):
    import math
    return [(int(amplitude * math.cos(2 * math.pi * frequency * n / 512)),
             int(amplitude * math.sin(2 * math.pi * frequency * n / 512)))
            for n in range(512)]


def extreme_block(generator):
    return [(generator.choice((-8191, 8191)), generator.choice((-8191, 8191)))
            for _ in range(512)]


def passes(seed):
    generator = random.Random(seed)
    return [
        # kind, block, comb_busy cycles, stop offset, samples
        (0, 0, 0, 0, random_block(generator, 2047)),
        (0, 3, 0, 0, tone_block(8191, 37)),
        (1, 1, 0, 0, random_block(generator, 3)),
        (1, 2, 0, 0, extreme_block(generator)),
        (2, 0, 25, 0, random_block(generator, 8191)),
        (2, 0, 0, 0, tone_block(6000, 200)),
        (2, 0, 3, 0, [(8191 if n == 0 else 0, -8191 if n == 0 else 0) for n in range(512)]),
        (1, 0, 0, 700, random_block(generator, 2047)),
        (0, 1, 0, 1, random_block(generator, 2047)),
        (2, 0, 30, 12, random_block(generator, 2047)),
        (1, 3, 0, 515, random_block(generator, 2047)),
        (1, 0, 0, 0, random_block(generator, 8191)),
    ]


def word(sample):
    i, q = sample
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def write_stimulus(path, plan):
    lines = ["// fft_run.py stimulus", "%08x" % len(plan)]
    for kind, block, comb, stop, samples in plan:
        lines += ["%08x" % ((kind << 4) | block), "%08x" % comb, "%08x" % stop, "00000000"]
        lines += ["%08x" % word(sample) for sample in samples]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def build(work, width):
    target = os.path.join(work, "obj_w%d" % width)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "fft_tb", "-GFFT_WIDTH=%d" % width,
               "+define+FUNCTIONAL", "-Mdir", target, "-o", "fft_tb"]
    command += [os.path.join(ROOT, source) for source in SOURCES] + MODELS
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-4000:] + result.stderr[-4000:])
        raise SystemExit("build failed at FFT_WIDTH %d" % width)
    return os.path.join(target, "fft_tb")


def parse(text):
    sections = []
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "P":
            sections.append({"trace": [], "sink": [], "abin": [], "memory": [], "done": None})
        elif fields[0] == "T":
            sections[-1]["trace"].append((int(fields[1]), fields[2], int(fields[3]), int(fields[4])))
        elif fields[0] == "S":
            sections[-1]["sink"].append((int(fields[1]), int(fields[2]), int(fields[3], 16), int(fields[4], 16)))
        elif fields[0] == "A":
            sections[-1]["abin"].append((int(fields[1]), int(fields[2]), int(fields[3], 16)))
        elif fields[0] == "M":
            sections[-1]["memory"].append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
        elif fields[0] == "D":
            sections[-1]["done"] = (int(fields[1]), int(fields[2]))
    return sections


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_pass(index, entry, section, width):
    kind, block, comb, stop, samples = entry
    errors = []
    release = comb + 1 if comb else 0
    timing = schedule.Pass(kind, 0, release, stop if stop else None)

    for position, (got, expected) in enumerate(zip(section["trace"], timing.trace)):
        if got != expected:
            errors.append("trace line %d: bench %s, model %s" % (position, got, expected))
            break
    if len(section["trace"]) != len(timing.trace):
        errors.append("trace length: bench %d, model %d" % (len(section["trace"]), len(timing.trace)))
    if section["done"] is None or section["done"][0] != timing.done:
        errors.append("pass_done at %s, model %d" % (section["done"], timing.done))
    if stop:
        return errors

    natural, exponent, _ = fft.fft_block(samples, kind == 2, width)
    expected = {k: word(value) for k, value in enumerate(natural)}
    if section["done"][1] != exponent:
        errors.append("pass_exponent %d, model %d" % (section["done"][1], exponent))

    if kind == 0:
        got = {}
        for abin_block, address, data in section["abin"]:
            if abin_block != block:
                errors.append("A bin block %d, expected %d" % (abin_block, block))
                break
            got[address] = data
        if len(section["abin"]) != 512 or section["sink"]:
            errors.append("kind A: %d bin writes, %d sink outputs" % (len(section["abin"]), len(section["sink"])))
    else:
        got = {}
        for k0, k1, x0, x1 in section["sink"]:
            got[k0] = x0
            got[k1] = x1
        if len(section["sink"]) != 256 or section["abin"]:
            errors.append("%d sink outputs, %d bin writes" % (len(section["sink"]), len(section["abin"])))
    for k in range(512):
        if got.get(k) != expected[k]:
            errors.append("bin %d: bench %s, model %08x" % (k, None if got.get(k) is None else "%08x" % got[k], expected[k]))
            break

    if kind == 2:
        banks = fft.memory_image(natural)
        if len(section["memory"]) != 256:
            errors.append("memory image has %d rows" % len(section["memory"]))
        for row, data0, data1 in section["memory"]:
            if (data0, data1) != (word(banks[0][row]), word(banks[1][row])):
                errors.append("memory row %d: bench %08x %08x, model %08x %08x" % (
                    row, data0, data1, word(banks[0][row]), word(banks[1][row])))
                break
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "fft_unit"))
    parser.add_argument("--widths", default="14,16,18")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    plan = passes(arguments.seed)
    stimulus = os.path.join(arguments.work, "stimulus.hex")
    write_stimulus(stimulus, plan)

    failures = 0
    checks = 0
    for width in [int(value) for value in arguments.widths.split(",")]:
        binary = build(arguments.work, width)
        result = subprocess.run([binary, "+stimulus=" + stimulus], capture_output=True, text=True)
        if "END" not in result.stdout or re.search(r"FAIL|Error|Assertion", result.stdout + result.stderr):
            print("FFT_WIDTH %d: bench did not finish cleanly" % width)
            print((result.stdout + result.stderr)[-2000:])
            failures += 1
            continue
        sections = parse(result.stdout)
        if len(sections) != len(plan):
            print("FFT_WIDTH %d: %d passes seen, %d planned" % (width, len(sections), len(plan)))
            failures += 1
            continue
        for index, (entry, section) in enumerate(zip(plan, sections)):
            checks += 1
            errors = check_pass(index, entry, section, width)
            label = "FFT_WIDTH %d pass %d kind %d stop %d" % (width, index, entry[0], entry[3])
            if errors:
                failures += 1
                print("FAIL %s: %s" % (label, "; ".join(errors[:3])))
            else:
                print("ok   %s" % label)

    print("%d passed, %d failed" % (checks - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
