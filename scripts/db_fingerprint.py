# ----------------------------------------------------------------------------
# db_fingerprint.py  Content fingerprint of a design database
# ----------------------------------------------------------------------------

import hashlib
import os
import sys

import odb

odb_path = sys.argv[1] if len(sys.argv) > 1 else "build/xcor/8_final.odb"
if not os.path.exists(odb_path):
    print(f"db_fingerprint: FAIL {odb_path} is missing")
    sys.exit(1)
database = odb.dbDatabase.create()
block = odb.read_db(database, odb_path).getChip().getBlock()
decoder = odb.dbWireDecoder()


def box(shape):
    return f"{shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}"


# Every segment, via and patch of a routed wire, in a set order. The router
# writes each segment as a path of its own, so the encoded order carries no
# meaning. The decoder cannot return a patch from Python, so patches are read
# from the raw entries, an opcode 14 and three operands after it.
def wire_shapes(wire):
    shapes = []
    layer = rule = point = None
    entries = [(wire.getOpcode(index) & 0x1F, wire.getData(index)) for index in range(wire.length())]
    patches = iter([tuple(data for _, data in entries[index:index + 4])
                    for index, (opcode, _) in enumerate(entries) if opcode == 14])
    decoder.begin(wire)
    while (opcode := decoder.next()) != decoder.END_DECODE:
        if opcode in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer().getName()
            rule = ""
            point = None if opcode == decoder.PATH else tuple(wire.getCoord(decoder.getJunctionValue()))
        elif opcode in (decoder.POINT, decoder.POINT_EXT):
            values = decoder.getPoint() if opcode == decoder.POINT else decoder.getPoint_ext()
            if point is not None:
                ends = sorted([point, tuple(values[:2])])
                shapes.append(f"segment {layer} {rule} {ends} {values[2:]}")
            point = tuple(values[:2])
        elif opcode in (decoder.VIA, decoder.TECH_VIA):
            via = decoder.getVia() if opcode == decoder.VIA else decoder.getTechVia()
            shapes.append(f"via {via.getName()} {point}")
            layer = decoder.getLayer().getName()
        elif opcode == decoder.RECT:
            shapes.append(f"patch {layer} {point} {next(patches)}")
        elif opcode == decoder.RULE:
            rule = decoder.getRule().getName()
    return sorted(shapes)


# ============================================================================
# Canonical dump by section
# ============================================================================

sections = {name: [] for name in ("instances", "connections", "wires", "special", "blockages", "rows")}
counts = dict.fromkeys(("segments", "vias", "special shapes"), 0)

for inst in block.getInsts():
    sections["instances"].append(
        f"{inst.getName()} {inst.getMaster().getName()} {inst.getLocation()} "
        f"{inst.getOrient()} {inst.getPlacementStatus()} {int(inst.isDoNotTouch())}")

for net in block.getNets():
    name = net.getName()
    pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
    pins += sorted(f"PIN/{bterm.getName()}" for bterm in net.getBTerms())
    sections["connections"].append(f"{name} {net.getSigType()} {int(net.isSpecial())} {' '.join(pins)}")
    if net.getWire() is not None:
        shapes = wire_shapes(net.getWire())
        counts["segments"] += sum(shape.startswith("segment") for shape in shapes)
        counts["vias"] += sum(shape.startswith("via") for shape in shapes)
        sections["wires"].append(f"{name} {net.getWire().isGlobalWire()} {'; '.join(shapes)}")
    for swire in net.getSWires():
        for shape in swire.getWires():
            kind = (shape.getTechVia() or shape.getBlockVia()) if shape.isVia() else shape.getTechLayer()
            sections["special"].append(
                f"{name} {swire.getWireType()} {shape.getWireShapeType()} {kind.getName()} {box(shape)}")
            counts["special shapes"] += 1

for blockage in block.getBlockages():
    sections["blockages"].append(
        f"placement {box(blockage.getBBox())} {int(blockage.isSoft())} {blockage.getMaxDensity()}")
for obstruction in block.getObstructions():
    layer = obstruction.getBBox().getTechLayer()
    sections["blockages"].append(f"layer {layer.getName() if layer else '-'} {box(obstruction.getBBox())}")

for row in block.getRows():
    sections["rows"].append(
        f"{row.getName()} {row.getSite().getName()} {row.getOrigin()} {row.getOrient()} "
        f"{row.getDirection()} {row.getSiteCount()} {row.getSpacing()}")

# ============================================================================
# Fingerprint
# ============================================================================

total = hashlib.sha256()
total.update(f"die {box(block.getDieArea())} core {box(block.getCoreArea())}\n".encode())
for name, lines in sections.items():
    digest = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest()
    total.update(f"{name} {digest}\n".encode())
    print(f"{name:<16} {len(lines):>9}  {digest[:16]}")
for name, count in counts.items():
    print(f"{name:<16} {count:>9}")
print(f"fingerprint {total.hexdigest()}  {odb_path}")
