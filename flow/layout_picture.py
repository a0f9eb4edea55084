# Pictures of a placed or routed DEF: cells coloured by unit, and routing density by layer

import os
import re
import sys

import pya


def fail(message):
    # KLayout exits with status 0 on sys.exit with a message, so print it and exit with 1.
    print(message)
    sys.exit(1)


lef_files = lefs.split()
large_width = int(globals().get("large_width", "800"))
small_width = int(globals().get("small_width", "240"))

# Units by the first part of the instance name, in legend order
units = [
    ("scoreboard", "#e41a1c", ("u_scoreboard",)),
    ("release engine, successor lists", "#ff7f00", ("u_release", "g_list")),
    ("ready windows, issue ports", "#377eb8", ("g_class",)),
    ("deadline monitors", "#984ea3", ("u_monitors",)),
    ("completion queue", "#4daf4a", ("u_queue", "g_queue")),
    ("ring manager, rings", "#a65628", ("u_ring_manager", "g_ring")),
    ("descriptor ingress", "#f781bf", ("u_ingress",)),
    ("LLR stations", "#d4a000", ("u_llr",)),
    ("registers, ring node, timebase", "#1b9e77",
     ("u_regs", "u_ring_node", "u_timebase", "u_core_reset", "u_ring_reset")),
    ("clock tree, buffers, other", "#b0b0b0", ()),
]
unit_of_prefix = {prefix: index for index, (_, _, prefixes) in enumerate(units) for prefix in prefixes}
other_unit = len(units) - 1

# Sizes and types of the masters
masters = {}
directions = {}
for path in lef_files:
    master = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"name": words[1], "class": "", "size": (0.0, 0.0)}
                masters[words[1]] = master
            elif words[0] == "LAYER" and len(words) == 2 and master is None:
                layer = words[1]
            elif words[0] == "DIRECTION" and layer is not None:
                directions[layer] = words[1]
            elif master is not None and words[0] == "CLASS":
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif master is not None and words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif master is not None and words[0] == "END" and words[1:] == [master["name"]]:
                master = None

# DEF: outline, tracks, regions, components and routed wires
point = re.compile(r"\( (-?\d+) (-?\d+)")
wire = re.compile(r"(?:ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
die = None
dbu = 1000
tracks = {}
regions = []
cells = []
spare_clusters = {}
macros = []
wires = []
section = None
with open(def_file) as def_text:
    for line in def_text:
        if line.startswith("END "):
            section = None
            continue
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for pair in point.findall(line) for value in pair]
            elif words[0] == "TRACKS":
                tracks.setdefault((words[-2], words[1]), []).append(int(words[4]))
            elif words[0] in ("REGIONS", "COMPONENTS", "NETS"):
                section = words[0]
            continue
        if section == "REGIONS" and words[0] == "-":
            corners = [int(value) for pair in point.findall(line) for value in pair]
            for index in range(0, len(corners), 4):
                regions.append((words[1], pya.Box(*corners[index:index + 4])))
        elif section == "COMPONENTS" and words[0] == "-":
            name, master_name = words[1], words[2]
            master = masters.get(master_name)
            if master is None:
                fail(f"error: no LEF for {master_name}")
            if master["class"].startswith(("CORE SPACER", "CORE WELLTAP", "ENDCAP")):
                continue
            if "(" not in words:
                fail(f"error: {name} is not placed")
            at = words.index("(")
            x, y, orientation = int(words[at + 1]), int(words[at + 2]), words[at + 4]
            width, height = (round(size * dbu) for size in master["size"])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.Box(x, y, x + width, y + height)
            if master["class"].startswith("BLOCK"):
                macros.append((name.replace("\\", ""), box))
            elif name.startswith("spare_"):
                cluster = name.split("_")[1]
                spare_clusters[cluster] = spare_clusters.get(cluster, pya.Box()) + box
            else:
                prefix = re.split(r"[./\\]", name.lstrip("\\"))[0]
                cells.append((unit_of_prefix.get(prefix, other_unit), box))
        elif section == "NETS":
            found = wire.search(line)
            if found:
                layer, x1, y1, x2, y2 = found.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                wires.append((layer, int(x1), int(y1), int(x2), int(y2)))

if die is None or not cells or not macros:
    fail(f"error: {def_file} lacks an outline, cells or macros")
die_box = pya.Box(*die)
print(f"die {die_box.width() / dbu:.3f} x {die_box.height() / dbu:.3f} um, "
      f"{len(cells)} cells, {len(spare_clusters)} spare clusters, {len(macros)} macros, "
      f"{len(regions)} region boxes, {len(wires)} wire segments")

layout = pya.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
text_generator = pya.TextGenerator.default_generator()
layer_styles = []


def new_layer(fill, frame, pattern=0, width=1):
    index = layout.layer(len(layer_styles) + 1, 0)
    layer_styles.append((len(layer_styles) + 1, fill, frame, pattern, width))
    return index


def label(layer, text, x, y, height, centred=False):
    glyphs = text_generator.text(text, layout.dbu, height / (text_generator.height() * text_generator.dbu()))
    if centred:
        x -= glyphs.bbox().width() // 2
        y -= glyphs.bbox().height() // 2
    top.shapes(layer).insert(glyphs.moved(x, y))


def show(image, width, box):
    view = pya.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    # The view takes over the layout it shows, so it gets a copy.
    view.show_layout(layout.dup(), False)
    view.max_hier()
    view.clear_layers()
    # Layers are painted in list order, so the last one ends on top.
    for number, fill, frame, pattern, line_width in layer_styles:
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = line_width
        view.insert_layer(view.end_layers(), properties)
    height = round(width * box.height() / box.width())
    view.save_image_with_options(image, width, height, 0, 2, 0, box.to_dtype(layout.dbu), False)
    print(f"{image}: {width} x {height} px")


# Layout picture
# The cells are far smaller than a pixel, so the named units are painted
# after the other cells and win the pixels that they share with them.
unit_layers = [new_layer(colour, colour) for _, colour, _ in reversed(units)][::-1]
for unit, box in cells:
    top.shapes(unit_layers[unit]).insert(box)
region_layer = new_layer("#000000", "#303030", 1, 1)
for _, box in regions:
    top.shapes(region_layer).insert(box)
macro_layer = new_layer("#505050", "#000000", 0, 1)
for _, box in macros:
    top.shapes(macro_layer).insert(box)
# A cluster is a few microns across, so it is drawn larger to show at 240 px.
spare_layer = new_layer("#00e5ff", "#000000", 0, 1)
for box in spare_clusters.values():
    top.shapes(spare_layer).insert(box.enlarged(round(1.5 * dbu)))
outline_layer = new_layer("#000000", "#000000", 1, 1)
top.shapes(outline_layer).insert(die_box)

small_image = os.path.join(out_dir, "layout_small.png")
show(small_image, small_width, die_box.enlarged(die_box.width() // 100))

# Macro names, such as g_ring[3].u_ring.u_macro, give short labels.
macro_label_layer = new_layer("#ffffff", "#ffffff")
roles = {"u_ring": "ring", "u_queue_bank": "queue", "u_list": "list",
         "u_context_low": "low", "u_context_high": "high"}
label_height = 2.6
for name, box in macros:
    found = re.match(r"g_\w+\[(\d+)\]\.(\w+)\.", name)
    text = f"{roles.get(found.group(2), found.group(2))} {found.group(1)}" if found else name
    label(macro_label_layer, text, box.center().x, box.center().y, label_height, centred=True)

# Legend beside the die
legend_layer = new_layer("#000000", "#000000")
legend_x = die_box.right + round(10 * dbu)
row = round(8 * dbu)
swatch = round(5 * dbu)
y = die_box.top - row
label(legend_layer, "cells by unit", legend_x, y, 4.5)
for index, (name, _, _) in enumerate(units):
    y -= row
    top.shapes(unit_layers[index]).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
    label(legend_layer, name, legend_x + swatch + round(3 * dbu), y, 3.6)
y -= row
top.shapes(macro_layer).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
label(legend_layer, "SRAM macro", legend_x + swatch + round(3 * dbu), y, 3.6)
y -= row
top.shapes(region_layer).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
label(legend_layer, "placement region", legend_x + swatch + round(3 * dbu), y, 3.6)
y -= row
top.shapes(spare_layer).insert(pya.Box(legend_x, y, legend_x + swatch, y + swatch))
label(legend_layer, "spare cell cluster", legend_x + swatch + round(3 * dbu), y, 3.6)
y -= row
label(legend_layer, "routing not shown", legend_x, y, 3.6)
y -= row
label(legend_layer, f"die {die_box.width() / dbu:g} x {die_box.height() / dbu:g} um", legend_x, y, 3.6)

canvas = die_box + pya.Box(legend_x, die_box.bottom, legend_x + round(120 * dbu), die_box.top)
show(os.path.join(out_dir, "layout.png"), large_width, canvas.enlarged(round(4 * dbu)))

# Routing density by layer
# Each layer gets a panel of the die, in which a bin's colour is the wire
# length in it over the length of its preferred-direction tracks.
layout.clear()
top = layout.create_cell("picture")
layer_styles = []
routing_layers = sorted({layer for layer, *_ in wires}, key=lambda name: int(name[1:]))
routing_layers = [layer for layer in routing_layers if layer != "M1"]
bin_size = round(3.0 * dbu)
columns = -(-die_box.width() // bin_size)
rows = -(-die_box.height() // bin_size)
length = {layer: [0.0] * (columns * rows) for layer in routing_layers}
for layer, x1, y1, x2, y2 in wires:
    if layer not in length:
        continue
    bins = length[layer]
    if y1 == y2:
        row_index = min(rows - 1, max(0, (y1 - die_box.bottom) // bin_size))
        low, high = sorted((x1, x2))
        while low < high:
            column = min(columns - 1, max(0, (low - die_box.left) // bin_size))
            end = min(high, die_box.left + (column + 1) * bin_size)
            bins[row_index * columns + column] += end - low
            low = end if end > low else high
    else:
        column = min(columns - 1, max(0, (x1 - die_box.left) // bin_size))
        low, high = sorted((y1, y2))
        while low < high:
            row_index = min(rows - 1, max(0, (low - die_box.bottom) // bin_size))
            end = min(high, die_box.bottom + (row_index + 1) * bin_size)
            bins[row_index * columns + column] += end - low
            low = end if end > low else high

# Tracks per micron across the preferred direction of each layer
track_density = {}
for layer in routing_layers:
    axis = "Y" if directions.get(layer) == "HORIZONTAL" else "X"
    span = die_box.height() if axis == "Y" else die_box.width()
    count = sum(tracks.get((layer, axis), []))
    if count == 0:
        fail(f"error: no {axis} tracks on {layer}")
    track_density[layer] = count / (span / dbu)

levels = [0.1, 0.2, 0.3, 0.4, 0.5, 0.6, 0.7]
ramp = ["#f7fbff", "#c6dbef", "#6baed6", "#2171b5", "#41ab5d", "#fed976", "#fd8d3c", "#e31a1c"]
level_layers = [new_layer(colour, colour) for colour in ramp]
macro_layer = new_layer("#000000", "#404040", 1, 1)
outline_layer = new_layer("#000000", "#000000", 1, 1)
text_layer = new_layer("#000000", "#000000")
gap = round(12 * dbu)
bin_area = (bin_size / dbu) ** 2
for panel, layer in enumerate(routing_layers):
    dx = panel * (die_box.width() + gap)
    bins = length[layer]
    total = 0.0
    for row_index in range(rows):
        for column in range(columns):
            used = bins[row_index * columns + column] / dbu / (bin_area * track_density[layer])
            total += bins[row_index * columns + column] / dbu
            level = sum(1 for bound in levels if used >= bound)
            box = pya.Box(column * bin_size, row_index * bin_size,
                          (column + 1) * bin_size, (row_index + 1) * bin_size) & die_box
            top.shapes(level_layers[level]).insert(box.moved(dx, 0))
    for _, box in macros:
        top.shapes(macro_layer).insert(box.moved(dx, 0))
    top.shapes(outline_layer).insert(die_box.moved(dx, 0))
    share = total / (die_box.width() / dbu * die_box.height() / dbu * track_density[layer])
    label(text_layer, f"{layer} {100 * share:.0f}%", dx + die_box.width() // 2, die_box.top + round(8 * dbu),
          9.0, centred=True)
    print(f"{layer}: {total:.0f} um of wire, {100 * share:.1f} % of the tracks")

# Colour scale under the panels
scale_y = die_box.bottom - round(24 * dbu)
step = round(120 * dbu)
swatch = round(12 * dbu)
bounds = [0] + [round(100 * bound) for bound in levels]
for index, layer_index in enumerate(level_layers):
    x = index * step
    top.shapes(layer_index).insert(pya.Box(x, scale_y, x + swatch, scale_y + swatch))
    top.shapes(outline_layer).insert(pya.Box(x, scale_y, x + swatch, scale_y + swatch))
    text = f"{bounds[index]}%+" if index == len(level_layers) - 1 else f"{bounds[index]}-{bounds[index + 1]}%"
    label(text_layer, text, x + swatch + round(4 * dbu), scale_y + round(2 * dbu), 9.0)
canvas = top.bbox()
show(os.path.join(out_dir, "routing.png"), large_width, canvas.enlarged(round(4 * dbu)))
