# ----------------------------------------------------------------------------
# gds.py  KLayout stream-out of the final DEF
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys

import klayout.db as kdb

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
CELL_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")
CELL_GDS = os.path.join(KIT, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram")

# The kit's SRAM layouts hold these bit-cell kit cells as empty placeholders
ALLOWED_EMPTY = "RM_IHPSG13_*_BITKIT_16x2_*"

VIA_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0), "TopVia1": (125, 0)}


def fail(message):
    print(f"gds: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Stream-out
# ============================================================================

def def_header(def_path):
    design = None
    masters = set()
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                masters.add(line.split()[2])
    if design is None:
        fail(f"{def_path} has no DESIGN line")
    return design, masters


def stream(def_path, gds_path):
    design, masters = def_header(def_path)
    macros = sorted(name for name in masters
                    if os.path.exists(os.path.join(SRAM_DIR, "lef", f"{name}.lef")))
    print(f"gds: {design}, {len(masters)} masters, macros {' '.join(macros)}")

    # Kit layouts in one library. The SRAM layouts share about 80 leaf cells
    # of the same name and content. Each is read once, because adding a
    # second copy to the first doubles every shape and instance in it.
    library = kdb.Layout()
    reading = kdb.LoadLayoutOptions()
    reading.cell_conflict_resolution = kdb.LoadLayoutOptions.SkipNewCell
    for path in [CELL_GDS] + [os.path.join(SRAM_DIR, "gds", f"{name}.gds") for name in macros]:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        library.read(path, reading)

    # The platform's .lyt names its LEFs relative to the DEF's folder, and a
    # LEF that is not found only costs a warning and the vias. The run-time
    # copy names every LEF by its absolute path instead.
    tech = kdb.Technology()
    tech.load(os.path.join(PLATFORM, "sg13g2.lyt"))
    options = tech.load_layout_options
    config = options.lefdef_config
    config.map_file = os.path.join(PLATFORM, "sg13g2.map")
    config.lef_files = [TECH_LEF, CELL_LEF] + [
        os.path.join(SRAM_DIR, "lef", f"{name}.lef") for name in macros]
    config.read_lef_with_def = False
    for path in config.lef_files + [config.map_file]:
        if not os.path.exists(path):
            fail(f"{path} is missing")

    # Masters come from the library only, never from LEF geometry
    config.macro_resolution_mode = 2
    config.macro_layouts = [library]
    options.lefdef_config = config
    tech.load_layout_options = options
    tech.save(os.path.join(os.path.dirname(os.path.abspath(def_path)), f"{design}.lyt"))

    layout = kdb.Layout()
    layout.read(def_path, options)
    layout.write(gds_path)
    return design


# ============================================================================
# Read-back check
# ============================================================================

def check(gds_path, design):
    layout = kdb.Layout()
    layout.read(gds_path)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        fail(f"top cells {tops}, expected only {design}")
    top = layout.cell(design)

    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    allowed = [name for name in empty if fnmatch.fnmatchcase(name, ALLOWED_EMPTY)]
    missing = sorted(set(empty) - set(allowed))
    if missing:
        fail(f"{len(missing)} cells without a layout: {' '.join(missing[:10])}")

    # Vias of the block's own wiring, outside the cells and macros
    masters = [layout.cell(index) for index in top.each_child_cell()]
    leaves = [cell.cell_index() for cell in masters if not cell.name.startswith("VIA_")]
    via_counts = {}
    for name, (layer, datatype) in VIA_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            shapes.unselect_cells(leaves)
            while not shapes.at_end():
                count += 1
                shapes.next()
        via_counts[name] = count
    lacking = [name for name, count in via_counts.items() if count == 0]
    if lacking:
        fail(f"no vias in the block's wiring on {' '.join(lacking)}")

    box = top.dbbox()
    print(f"gds: {gds_path}")
    print(f"  {'top cell':<16} {design}")
    print(f"  {'bounding box um':<16} {box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}")
    print(f"  {'cells':<16} {layout.cells()}")
    print(f"  {'empty, allowed':<16} {len(allowed)}")
    for name, count in via_counts.items():
        print(f"  {name:<16} {count}")
    print("gds: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_path")
    parser.add_argument("--def", dest="def_path", help="final DEF to stream; without it the GDS is only checked")
    parser.add_argument("--design", default="xcor")
    arguments = parser.parse_args()

    design = arguments.design
    if arguments.def_path:
        design = stream(arguments.def_path, arguments.gds_path)
    check(arguments.gds_path, design)


if __name__ == "__main__":
    main()
