# Shapes of a GDS against the die of its DEF

import re
import sys

import pya


def fail(message):
    # KLayout ends with status 0 on sys.exit with a message, so the message is
    # printed and the status given as a number.
    print(f"FAIL {message}")
    sys.exit(1)


units = None
points = None
point = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
try:
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in point.findall(line)]
            elif line.startswith("COMPONENTS"):
                break
except OSError as error:
    fail(f"cannot read {def_file}: {error}")
if units is None or not points:
    fail(f"{def_file} gives no units or DIEAREA")
xs = sorted({x for x, _ in points})
ys = sorted({y for _, y in points})
if len(points) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
    fail(f"the DIEAREA of {def_file} is not a rectangle: {points}")
die = pya.DBox(xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)

layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"cannot read {gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the GDS has {len(tops)} top cells")
top = tops[0]
print(f"GDS {top.name}: die ({die.left:.3f}, {die.bottom:.3f}) to ({die.right:.3f}, {die.top:.3f}) um from the DEF")

# Each layer's extent over the whole hierarchy, against each edge of the die
worst = 0.0
worst_at = ""
outside = 0
checked = 0
for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
    box = top.dbbox_per_layer(index)
    if box.empty():
        continue
    checked += 1
    info = layout.get_info(index)
    beyond = {
        "west": die.left - box.left,
        "south": die.bottom - box.bottom,
        "east": box.right - die.right,
        "north": box.top - die.top,
    }
    # Half a database unit absorbs rounding between the two grids.
    over = {edge: value for edge, value in beyond.items() if value > 0.5 * layout.dbu}
    if over:
        outside += 1
        edges = ", ".join(f"{value * 1000:.0f} nm past {edge}" for edge, value in over.items())
        print(f"layer {info.layer}/{info.datatype}: {edges}")
        edge, value = max(over.items(), key=lambda item: item[1])
        if value > worst:
            worst = value
            worst_at = f"layer {info.layer}/{info.datatype}, {edge} edge"
if checked == 0:
    fail(f"{gds} holds no shapes")
if outside:
    fail(f"{outside} of {checked} layers reach past the die, worst {worst * 1000:.0f} nm ({worst_at})")
print(f"GDS outline: {checked} layers, every shape inside the die")
