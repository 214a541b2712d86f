# ----------------------------------------------------------------------------
# eco_image.py  Picture of the area that the revision B ECO changed
# ----------------------------------------------------------------------------
import os
import subprocess
import sys

import numpy
import odb

eco_dir = os.environ["FLOW_ECO"]
database = odb.dbDatabase.create()
odb.read_db(database, os.path.join(eco_dir, "8_final.odb"))
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# Cell classes: new, spare taken over, spare left, the rest
def kind(inst):
    name = inst.getName()
    if name.startswith("eco_"):
        return "new"
    if name.startswith("spare_") and not name.endswith("_tie"):
        data = inst.findITerm("D")
        if data is not None:
            net = data.getNet()
            used = net is None or net.getName() != name + "_low"
        else:
            used = not inst.isDoNotTouch()
        return "taken" if used else "spare"
    if inst.getMaster().isFiller():
        return "fill"
    return "cell"

cells = [(inst.getBBox(), kind(inst)) for inst in block.getInsts()]
marked = [box for box, what in cells if what in ("new", "taken")]
if not marked:
    sys.exit("eco_image: no new or taken-over cell found")

# Area round the change
margin = 40 * dbu
left = min(box.xMin() for box in marked) - margin
bottom = min(box.yMin() for box in marked) - margin
right = max(box.xMax() for box in marked) + margin
top = max(box.yMax() for box in marked) + margin
scale = 800.0 / (right - left)
width = 800
height = int((top - bottom) * scale) + 1

colours = {"cell": (90, 90, 90), "fill": (30, 30, 30), "spare": (40, 160, 40),
           "taken": (240, 160, 0), "new": (230, 30, 30)}
picture = numpy.zeros((height, width, 3), dtype=numpy.uint8)
for what in ("fill", "cell", "spare", "taken", "new"):
    for box, which in cells:
        if which != what or box.xMax() < left or box.xMin() > right or box.yMax() < bottom or box.yMin() > top:
            continue
        x0 = max(0, int((box.xMin() - left) * scale))
        x1 = min(width, max(x0 + 1, int((box.xMax() - left) * scale)))
        y0 = max(0, int((top - box.yMax()) * scale))
        y1 = min(height, max(y0 + 1, int((top - box.yMin()) * scale)))
        picture[y0:y1, x0:x1] = colours[what]

ppm = os.path.join(eco_dir, "reports", "eco_area.ppm")
with open(ppm, "wb") as handle:
    handle.write(b"P6 %d %d 255\n" % (width, height))
    handle.write(picture.tobytes())
png = os.path.join(eco_dir, "reports", "eco_area.png")
subprocess.run(["convert", ppm, png], check=True)
counts = {what: sum(1 for _, which in cells if which == what) for what in ("new", "taken", "spare")}
print("eco_image: %s, %d new, %d spare taken over, %d spare left, area %.0f %.0f %.0f %.0f um"
      % (png, counts["new"], counts["taken"], counts["spare"], left / dbu, bottom / dbu, right / dbu, top / dbu))
