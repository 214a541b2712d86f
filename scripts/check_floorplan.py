# ----------------------------------------------------------------------------
# check_floorplan.py  Placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

import fnmatch
import os
import re
import sys

import odb
import openroad

build_dir = sys.argv[1] if len(sys.argv) > 1 else "build/xcor"
failures = []


def check(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def load(path):
    if not os.path.exists(path):
        print(f"FAIL  {'database':<22} {path} is missing")
        sys.exit(1)
    database = odb.dbDatabase.create()
    return odb.read_db(database, path).getChip().getBlock()


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ============================================================================
# Flow settings
# ============================================================================

# A Tcl error inside evalTclString kills the process, so it is caught in Tcl
tech = openroad.Tech()
tcl = openroad.Design(tech)
loaded = tcl.evalTclString(f"set ::env(FLOW_BUILD) {{{build_dir}}}; expr {{[catch {{source flow/config.tcl}} message] ? $message : \"\"}}")
if loaded:
    print(f"FAIL  {'settings':<22} flow/config.tcl: {loaded}")
    sys.exit(1)


def setting(name):
    return tcl.evalTclString(f"set {name}")


def setting_list(name):
    return tcl.evalTclString(f"join ${name} \\n").split()


def setting_float(name):
    return float(setting(name))


placed = load(os.path.join(build_dir, "4_place.odb"))
planned = load(os.path.join(build_dir, "2_floorplan.odb"))
dbu = placed.getDbUnitsPerMicron()
core = box_um(placed.getCoreArea(), dbu)
die = box_um(placed.getDieArea(), dbu)
core_width = core[2] - core[0]
core_height = core[3] - core[1]

# ============================================================================
# Core size
# ============================================================================

cell_area = 0.0
macro_area = 0.0
for inst in planned.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
# A level's outline is set for its planned utilization, which later RTL
# changes may only raise
planned_utilization = setting_float("plan_utilization")
utilization = (cell_area + macro_area) / (core_width * core_height)
check("utilization", utilization >= planned_utilization - 0.01,
      f"{utilization:.3f} at floorplan, outline set for {planned_utilization:.2f}")

fixed_width = setting_float("core_width")
fixed_height = setting_float("core_height")
check("outline", abs(core_width - fixed_width) < 0.01 and abs(core_height - fixed_height) < 0.01,
      f"core {core_width:.2f} x {core_height:.2f} um, fixed {fixed_width:.2f} x {fixed_height:.2f} um")

die_area = (die[2] - die[0]) * (die[3] - die[1])
die_limit = setting_float("die_area_limit")
check("die area", die_area <= die_limit, f"{die_area:,.0f} um2, at most {die_limit:,.0f} um2")

aspect = core_width / core_height
check("aspect", abs(aspect - 1.5) <= 0.01 and core_width > core_height,
      f"{core_width:.1f} x {core_height:.1f} um, ratio {aspect:.3f}")

# ============================================================================
# Macro towers
# ============================================================================

halo = setting_float("macro_halo")
row_height = setting_float("row_height")
site_width = setting_float("site_width")
macros = {}
for tower in ("west_tower", "east_tower"):
    fields = setting_list(tower)
    for role, pattern, master, orient in zip(*[iter(fields)] * 4):
        found = [inst for inst in placed.getInsts()
                 if inst.getMaster().getName() == master
                 and fnmatch.fnmatchcase(inst.getName(), pattern)]
        check(f"macro {role}", len(found) == 1, f"{len(found)} instance of {master} matches {pattern}")
        if len(found) == 1:
            macros[role] = (found[0], orient, box_um(found[0].getBBox(), dbu), tower)

all_macros = [inst for inst in placed.getInsts() if inst.getMaster().isBlock()]
check("macro count", len(all_macros) == len(macros) == 8, f"{len(all_macros)} macros, {len(macros)} with a role")

for role, (inst, orient, box, tower) in macros.items():
    actual = inst.getOrient()
    check(f"orientation {role}", actual in ("R0", "MX") and actual == orient, f"{actual}, planned {orient}")
    inside = core[0] - 1e-3 <= box[0] and box[2] <= core[2] + 1e-3 and core[1] - 1e-3 <= box[1] and box[3] <= core[3] + 1e-3
    check(f"inside core {role}", inside, f"{[round(v, 2) for v in box]}")
    status = inst.getPlacementStatus()
    check(f"fixed {role}", status in ("FIRM", "LOCKED", "COVER"), status)

roles = list(macros)
clashes = [(a, b) for i, a in enumerate(roles) for b in roles[i + 1:] if overlap(macros[a][2], macros[b][2])]
check("macro overlap", not clashes, f"{clashes or 'none'}")

# Towers stand flush with their edge, in order, with the planned gaps
gaps = {
    "west_tower": [setting_float("bs_channel"), setting_float("macro_back_gap"), setting_float("bs_channel")],
    "east_tower": [setting_float("fft_channel"), setting_float("macro_back_gap"), setting_float("acc_channel")],
}
for tower, side in (("west_tower", "west"), ("east_tower", "east")):
    members = [role for role in roles if macros[role][3] == tower]
    boxes = [macros[role][2] for role in members]
    if side == "west":
        flush = all(abs(box[0] - core[0]) < 1e-3 for box in boxes)
    else:
        flush = all(0 <= core[2] - box[2] < site_width for box in boxes)
    check(f"{side} tower edge", flush, f"flush with the core's {side} edge")
    check(f"{side} tower floor", abs(boxes[0][1] - core[1]) < 1e-3, f"starts at {boxes[0][1]:.2f} um")
    for lower, upper, gap, low_role, high_role in zip(boxes, boxes[1:], gaps[tower], members, members[1:]):
        measured = upper[1] - lower[3]
        check(f"gap {low_role}-{high_role}", gap <= measured < gap + row_height + 1e-3,
              f"{measured:.2f} um, planned {gap:.1f}")

# ============================================================================
# Halos and channel mouths
# ============================================================================

cells = [inst for inst in placed.getInsts() if not inst.getMaster().isBlock()]
unplaced = [inst.getName() for inst in cells if not inst.isPlaced()]
check("cells placed", not unplaced, f"{len(unplaced)} unplaced{', first ' + unplaced[0] if unplaced else ''}")

keepouts = [[box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo] for _, _, box, _ in macros.values()]
intruders = []
for inst in cells:
    cell_box = box_um(inst.getBBox(), dbu)
    if any(overlap(cell_box, keepout) for keepout in keepouts):
        intruders.append(inst.getName())
check("macro halos", not intruders, f"{len(intruders)} cells within {halo:g} um of a macro"
      f"{', first ' + intruders[0] if intruders else ''}")

# Channel mouths: the open end of each shared channel, a mouth depth either
# side of the tower's inner edge
mouth_density = setting_float("mouth_density")
depth = setting_float("mouth_depth")
channels = (("bs0", "bs1", 2), ("bs2", "bs3", 2), ("fft0", "fft1", 0), ("acc_re", "acc_im", 0))
blockages = [box_um(blockage.getBBox(), dbu) for blockage in placed.getBlockages()]
for lower, upper, side in channels:
    if not {lower, upper} <= macros.keys():
        continue
    edge = macros[lower][2][side]
    region = [edge - depth, macros[lower][2][3], edge + depth, macros[upper][2][1]]
    free = 0.0
    for row in placed.getRows():
        row_box = box_um(row.getBBox(), dbu)
        width = min(row_box[2], region[2]) - max(row_box[0], region[0])
        height = min(row_box[3], region[3]) - max(row_box[1], region[1])
        if width > 0 and height > 0:
            free += width * height
    used = 0.0
    for inst in cells:
        cell_box = box_um(inst.getBBox(), dbu)
        width = min(cell_box[2], region[2]) - max(cell_box[0], region[0])
        height = min(cell_box[3], region[3]) - max(cell_box[1], region[1])
        if width > 0 and height > 0:
            used += width * height
    density = 100.0 * used / free if free else 100.0
    covering = sum(1 for box in blockages if overlap(box, region))
    check(f"mouth {lower}-{upper}", covering > 0 and density <= mouth_density + 2.0,
          f"{density:.1f} % of the rows used, {covering} blockages, limit {mouth_density:g} %")

# ============================================================================
# Pins
# ============================================================================

west_top = macros["bs3"][2][3] if "bs3" in macros else core[3]
middle = (macros["bs0"][2][2], macros["fft0"][2][0]) if {"bs0", "fft0"} <= macros.keys() else (core[0], core[2])
edges = {
    "pins_west": ("left", setting("pin_layer_hor")),
    "pins_north": ("top", setting("pin_layer_ver")),
    "pins_south": ("bottom", setting("pin_layer_ver")),
}
claimed = set()
for group, (edge, layer) in edges.items():
    names = [term.getName() for term in placed.getBTerms()
             if any(fnmatch.fnmatchcase(term.getName(), pattern) for pattern in setting_list(group))]
    names = [name for name in names if name not in claimed]
    claimed.update(names)
    wrong = []
    for name in names:
        pins = placed.findBTerm(name).getBPins()
        shapes = [box for pin in pins for box in pin.getBoxes()]
        if not shapes:
            wrong.append(f"{name} unplaced")
            continue
        shape = shapes[0]
        where = box_um(shape, dbu)
        on_edge = {"left": where[0] <= die[0] + 1e-3, "top": where[3] >= die[3] - 1e-3,
                   "bottom": where[1] <= die[1] + 1e-3}[edge]
        within = {"left": where[1] >= west_top, "top": middle[0] <= where[0] <= middle[1],
                  "bottom": middle[0] <= where[0] <= middle[1]}[edge]
        if not on_edge or not within or shape.getTechLayer().getName() != layer:
            wrong.append(f"{name} at {[round(v, 2) for v in where]} on {shape.getTechLayer().getName()}")
    check(f"{group}", names and not wrong, f"{len(names)} pins on the {edge} edge in {layer}"
          f"{', wrong: ' + '; '.join(wrong[:3]) if wrong else ''}")

signal_terms = [term.getName() for term in placed.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
stray = sorted(set(signal_terms) - claimed)
check("pins assigned", not stray, f"{len(signal_terms)} signal ports{', without a side: ' + ', '.join(stray[:5]) if stray else ''}")

# ============================================================================
# Layers
# ============================================================================

check("signal layers", setting("signal_layers") == "Metal1-Metal5", setting("signal_layers"))

grid_layers = set()
for net in placed.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                grid_layers.add(shape.getTechLayer().getName())
check("grid layers", grid_layers == {"Metal1", "Metal5", "TopMetal1"}, f"{sorted(grid_layers)}")

supply_layers = set()
for term in placed.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        for pin in term.getBPins():
            for box in pin.getBoxes():
                supply_layers.add(box.getTechLayer().getName())
check("supply pins", supply_layers == {"TopMetal1"}, f"{sorted(supply_layers)}")

routed = set()
for net in placed.getNets():
    wire = net.getWire()
    if wire:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer:
                routed.add(layer.getName())
high = sorted(routed - {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"})
check("TopMetal2 unused", "TopMetal2" not in grid_layers | supply_layers | routed and not high,
      f"signal wires above Metal5: {high or 'none'}")

# ============================================================================
# Scan
# ============================================================================

chains = setting_list("scan_chains")
clocks = [clock for _, clock in zip(*[iter(chains)] * 2)]
check("scan chains", len(clocks) == 8 and clocks.count("clk_core") == 6
      and clocks.count("clk_smp") == 1 and clocks.count("hclk") == 1,
      f"{len(clocks)} chains: {clocks.count('clk_core')} clk_core, {clocks.count('clk_smp')} clk_smp, "
      f"{clocks.count('hclk')} hclk")

ports = {term.getName() for term in placed.getBTerms()}
needed = {"scan_en", "test_mode"} | {f"scan_in[{index}]" for index in range(8)} | {f"scan_out[{index}]" for index in range(8)}
check("scan ports", needed <= ports, f"missing {sorted(needed - ports) or 'none'}")

# Resizing may give a scan flop a stronger twin of the same kind
scan_kinds = {name.rsplit("_", 1)[0] for name in tcl.evalTclString("dict values $scan_flop_map").split()}
flops = [inst for inst in cells if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if inst.getMaster().getName().rsplit("_", 1)[0] not in scan_kinds]
loose = [inst.getName() for inst in flops if inst.getMaster().getName().rsplit("_", 1)[0] in scan_kinds
         and (inst.findITerm("SCE").getNet() is None)]
check("scan flops", flops and not plain and not loose,
      f"{len(flops)} flops, {len(plain)} without scan, {len(loose)} with a floating scan enable")

print(f"check_floorplan: {len(failures)} failed")
sys.exit(1 if failures else 0)
