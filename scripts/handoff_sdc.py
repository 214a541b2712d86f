# ----------------------------------------------------------------------------
# handoff_sdc.py  Constraints of one mode and corner for the views
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

# ============================================================================
# Flow constructs
# ============================================================================

# The project's constraints read the layout through the sign-off command's
# procedures and two flow variables. The views replace each construct by
# what it gives on the routed block at one corner.
BANNER = re.compile(r"^# (\S+\.sdc)\s+(\S.*)$")
TREE_BLOCK = re.compile(r"^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$")
TEST_BLOCK = re.compile(r"^if \{!\[info exists ::flow_test_free\] \|\| !\$::flow_test_free\} \{$")
SOURCE = re.compile(r"^source \S*/sdc\.tcl$")
REFERENCE = re.compile(r"^set (\w+) +\[at_mean_arrival (\w+)\]$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay)( +)\{\*\}\$(\w+)( +)-(max|min) +(-?[0-9.]+)( +)(\S.*)$")
FORBIDDEN = re.compile(r"::|\bsource\b|at_mean_arrival|mean_clock_arrival|\{\*\}|\binfo\b|\bif\b|\$::")

CORNER_NAMES = {"slow": "slow corner", "typ": "typical corner", "fast": "fast corner"}


def read_clocks(path):
    clocks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                sys.exit(f"handoff_sdc: {path} line {number} unparsed: {line.rstrip()}")
            clock, pin, early, late = fields
            clocks[clock] = (pin, float(early), float(late))
    if not clocks:
        sys.exit(f"handoff_sdc: {path} names no clock")
    return clocks


def comment_start(lines):
    # Index of the contiguous comment block that ends the list
    index = len(lines)
    while index > 0 and lines[index - 1].startswith("#"):
        index -= 1
    return index


def reference_comment(clocks, corner):
    lines = [
        "# Port delays count from the mean clock arrival at the block's registers,",
        f"# not from the clock pin. At the {CORNER_NAMES[corner]} the register nearest that",
        "# mean is reached at the times below after the clock pin, on the early and",
        "# late path of the 5% derate. Every delay below includes that arrival, the",
        "# late time in a -max delay and the early time in a -min delay. An input",
        "# delay adds it and an output delay subtracts it.",
        "#",
        f"#   {'clock':<10} {'early ns':>9} {'late ns':>9}  register clock pin",
    ]
    for clock, (pin, early, late) in clocks.items():
        lines.append(f"#   {clock:<10} {early:9.3f} {late:9.3f}  {pin}")
    return lines


def delay_value(command, side, budget, early, late):
    arrival = late if side == "max" else early
    return budget + arrival if command == "set_input_delay" else budget - arrival


# ============================================================================
# Transform
# ============================================================================

def transform(source_path, corner, clocks):
    with open(source_path) as handle:
        source = handle.read().splitlines()

    output = []
    references = {}
    block = None
    for number, line in enumerate(source, 1):
        if block is not None:
            if line == "}":
                block = None
                continue
            if not line and output and not output[-1]:
                continue
            output.append(line[2:] if line.startswith("  ") else line)
            continue

        if match := BANNER.match(line):
            name = os.path.basename(source_path).replace(".sdc", f"_{corner}.sdc")
            output.append(f"# {name}  {match[2]}, {CORNER_NAMES[corner]}")
            continue
        if TREE_BLOCK.match(line):
            block = "tree"
            continue
        if TEST_BLOCK.match(line):
            # The comment above explains the flow's own setting, not the mode
            del output[comment_start(output):]
            block = "test"
            continue
        if SOURCE.match(line):
            start = comment_start(output)
            del output[start:]
            output.extend(reference_comment(clocks, corner))
            continue
        if match := REFERENCE.match(line):
            variable, clock = match[1], match[2]
            if clock not in clocks:
                sys.exit(f"handoff_sdc: {source_path} line {number}: no arrival of {clock}")
            references[variable] = clock
            continue
        if match := DELAY.match(line):
            command, gap, variable, gap2, side, budget, gap3, rest = match.groups()
            if variable not in references:
                sys.exit(f"handoff_sdc: {source_path} line {number}: ${variable} is no clock reference")
            clock = references[variable]
            pin, early, late = clocks[clock]
            value = delay_value(command, side, float(budget), early, late)
            output.append(f"{command}{gap}-clock {clock}{gap2}-{side} {value:.3f}{gap3}{rest}")
            continue
        output.append(line)

    if block is not None:
        sys.exit(f"handoff_sdc: {source_path}: the {block} block is not closed")

    # Nothing of the flow may remain outside comments
    for number, line in enumerate(output, 1):
        code = line.split("#", 1)[0]
        if FORBIDDEN.search(code):
            sys.exit(f"handoff_sdc: line {number} of the output still reads the flow: {line}")
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the project's constraints of one mode")
    parser.add_argument("--corner", required=True, choices=sorted(CORNER_NAMES))
    parser.add_argument("--clocks", required=True, help="clock, register clock pin, early and late arrival in ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    clocks = read_clocks(arguments.clocks)
    lines = transform(arguments.sdc, arguments.corner, clocks)
    note = [
        "",
        f"# Written by scripts/handoff_sdc.py from {arguments.sdc} for the views.",
        "# It needs no file or procedure outside the views and the kit's Liberty.",
    ]
    # The note follows the banner's closing rule
    lines[3:3] = note
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_sdc: {arguments.out}")


if __name__ == "__main__":
    main()
