"""Read-back of a level's GDS in KLayout, against the size in its LEF abstract"""

import re
import sys

import klayout.db as db

level, gds, lef = sys.argv[1:4]
faults = []

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.MULTILINE)
if not size:
    faults.append(f"no SIZE in {lef}")
width, height = (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0)

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    print(f"view {gds.split('/')[-1]} - FAIL: {error}")
    sys.exit(1)

# top cell and its extent
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    faults.append(f"top cells {tops}")
else:
    box = layout.top_cell().dbbox()
    inside = box.left >= 0 and box.bottom >= 0 and box.right <= width + 1e-3 and box.top <= height + 1e-3
    if not inside or box.width() < 0.99 * width or box.height() < 0.99 * height:
        faults.append(f"drawn over {box}, the abstract is {width} x {height} um")

# The kit's memories have no layout and stay empty. Any other empty cell was not merged.
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fake")]
if empty:
    faults.append(f"{len(empty)} cells without layout ({', '.join(empty[:4])})")

note = f"top cell {level}, {layout.cells()} cells"
if level == "dlc_top":
    slices = [inst for inst in layout.top_cell().each_inst() if inst.cell.name == "dlc_slice"]
    if len(slices) != 4:
        faults.append(f"{len(slices)} dlc_slice instances")
    note += ", dlc_slice merged and placed 4 times"

if faults:
    print(f"view {gds.split('/')[-1]} - FAIL: {'; '.join(faults)}")
    sys.exit(1)
print(f"view {gds.split('/')[-1]} - PASS: {note}, drawn within the abstract's {width} x {height} um")
