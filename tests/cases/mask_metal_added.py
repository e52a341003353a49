# deliberate metal-only change: one Metal2 rectangle is added to the top cell of a copy of a GDS
# Usage: python3 tests/cases/mask_metal_added.py IN.gds OUT.gds
import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Metal2 drawing, 0.2 by 2 um, 10 um inside the lower left corner
corner = top.dbbox().p1
rectangle = db.DBox(corner.x + 10.0, corner.y + 10.0, corner.x + 10.2, corner.y + 12.0)
top.shapes(layout.layer(10, 0)).insert(rectangle)

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(target, options)
print("mask_metal_added: Metal2 rectangle %s um in %s" % (rectangle, top.name))
