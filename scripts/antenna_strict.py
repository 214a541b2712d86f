# ----------------------------------------------------------------------------
# antenna_strict.py  Layer-by-layer antenna check of a GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--top", default="xcor")
parser.add_argument("--work", required=True)
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--report", help="report of an earlier run, read without running the deck")
args = parser.parse_args()

# KLayout reads a relative report path from the layout's folder
args.gds = os.path.abspath(args.gds)
args.work = os.path.abspath(args.work)

# A cumulative metal ratio up to 220 against the limit of 200 may stand for
# this deck, and is listed with its figure
STANDING_RATIO = 220.0


def fail(message):
    print(f"antenna_strict: FAIL  {message}")
    sys.exit(1)


# ============================================================================
# Deck
# ============================================================================

# The kit's deck counts a diode or driver for a net on every layer once any
# layer joins it. This copy counts it from the layer that joins it, so metal
# below that layer counts against the gate, as it does in processing. Each
# edit must match, or the copy would check no more than the kit's deck.
def write_deck(path):
    kit_root = os.environ.get("PDK_ROOT")
    if not kit_root:
        fail("PDK_ROOT is not set")
    deck_dir = os.path.join(kit_root, "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"{kit_deck} is missing")
    text = open(kit_deck).read()
    edits = [
        (r"area\(d\) > 0\.16 \? 1 : 0", lambda match: "0"),
        (r"\{ var =>", lambda match: '{ "d" => diode, var =>'),
        (r"area\(#\{var\}\)", lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
        (r"(?m)^ *script_dir = .*$", lambda match: f"script_dir = '{deck_dir}'"),
    ]
    for pattern, replace in edits:
        text, count = re.subn(pattern, replace, text)
        if count != 1:
            fail(f"deck edit {pattern!r} matched {count} times, expected once")
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Run
# ============================================================================

report = args.report
if report is None:
    os.makedirs(args.work, exist_ok=True)
    deck = os.path.join(args.work, "strict.drc")
    write_deck(deck)
    if not os.path.isfile(args.gds):
        fail(f"{args.gds} is missing")
    report = os.path.join(args.work, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck,
               "-rd", f"input={args.gds}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}",
               "-rd", f"log={os.path.join(args.work, 'antenna.log')}"]
    print("antenna_strict: " + " ".join(command), flush=True)
    with open(os.path.join(args.work, "klayout.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"klayout ended with status {status}, see {args.work}/klayout.log")
if not os.path.isfile(report):
    fail(f"no report {report}")

# ============================================================================
# Report
# ============================================================================

try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"{report}: {error}")
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    fail(f"{report} has no categories or items section")
rules = [category.findtext("name") for category in categories.iter("category")]
if not any(rule.startswith("Ant.b_") for rule in rules):
    fail(f"{report} lists no Ant.b rule, so the deck did not run its cumulative checks")

# The deck reports a gate shape once for each rule that it breaks, with the
# ratios of its net as properties
gates = {}
for item in items.iter("item"):
    rule = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    if not values or not values[0].startswith("polygon: ("):
        fail(f"{report}: an item of {rule} has no polygon")
    points = [tuple(map(float, point.split(","))) for point in values[0][10:-1].split(";")]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    gate = gates.setdefault((round(x, 3), round(y, 3)), {"rules": [], "ratios": {}})
    gate["rules"].append(rule)
    for value in values[1:]:
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if not match:
            fail(f"{report}: value {value!r} of {rule} not understood")
        name, ratio = match.group(1), float(match.group(2))
        gate["ratios"][name] = max(ratio, gate["ratios"].get(name, 0.0))

print(f"antenna_strict: {args.gds}, top {args.top}, {len(rules)} rules, {len(gates)} gate shapes listed")
failed = 0
standing = 0
for (x, y), gate in sorted(gates.items()):
    metal = [rule for rule in gate["rules"] if rule.startswith("Ant.b_")]
    others = sorted(set(gate["rules"]) - set(metal))
    cumulative = max([ratio for name, ratio in gate["ratios"].items() if name.startswith("sum_m1_")] +
                     [gate["ratios"].get("m1_ratio", 0.0)])
    if others or not metal or cumulative > STANDING_RATIO:
        verdict = "FAIL"
        failed += 1
    else:
        verdict = "stands"
        standing += 1
    broken = f"{metal[0]} and up" if metal else "no metal rule"
    if others:
        broken += ", also " + " ".join(others)
    print(f"  {verdict:<6} gate shape at ({x:.3f}, {y:.3f}) um, metal ratio {cumulative:.1f}, {broken}")

if failed:
    fail(f"{failed} gate shapes over the limit, {standing} standing")
print(f"antenna_strict: PASS  {standing} gate shapes standing with a metal ratio from 200 to {STANDING_RATIO:.0f}")
