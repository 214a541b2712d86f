# ----------------------------------------------------------------------------
# pin_summary.py  Pin spans by edge, for the integration notes
# ----------------------------------------------------------------------------

import os
import sys

import odb

path = sys.argv[1] if len(sys.argv) > 1 else "build/xcor/8_final.odb"
if not os.path.exists(path):
    print(f"pin_summary: FAIL {path} is missing")
    sys.exit(1)
block = odb.read_db(odb.dbDatabase.create(), path).getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()

edges = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
    if not boxes:
        print(f"pin_summary: FAIL {term.getName()} has no pin shape")
        sys.exit(1)
    box = boxes[0]
    x = (box.xMin() + box.xMax()) / 2 / dbu
    y = (box.yMin() + box.yMax()) / 2 / dbu
    if box.xMin() <= die.xMin():
        edge, along = "west", y
    elif box.xMax() >= die.xMax():
        edge, along = "east", y
    elif box.yMax() >= die.yMax():
        edge, along = "north", x
    else:
        edge, along = "south", x
    edges.setdefault(edge, []).append((along, term.getName(), box.getTechLayer().getName()))

print(f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")
print(f"{'edge':<6} {'layer':<7} {'pins':>5} {'from um':>9} {'to um':>9} {'step um':>8}  first, last")
for edge in ("west", "north", "south", "east"):
    pins = sorted(edges.get(edge, []))
    if not pins:
        print(f"{edge:<6} none")
        continue
    layers = ",".join(sorted({layer for _, _, layer in pins}))
    step = (pins[-1][0] - pins[0][0]) / (len(pins) - 1) if len(pins) > 1 else 0.0
    print(f"{edge:<6} {layers:<7} {len(pins):5d} {pins[0][0]:9.2f} {pins[-1][0]:9.2f} {step:8.2f}  {pins[0][1]}, {pins[-1][1]}")
