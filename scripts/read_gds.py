import os
import re
import sys

import klayout.db as kdb

level = os.environ["HANDOFF_LEVEL"]
views = os.environ["HANDOFF_VIEWS"]
failures = 0

# Child cells by level
expected_children = {
    "sss_top": {"tile": ("sss_tile", 4), "sram": ("RM_IHPSG13_1P_512x64_c2_bm_bist", 4)},
    "sss_tile": {},
}


def verdict(name, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL':4} {name:18} {text}")
    if not ok:
        failures += 1


def finish():
    if failures:
        print(f"read_gds: {level} FAIL, {failures} checks failed")
        sys.exit(1)
    print(f"read_gds: {level} PASS")
    sys.exit(0)


# LAYOUT
layout = kdb.Layout()
path = os.path.join(views, f"{level}.gds")
try:
    layout.read(path)
except Exception as error:
    verdict("gds_read", False, f"{path}: {error}")
    finish()
verdict("gds_read", True, f"{level}.gds, {layout.cells()} cells, {len(layout.layer_indexes())} layers, dbu {layout.dbu} um")

top_cells = layout.top_cells()
names = [cell.name for cell in top_cells]
verdict("top_cell", names == [level], f"top cells {' '.join(names)}")
if level not in names:
    finish()
top = layout.cell(level)

# Outline against the abstract
box = top.dbbox()
verdict_text = f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"
lef_path = os.path.join(views, f"{level}.lef")
with open(lef_path) as lef:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read(), re.MULTILINE)
if size:
    width, height = float(size.group(1)), float(size.group(2))
    outline = kdb.DBox(0, 0, width, height)
    verdict("bounding_box", box == outline, f"{verdict_text}, LEF outline {width:.3f} x {height:.3f} um")
else:
    verdict("bounding_box", False, f"{verdict_text}, {lef_path} has no SIZE")

# CHILD CELLS
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
for label, (name, count) in expected_children[level].items():
    cell = layout.cell(name)
    filled = cell is not None and not cell.is_empty() and not cell.is_ghost_cell()
    verdict(f"child_{label}", placed.get(name, 0) == count and filled,
            f"{name} placed {placed.get(name, 0)} times (expected {count}), {'with' if filled else 'without'} layout")

# A cell without layout under the project's own cells means that a library GDS was not merged.
# The kit's SRAM holds a few empty cells of its own, so only its placement is checked.
parents = [top] + [layout.cell(name) for name, _ in expected_children[level].values() if name.startswith("sss_")]
empty = set()
for parent in parents:
    if parent is None:
        continue
    for index in parent.each_child_cell():
        child = layout.cell(index)
        if child.is_empty() or child.is_ghost_cell():
            empty.add(child.name)
ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
empty = sorted(empty)
standard_cells = sorted({name for name in placed if name.startswith("sg13g2_")})
verdict("cell_layouts", not empty and not ghosts and len(standard_cells) > 0,
        f"{len(standard_cells)} standard cell types placed, {len(empty)} child cells without layout,"
        f" {len(ghosts)} cells referenced but not defined {' '.join((empty + ghosts)[:8])}".strip())

finish()
