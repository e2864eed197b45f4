# Fill shapes of a filled block GDS

import sys

import klayout.db as db

TOP = "almada_tsdf"
FILL_DATATYPE = 22
LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1"}

# List each metal fill box in database units, one a line: layer x0 y0 x1 y1
gds_file, list_file = sys.argv[1:3]
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"fill_rects: no top cell {TOP} in {gds_file}")
count = 0
with open(list_file, "w") as output:
    for number, name in LAYERS.items():
        index = layout.find_layer(number, FILL_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            box = shape.bbox()
            output.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
            count += 1
if count == 0:
    sys.exit(f"fill_rects: {gds_file} holds no metal fill")
print(f"fill_rects: {count} metal fill boxes from {gds_file}")
