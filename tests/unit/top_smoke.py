#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_smoke.py  Top-level smoke run against the reference model
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)

from model.xcor_model import run_search  # noqa: E402

DELAY = 37
SEED = 5


def stimulus():
    generator = random.Random(SEED)
    channel_a = [(generator.choice((-900, 900)), generator.choice((-900, 900))) for _ in range(2048)]
    channel_b = []
    for n in range(2048):
        source = channel_a[n - DELAY] if n >= DELAY else (0, 0)
        noise = (generator.randint(-60, 60), generator.randint(-60, 60))
        channel_b.append((source[0] // 2 + noise[0], source[1] // 2 + noise[1]))
    return channel_a, channel_b


def write_files(out, channel_a, channel_b, config):
    os.makedirs(out, exist_ok=True)
    samples = os.path.join(out, "samples.hex")
    with open(samples, "w") as handle:
        handle.write("// top_smoke.py: A I, A Q, B I, B Q, 12 bits each\n")
        for a, b in zip(channel_a, channel_b):
            word = 0
            for part in (a[0], a[1], b[0], b[1]):
                word = (word << 12) | (part & 0xFFF)
            handle.write(f"{word:012x}\n")
    settings = os.path.join(out, "config.hex")
    with open(settings, "w") as handle:
        handle.write("// top_smoke.py: grid, Doppler start and step, rate start and step, fraction, window\n")
        for key in ("grid_count", "doppler_start", "doppler_step", "rate_start", "rate_step", "fraction", "window"):
            handle.write(f"{config[key] & 0xFFFFFFFF:08x}\n")
    return samples, settings


def build(out):
    pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
    cells = [f"{pdk}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{pdk}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
    macros = [f"{pdk}/sg13g2_sram/verilog/{name}.v" for name in (
        "RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_core_behavioral_bm_bist",
        "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist",
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")]
    rtl = sorted(os.path.join(ROOT, "rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl")))
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD", "+define+FUNCTIONAL", "--top-module", "top_smoke_tb",
               "--Mdir", os.path.join(out, "obj"), "-o", "sim",
               os.path.join(ROOT, "tests", "unit", "top_smoke_tb.sv")] + rtl + cells + macros
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(out, "obj", "sim")


def expected_registers(result):
    best = result["best"]
    last = result["hypotheses"][-1]

    def group(entry):
        return [entry["index"], entry["mant"] & 0xFFFFFFFF, entry["exp"] & 0xFFFFFFFF,
                (entry["lag"] & 0x1FF) | ((entry["edge"] & 0x1FF) << 16), entry["code"] & 0xFF]

    registers = {0x030: result["ref_cycles"], 0x034: result["hyp_cycles_max"]}
    for offset, value in zip((0x040, 0x044, 0x048, 0x04C, 0x050), group(best)):
        registers[offset] = value
    for offset, value in zip((0x060, 0x064, 0x068, 0x06C, 0x070), group(last)):
        registers[offset] = value
    exponents = result["a_exponent"]
    registers[0x080] = sum((exponents[block] & 0x1F) << (8 * block) for block in range(4))
    return registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "top_smoke"))
    arguments = parser.parse_args()

    channel_a, channel_b = stimulus()
    config = dict(grid_count=0, doppler_start=0, doppler_step=0, rate_start=0, rate_step=0,
                  fraction=96, window=40)
    samples, settings = write_files(arguments.out, channel_a, channel_b, config)
    result = run_search(channel_a, channel_b, config, fft_width=14)

    simulator = build(arguments.out)
    run = subprocess.run([simulator, f"+samples={samples}", f"+config={settings}"],
                         capture_output=True, text=True, check=False)
    print(run.stdout, end="")
    if "DONE top_smoke_tb" not in run.stdout:
        print("FAIL top_smoke: bench did not finish")
        return 1

    seen = {}
    statuses = []
    for line in run.stdout.splitlines():
        match = re.match(r"RESULT (\S+) (\d+)$", line)
        if not match:
            continue
        if match.group(1) == "status":
            statuses.append(int(match.group(2)))
        elif match.group(1) == "burst_count":
            seen["burst_count"] = int(match.group(2))
        else:
            seen[int(match.group(1), 16)] = int(match.group(2))

    failures = []
    if seen.get("burst_count") != 2048:
        failures.append(f"BURST_COUNT {seen.get('burst_count')}, expected 2048")
    if statuses != [2 << 1, 3 << 1]:
        failures.append(f"STATUS after capture and search {statuses}, expected [4, 6]")
    for offset, value in sorted(expected_registers(result).items()):
        if seen.get(offset) != value:
            failures.append(f"register {offset:03x} is {seen.get(offset)}, model {value}")

    for failure in failures:
        print("FAIL:", failure)
    print("FAIL top_smoke" if failures else "PASS top_smoke")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
