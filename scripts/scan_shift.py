#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan chain table check and shift simulation
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "scan", "xcor_scan_tb.sv")
TOP = "xcor_scan_tb"
ICARUS_MAJOR = 13
TIMEOUT_S = 3600

CHAIN_CLOCKS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core",
                4: "clk_core", 5: "clk_core", 6: "clk_smp", 7: "hclk"}
BALANCED = range(6)
BALANCE_LIMIT = 0.10
SYNC_FIRST_STAGE = "sync_meta"

# Shift cycles beyond the longest chain, and single-domain cycles after them
EXTRA_CYCLES = 64
DOMAIN_ONLY = 16
SEED = 20

SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdfrbpq?_\d+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
PLAIN_SEQUENTIAL = re.compile(r"^\s*(sg13g2_(?:dfrbp|sdfbbp|dlh|dll)\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
CELL_MODELS = ["sg13g2_stdcell.v", "sg13g2_udp.v"]
SRAM_MODELS = ["RM_IHPSG13_1P_512x64_c2_bm_bist.v", "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
               "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


class CheckFailed(Exception):
    pass


def plain(name):
    """Instance name without Verilog or Tcl escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


# ============================================================================
# Chain table
# ============================================================================

def read_chains(path):
    chains = {}
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                problems.append(f"line {number} is not chain, position, clock and instance: {line.strip()}")
                continue
            chain, position, clock, instance = int(fields[0]), int(fields[1]), fields[2], plain(fields[3])
            chains.setdefault(chain, {"clock": set(), "flops": {}})
            chains[chain]["clock"].add(clock)
            if position in chains[chain]["flops"]:
                problems.append(f"line {number}: chain {chain} position {position} appears twice")
            chains[chain]["flops"][position] = instance
    ordered = {}
    for chain, entry in sorted(chains.items()):
        positions = sorted(entry["flops"])
        if positions != list(range(len(positions))):
            problems.append(f"chain {chain}: positions are not 0 to {len(positions) - 1} without gaps")
        ordered[chain] = {"clock": entry["clock"], "flops": [entry["flops"][p] for p in positions]}
    return ordered, problems


def check_table(chains, netlist_flops):
    """Table against the planned chains and against the netlist's scan flops."""
    problems = []
    if sorted(chains) != sorted(CHAIN_CLOCKS):
        problems.append(f"chains {sorted(chains)}, planned {sorted(CHAIN_CLOCKS)}")
    for chain, entry in chains.items():
        planned = CHAIN_CLOCKS.get(chain)
        if entry["clock"] != {planned}:
            problems.append(f"chain {chain} is listed on {sorted(entry['clock'])}, planned on {planned}")
        if entry["flops"] and SYNC_FIRST_STAGE in entry["flops"][-1]:
            problems.append(f"chain {chain} ends on a synchronizer first stage {entry['flops'][-1]}")

    # Every scan flop in exactly one place
    seen = {}
    for chain, entry in chains.items():
        for position, instance in enumerate(entry["flops"]):
            if instance in seen:
                problems.append(f"{instance} is in chain {seen[instance][0]} position {seen[instance][1]} "
                                f"and in chain {chain} position {position}")
            else:
                seen[instance] = (chain, position)
    unknown = sorted(set(seen) - set(netlist_flops))
    missing = sorted(set(netlist_flops) - set(seen))
    for instance in unknown[:10]:
        problems.append(f"{instance} is not a scan flop of the netlist")
    for instance in missing[:10]:
        problems.append(f"scan flop {instance} is in no chain")
    if len(unknown) > 10 or len(missing) > 10:
        problems.append(f"{len(unknown)} listed flops not in the netlist, {len(missing)} scan flops in no chain")

    lengths = [len(chains[chain]["flops"]) for chain in BALANCED if chain in chains]
    if lengths:
        spread = max(lengths) - min(lengths)
        if spread > BALANCE_LIMIT * max(lengths):
            problems.append(f"clk_core chains range from {min(lengths)} to {max(lengths)} flops, "
                            f"more than {BALANCE_LIMIT:.0%} of the longest")
    return problems


# ============================================================================
# Bench
# ============================================================================

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    flops = {}
    for match in SCAN_FLOP.finditer(text):
        flops[plain(match.group(2))] = (match.group(1), match.group(2).strip())
    others = [f"{plain(match.group(2))} ({match.group(1)})" for match in PLAIN_SEQUENTIAL.finditer(text)]
    return text, flops, others


def escaped(spelling):
    return spelling if spelling.startswith("\\") else "\\" + spelling


def write_bench_files(work, chains, netlist_text, netlist_flops):
    longest = max(len(entry["flops"]) for entry in chains.values())
    shift_cycles = longest + EXTRA_CYCLES
    pattern_length = shift_cycles + DOMAIN_ONLY + 1

    with open(os.path.join(work, "xcor_scan_chains.svh"), "w") as handle:
        handle.write(f"localparam int MAX_LENGTH     = {longest};\n")
        handle.write(f"localparam int SHIFT_CYCLES   = {shift_cycles};\n")
        handle.write(f"localparam int PATTERN_LENGTH = {pattern_length};\n\n")
        handle.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
        for chain, entry in sorted(chains.items()):
            handle.write(f"    {chain}: return {len(entry['flops'])};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n")

    # Probe bit p of a chain is the Q pin of the flop in position p
    with open(os.path.join(work, "xcor_scan_probes.svh"), "w") as handle:
        for chain, entry in sorted(chains.items()):
            pins = [f"dut.{escaped(netlist_flops[name][1])} .Q" for name in reversed(entry["flops"])]
            pad = longest - len(pins)
            if pad:
                pins.insert(0, f"{pad}'b0")
            handle.write(f"assign probe[{chain}] = {{\n  " + ",\n  ".join(pins) + "\n};\n")

    # Walking 1, walking 0, then pseudo-random bits, for every chain
    generator = random.Random(SEED)
    walking = [0] * 8 + [1] + [0] * 23 + [1] * 8 + [0] + [1] * 23
    with open(os.path.join(work, "pattern.txt"), "w") as handle:
        for step in range(pattern_length):
            bits = [walking[step] if step < len(walking) else generator.randint(0, 1) for _ in range(8)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Zero-delay flops behind clock buffers of unequal depth would take the
    # new value of their neighbour, so every scan flop's outputs are delayed
    # by 50 ps in a wrapper. The netlist copy instantiates the wrappers.
    masters = sorted({master for master, _ in netlist_flops.values()})
    with open(os.path.join(work, "scan_flop_wrappers.v"), "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for master in masters:
            has_qn = master.startswith("sg13g2_sdfrbp_")
            outputs = "output Q, output Q_N" if has_qn else "output Q"
            handle.write(f"\nmodule delayed_{master} ({outputs}, input CLK, input D, input RESET_B, "
                         f"input SCD, input SCE);\n")
            handle.write("  wire q_cell;\n")
            if has_qn:
                handle.write("  wire q_n_cell;\n")
                handle.write(f"  {master} u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), "
                             ".RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));\n")
                handle.write("  assign #0.05 Q_N = q_n_cell;\n")
            else:
                handle.write(f"  {master} u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), "
                             ".SCD(SCD), .SCE(SCE));\n")
            handle.write("  assign #0.05 Q = q_cell;\nendmodule\n")
    copy = SCAN_FLOP.sub(lambda match: match.group(0).replace(match.group(1), "delayed_" + match.group(1), 1),
                         netlist_text)
    with open(os.path.join(work, "netlist.v"), "w") as handle:
        handle.write(copy)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailed("PDK_ROOT is not set")
    reference = os.path.join(pdk, "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(reference, "sg13g2_stdcell", "verilog", name) for name in CELL_MODELS]
    paths += [os.path.join(reference, "sg13g2_sram", "verilog", name) for name in SRAM_MODELS]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckFailed("missing kit model " + ", ".join(missing))
    return paths


def simulate(work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckFailed(f"{tool} is not on PATH")
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    match = re.search(r"version (\d+)", version)
    if not match or int(match.group(1)) < ICARUS_MAJOR:
        raise CheckFailed(f"Icarus Verilog {ICARUS_MAJOR} or later is needed")

    binary = os.path.join(work, "xcor_scan_tb.vvp")
    if os.path.exists(binary):
        os.remove(binary)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TOP, "-o", binary, f"-I{work}", BENCH,
               os.path.join(work, "scan_flop_wrappers.v"), os.path.join(work, "netlist.v")] + kit_models()
    build = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in build.stderr.splitlines() if ": error:" in line or "error(s)" in line]
        for line in errors[:10]:
            print(line)
        raise CheckFailed(f"iverilog exited with {build.returncode}")

    try:
        run = subprocess.run(["vvp", "-n", binary, f"+pattern={os.path.join(work, 'pattern.txt')}"],
                             capture_output=True, text=True, timeout=TIMEOUT_S, cwd=work)
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"simulation ran past {TIMEOUT_S} s")
    with open(os.path.join(work, "run.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or "DONE xcor_scan_tb" not in run.stdout:
        raise CheckFailed(f"simulation did not finish, vvp exited with {run.returncode}")
    return run.stdout


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="stitched Verilog netlist")
    parser.add_argument("--chains", required=True, help="chain table written by the scan stage")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan"))
    arguments = parser.parse_args()

    try:
        for path in (arguments.netlist, arguments.chains, BENCH):
            if not os.path.isfile(path):
                raise CheckFailed(f"{path} is missing")
        print(f"netlist {arguments.netlist}")
        print(f"chains  {arguments.chains}")

        chains, problems = read_chains(arguments.chains)
        netlist_text, netlist_flops, unscanned = read_netlist(arguments.netlist)
        if not netlist_flops:
            raise CheckFailed("the netlist has no scan flops")
        problems += [f"{name} is a flop or latch without scan" for name in unscanned[:10]]
        problems += check_table(chains, netlist_flops)
        for problem in problems:
            print(f"ERROR {problem}")
        if problems:
            raise CheckFailed(f"chain table rejected, {len(problems)} errors")
        print(f"table   {sum(len(entry['flops']) for entry in chains.values())} flops in "
              f"{len(chains)} chains, {len(netlist_flops)} scan flops in the netlist")

        arguments.work = os.path.abspath(arguments.work)
        os.makedirs(arguments.work, exist_ok=True)
        write_bench_files(arguments.work, chains, netlist_text, netlist_flops)
        output = simulate(arguments.work)
    except CheckFailed as error:
        print(f"FAIL scan_shift: {error}")
        return 1

    # Results by chain, with the first mismatches named
    for line in output.splitlines():
        match = re.match(r"MISMATCH (.*) chain (\d+) position (\d+) (.*)$", line)
        if match:
            chain, position = int(match.group(2)), int(match.group(3))
            instance = chains[chain]["flops"][position]
            print(f"MISMATCH {match.group(1)} chain {chain} position {position} {instance} {match.group(4)}")
        elif line.startswith("MISMATCH"):
            print(line)

    results = {}
    for match in re.finditer(r"^CHAIN (\d+) length (\d+) shifts (\d+) flop_mismatches (\d+) "
                             r"out_checked (\d+) out_mismatches (\d+)$", output, re.M):
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

    print(f"{'chain':<6} {'clock':<9} {'length':>6} {'shifts':>6} {'flop errors':>11} "
          f"{'outputs checked':>15} {'output errors':>13}  result")
    failed = 0
    for chain, entry in sorted(chains.items()):
        if chain not in results:
            print(f"{chain:<6} {CHAIN_CLOCKS[chain]:<9} {len(entry['flops']):>6}  no result")
            failed += 1
            continue
        length, shifts, flop_errors, checked, out_errors = results[chain]
        passed = flop_errors == 0 and out_errors == 0 and checked >= EXTRA_CYCLES
        failed += not passed
        print(f"{chain:<6} {CHAIN_CLOCKS[chain]:<9} {length:>6} {shifts:>6} {flop_errors:>11} "
              f"{checked:>15} {out_errors:>13}  {'pass' if passed else 'FAIL'}")

    if failed:
        print(f"FAIL scan_shift: {failed} of {len(chains)} chains")
        return 1
    print(f"PASS scan_shift: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
