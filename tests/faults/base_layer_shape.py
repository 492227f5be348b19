import sys

import klayout.db as db

# A poly (Gate 7/0) rectangle in the top cell is a change of the base layers.
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()
box = top.bbox()
gate = layout.layer(7, 0)
center = box.center()
top.shapes(gate).insert(db.Box(center.x, center.y, center.x + 80, center.y + 400))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(path, options)
print(f"a Gate shape added to {top.name} in {path}")
