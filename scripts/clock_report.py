# ----------------------------------------------------------------------------
# clock_report.py  Clock tree summary by corner and its targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# ============================================================================
# Targets
# ============================================================================

CORNERS = ("slow", "typ", "fast")
CLOCKS = ("clk_core", "clk_smp", "hclk")

# Macro clock pins ahead of the mean clk_core register arrival at the slow
# corner, in ns, against the macro input hold of 1.05 ns
MACRO_LEAD_SLOW_NS = (0.5, 0.9)

# At the fast corner the lead must cover 0.41 - 0.19 + 0.05 ns of macro hold
MACRO_LEAD_FAST_NS = 0.27

# Extracted capacitance of each corner as sign-off scales it
CAPACITANCE_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

# The requirements set no skew target. Skew is reported here, and sign-off
# judges it where it counts, in slack and at the port registers.

# Clock pins of each macro, by its role in the floorplan
MACRO_PINS = {
    "bs0": ("A_CLK",),
    "bs1": ("A_CLK",),
    "bs2": ("A_CLK",),
    "bs3": ("A_CLK",),
    "fft0": ("A_CLK", "B_CLK"),
    "fft1": ("A_CLK", "B_CLK"),
    "acc_re": ("A_CLK", "B_CLK"),
    "acc_im": ("A_CLK", "B_CLK"),
}

NUMBER = r"(-?\d+\.\d+)"
CLOCK_ROW = re.compile(rf"^({'|'.join(CLOCKS)})\s+(\d+)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}$")
MACRO_ROW = re.compile(rf"^({'|'.join(MACRO_PINS)})\s+(CLK|A_CLK|B_CLK)\s+(\S+)\s+{NUMBER}\s+{NUMBER}$")
AREA_ROW = re.compile(rf"^(cells um2|macros um2|core um2|utilization)\s+{NUMBER}$")
SETTING_ROW = re.compile(r"^(database|liberty|parasitics|capacitance|clocks)\s+(\S.*)$")
HEADERS = (re.compile(r"^clock\s+registers\s"), re.compile(r"^macro\s+pin\s+instance\s"))


# ============================================================================
# Corner reports
# ============================================================================

def read_corner(path, corner, problems):
    values = {}
    if not os.path.exists(path):
        problems.append(f"{corner}: {path} is missing")
        return values
    with open(path) as handle:
        lines = handle.read().splitlines()
    title = re.compile(rf"^Clock tree of (\S+) at the {corner} corner$")
    for number, line in enumerate(lines, 1):
        line = line.strip()
        if not line or title.match(line) or any(header.match(line) for header in HEADERS):
            continue
        if match := CLOCK_ROW.match(line):
            clock = match[1]
            values[f"{clock}.registers"] = match[2]
            for key, value in zip(("min_ns", "mean_ns", "max_ns", "skew_ns"), match.groups()[2:]):
                values[f"{clock}.{key}"] = value
        elif match := MACRO_ROW.match(line):
            values[f"{match[1]}.{match[2]}.arrival_ns"] = match[4]
            values[f"{match[1]}.{match[2]}.lead_ns"] = match[5]
        elif match := AREA_ROW.match(line):
            values[match[1].replace(" um2", "_um2")] = match[2]
        elif match := SETTING_ROW.match(line):
            values[match[1]] = match[2].split()[0]
        else:
            problems.append(f"{corner}: unparsed line {number}: {line}")
    return values


def write_summary(report_dir, path, problems):
    columns = {corner: read_corner(os.path.join(report_dir, f"clock_{corner}.txt"), corner, problems)
               for corner in CORNERS}
    databases = {values["database"] for values in columns.values() if "database" in values}
    if len(databases) > 1:
        problems.append(f"corner reports come from different databases: {' '.join(sorted(databases))}")

    keys = ["parasitics", "capacitance", "clocks", "cells_um2", "macros_um2", "core_um2", "utilization"]
    for clock in CLOCKS:
        keys += [f"{clock}.{key}" for key in ("registers", "min_ns", "mean_ns", "max_ns", "skew_ns")]
    for role, pins in MACRO_PINS.items():
        for pin in pins:
            keys += [f"{role}.{pin}.arrival_ns", f"{role}.{pin}.lead_ns"]

    with open(path, "w") as handle:
        handle.write("Clock tree summary by corner\n\n")
        handle.write(f"database  {' '.join(sorted(databases)) or '-'}\n\n")
        handle.write(f"{'quantity':<24}" + "".join(f"{corner:>15}" for corner in CORNERS) + "\n")
        for key in keys:
            handle.write(f"{key:<24}" + "".join(f"{columns[corner].get(key, '-'):>15}" for corner in CORNERS) + "\n")


# ============================================================================
# Summary against targets
# ============================================================================

def judge(path, problems, margin):
    if not os.path.exists(path):
        problems.append(f"{path} is missing")
        return 0
    rows = {}
    corners = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or line == "Clock tree summary by corner" or fields[0] == "database":
            continue
        if fields[0] == "quantity":
            corners = fields[1:]
        elif corners and len(fields) == len(corners) + 1 and re.fullmatch(r"[\w.]+", fields[0]):
            rows[fields[0]] = dict(zip(corners, fields[1:]))
        else:
            problems.append(f"summary: unparsed line {number}: {line}")

    for corner in CORNERS:
        if corner not in corners:
            problems.append(f"corner {corner}: no column in the summary")

    def value(key, corner):
        text = rows.get(key, {}).get(corner, "-")
        if text == "-":
            problems.append(f"{key} at {corner}: missing")
            return None
        try:
            return float(text)
        except ValueError:
            problems.append(f"{key} at {corner}: not a number ({text})")
            return None

    checked = []
    for corner in CORNERS:
        clocks = rows.get("clocks", {}).get(corner, "-")
        if clocks != "propagated":
            problems.append(f"clocks at {corner}: {clocks}, no clock tree to judge")
        parasitics = rows.get("parasitics", {}).get(corner, "-")
        scale = value("capacitance", corner)
        if parasitics == "extracted" and scale is not None and abs(scale - CAPACITANCE_SCALE[corner]) > 1e-6:
            problems.append(f"capacitance at {corner}: x{scale}, sign-off scales it by x{CAPACITANCE_SCALE[corner]}")
        skew = value("clk_core.skew_ns", corner)
        if skew is not None:
            print(f"INFO  {'clk_core skew ' + corner:<24} {skew:8.3f} ns")
        for clock in CLOCKS:
            registers = value(f"{clock}.registers", corner)
            if registers is not None and registers < 1:
                problems.append(f"{clock} at {corner}: no register clock pins")
        for role, pins in MACRO_PINS.items():
            for pin in pins:
                lead = value(f"{role}.{pin}.lead_ns", corner)
                if corner == "slow" and lead is not None:
                    low, high = MACRO_LEAD_SLOW_NS
                    inside = min(lead - low, high - lead)
                    checked.append((f"{role}/{pin} lead slow", lead, f"{low} to {high}", inside))
                if corner == "fast" and lead is not None:
                    checked.append((f"{role}/{pin} lead fast", lead, f">= {MACRO_LEAD_FAST_NS}",
                                    lead - MACRO_LEAD_FAST_NS))

    # A level may ask for each lead to stay a margin inside its window
    misses = 0
    for name, figure, target, inside in checked:
        passed = inside >= margin - 1e-9
        print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {figure:8.3f} ns  target {target} ns"
              f"  inside by {inside:6.3f} ns")
        misses += not passed
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir", nargs="?", help="folder of the corner reports; the summary is written there")
    parser.add_argument("--summary", help="judge this summary only")
    parser.add_argument("--margin", type=float, default=0.0, help="ns that every macro lead keeps inside its window")
    arguments = parser.parse_args()

    problems = []
    if arguments.summary:
        summary = arguments.summary
    elif arguments.report_dir:
        summary = os.path.join(arguments.report_dir, "clock_summary.txt")
        write_summary(arguments.report_dir, summary, problems)
    else:
        parser.error("name the report folder or a summary")
    misses = judge(summary, problems, arguments.margin)

    for problem in problems:
        print(f"FAIL  {problem}")
    failures = misses + len(problems)
    print(f"clock_report: {'FAIL' if failures else 'PASS'} ({summary}, {failures} failures)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
