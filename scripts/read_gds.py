import re
import sys

import klayout.db as db

gds, lef, design = sys.argv[1:4]


def fail(message):
    print(f"FAIL read-views gds: {message}")
    sys.exit(1)


with open(lef) as channel:
    size = re.search(rf"^MACRO {design}\b.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", channel.read(), re.M | re.S)
if not size:
    fail(f"{lef} gives no size for {design}")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected {design} alone")
top = layout.top_cell()
box = top.dbbox()
print(f"read-views: layout {gds}: top cell {design}, {layout.cells()} cells, {layout.layers()} layers, "
      f"bounding box {box.width():.3f} x {box.height():.3f} um at ({box.left:.3f}, {box.bottom:.3f})")

# The layout's shapes may reach past the outline by no more than a grid step; the abstract's size is the outline.
if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    fail(f"bounding box {box.width():.3f} x {box.height():.3f} um against the abstract's {width} x {height} um")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fake"))
if empty:
    fail(f"{len(empty)} empty cells besides the memories, such as {empty[:5]}")
print("PASS read-views gds")
