# Hand-off test layout

# Run from the repository's root: python3 tests/cases/handoff_block_gds.py LEF GDS WIDTH HEIGHT
import re
import sys

import klayout.db as db

lef_file, gds_file = sys.argv[1:3]
width, height = float(sys.argv[3]), float(sys.argv[4])

# Draw the outline on the DEF reader's die area layer
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("handoff_block")
top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, width, height))

# Label each pin at its first rectangle, on the label layer of its metal
with open(lef_file) as handle:
    text = handle.read()
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    metal, x1, y1, x2, y2 = re.search(r"LAYER M(\d) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body).groups()
    centre = db.DPoint((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
    top.shapes(layout.layer(int(metal) * 10, 2)).insert(db.DText(name, db.DTrans(centre)))

layout.write(gds_file)
print(f"handoff_block_gds: wrote {gds_file}, {width} x {height} um")
