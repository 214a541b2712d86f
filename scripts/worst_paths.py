# ----------------------------------------------------------------------------
# worst_paths.py  Worst sign-off paths for the run records
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = {"setup": "slow_1p08V_125C", "hold": "fast_1p32V_m40C"}
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")


def read_paths(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    paths = []
    current = None
    for line in lines:
        if line.startswith("Startpoint: "):
            current = {"start": line[12:].strip(), "end": None, "group": None}
        elif current is None:
            continue
        elif line.startswith("Endpoint: "):
            current["end"] = line[10:].strip()
        elif line.startswith("Path Group: "):
            current["group"] = line[12:].strip()
        elif match := SLACK.match(line):
            if current["end"] is None:
                raise ValueError(f"{path}: a path without an endpoint before '{line.strip()}'")
            current["slack"] = float(match[1])
            paths.append(current)
            current = None
    if current is not None:
        raise ValueError(f"{path}: the last path has no slack line")
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_out", help="output folder of a sign-off run")
    parser.add_argument("--count", type=int, default=3)
    arguments = parser.parse_args()

    failures = 0
    for mode in ("func", "shift"):
        for check, corner in CORNERS.items():
            report = os.path.join(arguments.signoff_out, "timing", mode, corner, f"{check}.rpt")
            try:
                paths = read_paths(report)
            except (OSError, ValueError) as error:
                print(f"FAIL  {mode} {check}: {error}")
                failures += 1
                continue
            if not paths:
                print(f"FAIL  {mode} {check}: no path in {report}")
                failures += 1
                continue
            print(f"{mode} {check} at {corner}")
            for path in sorted(paths, key=lambda path: path["slack"])[:arguments.count]:
                print(f"  {path['slack']:8.4f}  {path['start']}")
                print(f"  {'':8}  -> {path['end']}  ({path['group']})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
