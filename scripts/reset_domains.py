#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_domains.py  Reset-domain crossing check of a gate netlist
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# A flop may be cleared asynchronously only by the reset of its own clock
# domain. Another domain's reset reaches it through a reset flag, whose catch
# flops are the only ones that take a foreign reset on their pins.
OWN_RESET = {
    "clk_core": "rst_core_n",
    "clk_smp":  "rst_smp_n",
    "hclk":     "hresetn",
}
CATCH = ".u_catch."
FLAG_SYNC = ".u_seen_sync."

# The synchronizer bypass puts test_mode into every reset cone
TEST_PORTS = {"test_mode"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL reset_domains: {message}")
    return 1


# ============================================================================
# Liberty
# ============================================================================

def read_liberty(path):
    """Pins, functions, flop and clock-gate attributes at cell level only."""
    cells = {}
    stack = []
    cell = pin = None
    group_open = re.compile(r'\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')
    for line in open(path):
        line = re.sub(r"/\*.*?\*/", "", line)
        group = group_open.match(line)
        if group:
            stack.append(group.group(1))
            if stack == ["library", "cell"]:
                cell = {"pins": {}, "functions": {}, "ff": {}, "gating": False, "clock_pin": None,
                        "state": False}
                cells[group.group(2).strip(' "')] = cell
            elif len(stack) == 3 and stack[1] == "cell":
                pin = group.group(2).strip(' "') if group.group(1) == "pin" else None
                if group.group(1) in ("latch", "statetable"):
                    cell["state"] = True
        elif "{" in line:
            raise CheckError(f"unreadable Liberty line: {line.strip()}")
        else:
            setting = attribute.match(line)
            if setting and len(stack) >= 2 and stack[1] == "cell":
                key, value = setting.group(1), setting.group(2).strip()
                if len(stack) == 2 and key == "clock_gating_integrated_cell":
                    cell["gating"] = True
                elif len(stack) == 3 and stack[2] == "pin" and pin is not None:
                    if key == "direction":
                        cell["pins"][pin] = value
                    elif key == "function":
                        cell["functions"][pin] = value
                    elif key == "clock_gate_clock_pin" and value == "true":
                        cell["clock_pin"] = pin
                elif len(stack) == 3 and stack[2] == "ff":
                    cell["ff"][key] = value
        for _ in range(line.count("}")):
            stack.pop()
    return {name: classify(cell) for name, cell in cells.items()}


def classify(cell):
    inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
    outputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "output")
    kind = "other"
    clock = None
    asynchronous = []
    if cell["ff"]:
        kind = "flop"
        clock = cell["ff"].get("clocked_on")
        for key in ("clear", "preset"):
            asynchronous += re.findall(r"\w+", cell["ff"].get(key, ""))
    elif cell["gating"]:
        kind = "gate"
        clock = cell["clock_pin"]
    elif outputs and not inputs and all(cell["functions"].get(pin) in ("0", "1") for pin in outputs):
        kind = "tie"
    elif outputs and not cell["state"] and all(pin in cell["functions"] for pin in outputs):
        kind = "buffer" if len(inputs) == 1 else "logic"
    return {"kind": kind, "inputs": inputs, "outputs": outputs, "clock": clock, "async": asynchronous}


# ============================================================================
# Netlist
# ============================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s\w])")
COMMENT = re.compile(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", re.S)


def tokenize(text):
    return [escaped or plain for escaped, plain in TOKEN.findall(COMMENT.sub(" ", text))]


def statements(tokens, top):
    """Statements of module top, split at semicolons."""
    start = None
    for index in range(len(tokens) - 1):
        if tokens[index] == "module" and tokens[index + 1] == top:
            start = index
            break
    if start is None:
        raise CheckError(f"module {top} not found")
    statement = []
    for token in tokens[start:]:
        if token == "endmodule":
            return
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    raise CheckError(f"module {top} has no endmodule")


def split_commas(tokens):
    parts, depth, current = [], 0, []
    for token in tokens:
        if token in ("{", "[", "("):
            depth += 1
        elif token in ("}", "]", ")"):
            depth -= 1
        if token == "," and depth == 0:
            parts.append(current)
            current = []
        else:
            current.append(token)
    parts.append(current)
    return parts


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if not width or re.search(r"[xXzZ?]", digits):
        raise CheckError(f"constant {token} is not a sized 0/1 value")
    number = int(digits, base)
    return [f"'{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def expand(tokens, ranges):
    """Bit names of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{" and tokens[-1] == "}":
        return [bit for part in split_commas(tokens[1:-1]) for bit in expand(part, ranges)]
    if len(tokens) == 1 and "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) == 1:
        if name not in ranges:
            return [name]
        high, low = ranges[name]
    elif len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        high = low = int(tokens[2])
    elif len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        high, low = int(tokens[2]), int(tokens[4])
    else:
        raise CheckError("unreadable expression " + " ".join(tokens))
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path, top, cells, macros):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    ranges = {}
    inputs = set()
    instances = []
    drivers = {}

    def drive(net, driver):
        if net.startswith("'"):
            raise CheckError(f"{driver[0]} drives a constant")
        if net in drivers or net in inputs:
            raise CheckError(f"net {net} has more than one driver")
        drivers[net] = driver

    for statement in statements(tokens, top):
        keyword = statement[0]
        if keyword == "module":
            continue

        # Declarations
        if keyword in ("input", "output", "inout", "wire"):
            names = statement[1:]
            span = None
            if names and names[0] == "[":
                span = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if span:
                    ranges[name] = span
                if keyword == "input":
                    inputs.update(expand([name], ranges))
            continue

        # Assignments
        if keyword == "assign":
            equal = statement.index("=")
            left = expand(statement[1:equal], ranges)
            right = expand(statement[equal + 1:], ranges)
            if len(left) != len(right):
                raise CheckError("assign of unequal widths to " + " ".join(statement[1:equal]))
            for target, source in zip(left, right):
                drive(target, ("assign", source))
            continue

        # Cell instances, macros aside
        cell_type, name = keyword, statement[1]
        if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
            raise CheckError(f"unreadable statement at {cell_type} {name}")
        if cell_type in macros:
            continue
        if cell_type not in cells:
            raise CheckError(f"cell {name} is of type {cell_type}, found in neither the library nor the macros")
        pins = {}
        for connection in split_commas(statement[3:-1]):
            if len(connection) < 4 or connection[0] != "." or connection[2] != "(" or connection[-1] != ")":
                raise CheckError(f"unreadable pin of {name}")
            bits = expand(connection[3:-1], ranges)
            if len(bits) > 1:
                raise CheckError(f"pin {connection[1]} of {name} is wider than one bit")
            if bits:
                pins[connection[1]] = bits[0]
        instances.append((name, cell_type, pins))
        for pin in cells[cell_type]["outputs"]:
            if pin in pins:
                drive(pins[pin], (name, cell_type, pins))
    return inputs, instances, drivers


# ============================================================================
# Tracing
# ============================================================================

def trace_clock(net, cells, drivers, clocks, memo):
    path = []
    while net not in memo:
        if net is None:
            raise CheckError("clock pin is unconnected")
        if net in clocks:
            memo[net] = net
            break
        if net in path:
            raise CheckError(f"clock net {net} lies on a loop")
        path.append(net)
        driver = drivers.get(net)
        if driver is None:
            raise CheckError(f"clock net {net} reaches no clock port")
        if driver[0] == "assign":
            net = driver[1]
            continue
        name, cell_type, pins = driver
        role = cells[cell_type]
        if role["kind"] == "gate":
            net = pins.get(role["clock"])
        elif role["kind"] == "buffer":
            net = pins.get(role["inputs"][0])
        else:
            raise CheckError(f"clock net {net} is driven by {cell_type} {name}")
    for step in path:
        memo[step] = memo[net]
    return memo[net]


def trace_reset(net, cells, drivers, inputs, memo):
    """Top-level ports that can assert the asynchronous pins behind net."""
    if net in memo:
        if memo[net] is None:
            raise CheckError(f"reset net {net} lies on a loop")
        return memo[net]
    if net in inputs:
        memo[net] = frozenset([net])
        return memo[net]
    if net.startswith("'"):
        memo[net] = frozenset()
        return memo[net]
    driver = drivers.get(net)
    if driver is None:
        raise CheckError(f"reset net {net} has no driver in the library")
    if driver[0] == "assign":
        behind = [driver[1]]
    else:
        name, cell_type, pins = driver
        role = cells[cell_type]
        if role["kind"] == "tie":
            behind = []
        elif role["kind"] == "flop":
            behind = [pins.get(pin) for pin in role["async"]]
        elif role["kind"] in ("buffer", "logic"):
            behind = [pins.get(pin) for pin in role["inputs"]]
        else:
            raise CheckError(f"reset net {net} is driven by {cell_type} {name}")
        if None in behind:
            raise CheckError(f"{cell_type} {name} has an unconnected input")

    # A net stays marked while its cone is traced, so a loop is found
    memo[net] = None
    try:
        sources = frozenset().union(*[trace_reset(bit, cells, drivers, inputs, memo) for bit in behind])
    except CheckError:
        del memo[net]
        raise
    memo[net] = sources
    return sources


# ============================================================================
# Check
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--config", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--liberty", help="Liberty file of the cells, by default the kit's slow corner")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)

    # Design and kit
    with open(arguments.config) as handle:
        config = json.load(handle)
    clocks = [clock["port"] for clock in config["clocks"]]
    resets = {config["reset"]["port"]} | {reset["port"] for reset in config.get("more_resets", [])}
    unknown = [clock for clock in clocks if OWN_RESET.get(clock) not in resets]
    if unknown:
        return fail("no own reset for clock " + ", ".join(unknown))
    liberty = arguments.liberty
    if not liberty:
        if not os.environ.get("PDK_ROOT"):
            return fail("PDK_ROOT is not set")
        liberty = os.path.join(os.environ["PDK_ROOT"], LIBERTY)
    if not os.path.isfile(liberty):
        return fail(f"{liberty} is missing")
    if not os.path.isfile(arguments.netlist):
        return fail(f"{arguments.netlist} is missing")

    try:
        cells = read_liberty(liberty)
        inputs, instances, drivers = read_netlist(arguments.netlist, config["top"], cells,
                                                  set(config.get("macros", [])))
    except (CheckError, ValueError, IndexError) as error:
        return fail(f"cannot read {arguments.netlist}: {error}")

    # Reset flags, known by their catch and synchronizer side by side
    flops = [instance for instance in instances if cells[instance[1]]["kind"] == "flop"]
    if not flops:
        return fail(f"no flops found in {arguments.netlist}")
    flags = {name.split(FLAG_SYNC)[0] for name, _, _ in flops if FLAG_SYNC in name}

    # Domain and reset sources of every flop
    clock_memo, reset_memo = {}, {}
    checked, untraced, failures = Counter(), [], []
    catches = unreset = 0
    others = Counter()
    for name, cell_type, pins in flops:
        role = cells[cell_type]
        try:
            domain = trace_clock(pins.get(role["clock"]), cells, drivers, set(clocks), clock_memo)
            if any(pin not in pins for pin in role["async"]):
                raise CheckError("reset pin is unconnected")
            sources = frozenset().union(*[trace_reset(pins[pin], cells, drivers, inputs, reset_memo)
                                          for pin in role["async"]])
        except CheckError as error:
            untraced.append(f"{name}: {error}")
            continue
        checked[domain] += 1
        others.update(sources - resets - TEST_PORTS)
        unreset += not sources & resets
        foreign = sorted((sources & resets) - {OWN_RESET[domain]})
        if not foreign:
            continue
        if CATCH in name and name.split(CATCH)[0] in flags:
            catches += 1
            continue
        failures.append(f"{name}  {domain}  {' '.join(foreign)}")

    # Report
    for line in failures:
        print(f"FOREIGN {line}")
    for line in untraced:
        print(f"UNTRACED {line}")
    for port, count in sorted(others.items()):
        print(f"NOTE port {port} reaches the reset pins of {count} flops")
    domains = ", ".join(f"{clock} {checked[clock]}" for clock in clocks)
    print(f"reset_domains: flops {domains}; without reset {unreset}; catch flops allowed {catches}; "
          f"foreign resets {len(failures)}; untraced {len(untraced)}")
    if untraced:
        return fail(f"{len(untraced)} flops with a clock or reset that cannot be traced")
    if failures:
        return fail(f"{len(failures)} flops cleared by another domain's reset")
    print("PASS reset_domains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
