# deliberate test fault: one standard cell moves one placement site east in a copy of a GDS
# Usage: python3 tests/cases/mask_cell_moved.py IN.gds OUT.gds
import sys

import klayout.db as db

SITE = 0.48
PASSIVE = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
activ = layout.find_layer(1, 0)
if activ is None:
    sys.exit("mask_cell_moved: %s has no Activ layer" % source)

# The first logic cell by its DEF name, so that the fault holds every front-end layer
named = []
for instance in top.each_inst():
    name = instance.property(1)
    cell = instance.cell
    if isinstance(name, str) and cell.name.startswith("sg13g2_") and not cell.name.startswith(PASSIVE) \
            and not cell.bbox(activ).empty():
        named.append((name, instance))
if not named:
    sys.exit("mask_cell_moved: %s has no named standard cell with Activ" % source)
name, instance = min(named, key=lambda pair: pair[0])

before = instance.dcplx_trans.disp
instance.transform(db.DTrans(SITE, 0))
after = instance.dcplx_trans.disp

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print("mask_cell_moved: moved %s (%s) from (%.3f, %.3f) to (%.3f, %.3f) um" % (
    name, instance.cell.name, before.x, before.y, after.x, after.y))
