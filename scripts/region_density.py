# ----------------------------------------------------------------------------
# region_density.py  Cell density of the middle column and north bands
# ----------------------------------------------------------------------------

import os
import sys

import odb

build_dir = sys.argv[1] if len(sys.argv) > 1 else "build/xcor"
stages = sys.argv[2:] or ["4_place.odb"]
HALO_UM = 10.0
WEST = ("u_bs",)
EAST = ("u_fft", "u_acc")


def tower_box(block, prefixes, dbu):
    boxes = [inst.getBBox() for inst in block.getInsts()
             if inst.getMaster().isBlock() and any(part in inst.getName() for part in prefixes)]
    if not boxes:
        print(f"region_density: FAIL no macro of {prefixes}")
        sys.exit(1)
    return [min(box.xMin() for box in boxes) / dbu, min(box.yMin() for box in boxes) / dbu,
            max(box.xMax() for box in boxes) / dbu, max(box.yMax() for box in boxes) / dbu]


def cell_area_in(block, region, dbu):
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or \
                master.getName().startswith("sg13g2_fill"):
            continue
        box = inst.getBBox()
        width = min(box.xMax() / dbu, region[2]) - max(box.xMin() / dbu, region[0])
        height = min(box.yMax() / dbu, region[3]) - max(box.yMin() / dbu, region[1])
        if width > 0 and height > 0:
            area += width * height
    return area


for stage in stages:
    path = os.path.join(build_dir, stage)
    if not os.path.exists(path):
        print(f"region_density: FAIL {path} is missing")
        sys.exit(1)
    block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core = [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu]
    die = block.getDieArea()
    west = tower_box(block, WEST, dbu)
    east = tower_box(block, EAST, dbu)

    # Regions between and above the tower halos, over the full core height
    regions = {
        "middle column": [west[2] + HALO_UM, core[1], east[0] - HALO_UM, core[3]],
        "north band west": [core[0], west[3] + HALO_UM, west[2] + HALO_UM, core[3]],
        "north band east": [east[0] - HALO_UM, east[3] + HALO_UM, core[2], core[3]],
    }
    cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                for inst in block.getInsts() if not inst.getMaster().isBlock()
                and not inst.getMaster().getName().startswith("sg13g2_fill"))
    macros = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu / dbu
                 for inst in block.getInsts() if inst.getMaster().isBlock())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"{stage}")
    print(f"  {'die um':<18} {die.dx() / dbu:9.1f} x {die.dy() / dbu:7.1f}  {die.dx() * die.dy() / dbu / dbu:12,.0f} um2")
    print(f"  {'core um':<18} {core[2] - core[0]:9.1f} x {core[3] - core[1]:7.1f}  {core_area:12,.0f} um2")
    print(f"  {'cells um2':<18} {cells:12,.0f}")
    print(f"  {'utilization':<18} {(cells + macros) / core_area:12.3f}  cells plus macros over the core")
    for name, box in regions.items():
        width = box[2] - box[0]
        height = box[3] - box[1]
        if width <= 0 or height <= 0:
            print(f"  {name:<18} none")
            continue
        used = cell_area_in(block, box, dbu)
        print(f"  {name:<18} {width:7.1f} x {height:7.1f} um  {used:10,.0f} um2  {100 * used / (width * height):5.1f} %")
