#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# trace_compare.py  RTL issue and hold trace against the cycle model
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import combiner, detector, early_exit, schedule  # noqa: E402

PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
LIB = os.path.join(PDK, "ihp-sg13g2", "libs.ref")
MODELS = [
    os.path.join(LIB, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
    os.path.join(LIB, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
    os.path.join(LIB, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(LIB, "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"),
]
MACRO_DIR = os.path.join(LIB, "sg13g2_sram/verilog")
MONITOR = "tb/xcor_trace_mon.sv"
PERIOD = "+period_ns=8.474"


# ----------------------------------------------------------------------------
# Bench description
# ----------------------------------------------------------------------------

def load_bench(config_path):
    """Top, files, defines and runs of the bench to trace."""
    with open(os.path.join(ROOT, config_path)) as handle:
        config = json.load(handle)
    bench = config.get("bench", config)
    if not bench:
        raise SystemExit("no bench in %s" % config_path)
    design = config.get("files", [])
    macros = config.get("macros", [])
    return {
        "top": bench["top"],
        "files": design + bench["files"],
        "inc": config.get("inc", []) + bench.get("inc", []),
        "defines": config.get("defines", []) + bench.get("defines", []) + bench.get("trace_defines", []),
        "plusargs": bench["plusargs"],
        "macros": [os.path.join(MACRO_DIR, name + ".v") for name in macros],
    }


def substitute(text):
    values = {"drain": combiner.DRAIN_CYCLES}
    for window in range(256):
        values["search_cycles_%d" % window] = detector.search_cycles(window)
    return text.format(**values)


def build(bench, work, monitor):
    target = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTITOP", "+define+FUNCTIONAL", "-Mdir", target, "-o", "trace_bench"]
    command += ["+define+" + substitute(define) for define in bench["defines"]]
    command += ["-I" + os.path.join(ROOT, path) for path in bench["inc"]]
    command += [os.path.join(ROOT, path) for path in bench["files"]]
    command += [os.path.join(ROOT, path) for path in monitor]
    for library in bench["macros"] + MODELS:
        command += ["-v", library]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit("build of the traced bench failed")
    return os.path.join(target, "trace_bench")


# ----------------------------------------------------------------------------
# Trace parsing and comparison
# ----------------------------------------------------------------------------

START = re.compile(r"XTRACE start grid=(\d+) window=(\d+) apass=(\d)")
LINE = re.compile(r"XTRACE (\d+) (issue|hold) (\d+) (\d+)")
ABORT = re.compile(r"XTRACE abort (\d+)")
DONE = re.compile(r"XTRACE done (\d+) ref=(\d+) hyp=(\d+)")
RESET = re.compile(r"XTRACE reset (\d+)")
RECORD = re.compile(r"XTRACE record (\d+) (\d+) code=(\d+) enable=(\d+) threshold=(\d+)")
EXIT = re.compile(r"XTRACE exit (\d+)")


def searches(text):
    found = []
    for line in text.splitlines():
        match = START.search(line)
        if match:
            found.append({"grid": int(match.group(1)), "window": int(match.group(2)),
                          "apass": match.group(3) == "1", "trace": [], "abort": None, "done": None,
                          "reset": None, "records": [], "exit": None})
            continue
        if not found:
            continue
        match = LINE.search(line)
        if match:
            found[-1]["trace"].append((int(match.group(1)), match.group(2),
                                       int(match.group(3)), int(match.group(4))))
            continue
        match = ABORT.search(line)
        if match and found[-1]["abort"] is None:
            found[-1]["abort"] = int(match.group(1))
            continue
        match = DONE.search(line)
        if match:
            found[-1]["done"] = tuple(int(value) for value in match.groups())
            continue
        match = RESET.search(line)
        if match:
            found[-1]["reset"] = int(match.group(1))
            continue
        match = RECORD.search(line)
        if match:
            found[-1]["records"].append(tuple(int(value) for value in match.groups()))
            continue
        match = EXIT.search(line)
        if match:
            found[-1]["exit"] = int(match.group(1))
    return found


def compare(search, revision_b=False):
    if revision_b:
        exit_index = early_exit.exit_hypothesis([line[1:] for line in search["records"]])
        model = early_exit.search(search["grid"], search["window"], search["apass"], search["abort"],
                                  exit_index)
    else:
        model = schedule.search(search["grid"], search["window"], search["apass"], search["abort"])
    rtl = search["trace"]
    expected = model["trace"]

    # A core reset cuts the search short, so only the cycles before it compare
    if search["reset"] is not None:
        expected = [line for line in expected if line[0] < search["reset"]]
        rtl = [line for line in rtl if line[0] < search["reset"]]
    for position, (got, want) in enumerate(zip(rtl, expected)):
        if got != want:
            return "line %d: rtl %s, model %s" % (position, got, want)
    if len(rtl) != len(expected):
        extra = rtl[len(expected)] if len(rtl) > len(expected) else expected[len(rtl)]
        return "rtl has %d lines, model %d, first unmatched %s" % (len(rtl), len(expected), extra)

    # Revision B also places every comparison and the rise of the exit stop
    if revision_b:
        records = [line[0] for line in search["records"]]
        expected = model["record_cycles"]
        stop = model["stop_cycle"]
        if search["reset"] is not None:
            records = [cycle for cycle in records if cycle < search["reset"]]
            expected = [cycle for cycle in expected if cycle < search["reset"]]
            stop = stop if stop is not None and stop < search["reset"] else None
        if records != expected:
            return "comparison cycles: rtl %s, model %s" % (records, expected)
        if search["exit"] != stop:
            return "exit stop from cycle: rtl %s, model %s" % (search["exit"], stop)
    if search["reset"] is not None:
        return None
    if search["done"] is None:
        return "search did not end"
    done = (model["done_cycle"], model["ref_cycles"], model["hyp_cycles_max"])
    if search["done"] != done:
        return "end cycle, ref_cycles, hyp_cycles_max: rtl %s, model %s" % (search["done"], done)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="design.json",
                        help="design.json, or a unit bench description of the same form")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "trace"))
    parser.add_argument("--log", help="compare an existing run log instead of running")
    parser.add_argument("--monitor", nargs="+", default=[MONITOR], help="monitors compiled beside the bench")
    parser.add_argument("--early-exit", action="store_true",
                        help="revision B: check the early-exit comparisons and stop as well")
    arguments = parser.parse_args()

    if arguments.log:
        logs = [(arguments.log, open(arguments.log).read())]
    else:
        bench = load_bench(arguments.config)
        os.makedirs(arguments.work, exist_ok=True)
        binary = build(bench, arguments.work, arguments.monitor)
        logs = []
        for plusargs in bench["plusargs"]:
            command = [binary] + substitute(plusargs).split() + [PERIOD]
            result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
            logs.append((substitute(plusargs), result.stdout))

    failures = 0
    compared = 0
    for name, text in logs:
        found = searches(text)
        if "BENCH FAIL" in text:
            print("FAIL %s: the bench reported a failure" % name)
            failures += 1
        if not found:
            if re.search(r"^BENCH PASS$", text, re.MULTILINE):
                print("ok   %s: no search in this run" % name)
            else:
                print("FAIL %s: no trace and no BENCH PASS" % name)
                failures += 1
            continue
        for index, search in enumerate(found):
            problem = compare(search, arguments.early_exit)
            compared += 1
            details = "grid %d, window %d, A passes %s, abort %s" % (
                search["grid"], search["window"], search["apass"], search["abort"])
            if arguments.early_exit:
                details += ", exit stop %s" % search["exit"]
            label = "%s search %d (%s, %d lines)" % (name, index, details, len(search["trace"]))
            if problem:
                print("FAIL %s: %s" % (label, problem))
                failures += 1
            else:
                print("ok   %s" % label)

    if compared == 0:
        print("FAIL no search was traced")
        failures += 1
    print("trace comparison: %d run(s), %d search(es), %d failure(s)" % (len(logs), compared, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
