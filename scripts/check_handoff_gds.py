# Hand-off GDS against the outline of the abstract

import re
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so the message is
    # printed and the status given as a number.
    print(f"FAIL {message}")
    sys.exit(1)


with open(lef) as handle:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", handle.read(), re.M)
if size is None:
    fail(f"{lef} gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["narthex_seq"]:
    fail(f"the GDS has the top cells {tops}, not narthex_seq alone")

# The SRAMs stay empty cells, since the kit has no layout of them.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    fail(f"empty cells other than the SRAMs: {unexpected}")
print(f"GDS: {layout.cells()} cells, {len(empty)} of them empty ({', '.join(empty)})")

# Rails and wells of the edge rows reach up to 23 nm past the outline, so
# 50 nm is allowed on each side.
box = layout.top_cell().dbbox()
print(f"GDS: extent ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um,"
      f" outline {width:.3f} x {height:.3f} um")
overhang = max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height))
if overhang > 0.05:
    fail(f"the GDS extent differs from the abstract's outline by {overhang:.3f} um")
