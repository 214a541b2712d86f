#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_check.py  Four-state reset check of the RTL under Icarus
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "reset", "xcor_reset_tb.sv")
TOP = "xcor_reset_tb"
TIMEOUT_S = 600
ICARUS_MAJOR = 13

CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def fail(message):
    print(f"FAIL reset_check: {message}")
    return 1


def kit_models(macros):
    """Cell and macro models, read from the PDK at run time."""
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise FileNotFoundError("PDK_ROOT is not set")
    reference = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(reference, "sg13g2_stdcell", "verilog", name) for name in CELL_MODELS]
    paths += [os.path.join(reference, "sg13g2_sram", "verilog", name + ".v") for name in macros]
    paths += [os.path.join(reference, "sg13g2_sram", "verilog", name) for name in SRAM_CORES]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise FileNotFoundError("missing kit model " + ", ".join(missing))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="design.json", help="design description, relative to --root")
    parser.add_argument("--root", default=ROOT, help="folder that the design's file list is relative to")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reset"))
    parser.add_argument("--bench", default=BENCH, help="reset bench, by default the revision A one")
    arguments = parser.parse_args()

    # Tools and inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} is not on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"version (\d+)", version)
    if not match or int(match.group(1)) < ICARUS_MAJOR:
        return fail(f"Icarus Verilog {ICARUS_MAJOR} or later is needed, found {version.splitlines()[:1]}")
    config_path = os.path.join(arguments.root, arguments.config)
    if not os.path.isfile(config_path):
        return fail(f"{config_path} is missing")
    with open(config_path) as handle:
        config = json.load(handle)
    sources = [os.path.join(arguments.root, path) for path in config["files"]]
    missing = [path for path in sources + [arguments.bench] if not os.path.isfile(path)]
    if missing:
        return fail("missing source " + ", ".join(missing))
    try:
        models = kit_models(config.get("macros", []))
    except FileNotFoundError as error:
        return fail(str(error))

    # Build
    arguments.work = os.path.abspath(arguments.work)
    os.makedirs(arguments.work, exist_ok=True)
    binary = os.path.join(arguments.work, "xcor_reset_tb.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", binary]
    command += [f"-I{os.path.join(arguments.root, path)}" for path in config.get("inc", [])]
    command += [arguments.bench] + sources + models
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(arguments.work, "compile.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in build.stderr.splitlines() if ": error:" in line or "error(s)" in line]
        for line in errors[:20]:
            print(line)
        return fail(f"iverilog exited with {build.returncode}, {len(errors)} error lines")

    # Run
    try:
        run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True,
                             timeout=TIMEOUT_S, cwd=arguments.work)
    except subprocess.TimeoutExpired:
        return fail(f"simulation ran past {TIMEOUT_S} s")
    with open(os.path.join(arguments.work, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    for line in lines:
        if line.startswith(("ERROR", "RESULT")):
            print(line)

    if run.returncode != 0:
        return fail(f"vvp exited with {run.returncode}")
    if "RESET PASS" not in lines or "RESET FAIL" in lines:
        return fail("the bench reported unknown outputs or wrong values")
    print("PASS reset_check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
