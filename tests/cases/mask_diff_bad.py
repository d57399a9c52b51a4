import os
import sys

import klayout.db as kdb

source, out_dir = sys.argv[1], sys.argv[2]
METAL2 = (10, 0)
METAL4 = (50, 0)
SIDE = 2000  # database units, 2 um at the kit's 1 nm


def free_box(top, index):
    # Search outwards from the die centre on a 10 um grid for a square that no shape of the layer
    # touches, so that the added shape cannot vanish into existing metal in the XOR.
    centre = top.bbox().center()
    step = 10000
    for ring in range(200):
        for column in range(-ring, ring + 1):
            for row in range(-ring, ring + 1):
                if max(abs(column), abs(row)) != ring:
                    continue
                corner = kdb.Point(centre.x + column * step, centre.y + row * step)
                box = kdb.Box(corner, corner + kdb.Vector(SIDE, SIDE))
                if top.begin_shapes_rec_touching(index, box).at_end():
                    return box
    sys.exit(f"mask_diff_bad: no free {SIDE} dbu square found on layer index {index}")


def write_with_box(layer, datatype, name):
    layout = kdb.Layout()
    layout.read(source)
    top = layout.top_cell()
    index = layout.layer(layer, datatype)
    box = free_box(top, index)
    top.shapes(index).insert(box)
    path = os.path.join(out_dir, name)
    layout.write(path)
    print(f"mask_diff_bad: {path}: box {box} added on {layer}/{datatype} in {top.name}")


os.makedirs(out_dir, exist_ok=True)
write_with_box(*METAL4, "metal4_added.gds")
write_with_box(*METAL2, "metal2_added.gds")

# TOP CELL RENAMED
layout = kdb.Layout()
layout.read(source)
top = layout.top_cell()
top.name = top.name + "_renamed"
path = os.path.join(out_dir, "top_renamed.gds")
layout.write(path)
print(f"mask_diff_bad: {path}: top cell renamed to {top.name}")
