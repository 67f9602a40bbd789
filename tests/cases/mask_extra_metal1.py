# Inputs that the mask report must flag or refuse: a copy of the given GDS with one Metal1 box added where its
# top cell draws no Metal1, and three small files with a missing top cell, another top cell and another
# database unit.
import os
import sys

import klayout.db as db

source, folder = sys.argv[1:3]
os.makedirs(folder, exist_ok=True)

# EXTRA METAL1 BOX
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
metal1 = layout.find_layer(8, 0)
width = round(3.2 / layout.dbu)
height = round(0.48 / layout.dbu)
die = top.bbox()
step = round(10.0 / layout.dbu)
box = None
for x in range(die.left + step, die.right - width - step, step):
    for y in range(die.bottom + step, die.top - height - step, step):
        candidate = db.Box(x, y, x + width, y + height)
        if top.begin_shapes_rec_touching(metal1, candidate.enlarged(step // 10, step // 10)).at_end():
            box = candidate
            break
    if box:
        break
if box is None:
    sys.exit("case: no free place for the Metal1 box in %s" % source)
top.shapes(metal1).insert(box)
layout.write(os.path.join(folder, "extra_metal1.gds"))
area = box.area() * layout.dbu * layout.dbu
print("case: Metal1 box %s um added to %s, area %.3f um2" % (box.to_dtype(layout.dbu), source, area))

# SMALL FILES TO REFUSE
empty = db.Layout()
empty.dbu = layout.dbu
empty.write(os.path.join(folder, "no_top.gds"))

other = db.Layout()
other.dbu = layout.dbu
other.create_cell(top.name + "_other").shapes(other.layer(8, 0)).insert(box)
other.write(os.path.join(folder, "other_top.gds"))

finer = db.Layout()
finer.dbu = layout.dbu / 2
finer.create_cell(top.name).shapes(finer.layer(8, 0)).insert(box)
finer.write(os.path.join(folder, "finer_dbu.gds"))
print("case: no_top.gds, other_top.gds (%s_other) and finer_dbu.gds (%g um) written" % (top.name, finer.dbu))
