#!/usr/bin/env python3
"""Cells of a layout by kind, against the synthesized netlist, and its spare cells against the floorplan."""
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

SPARE_PREFIX = "spare_"

# new cells, by instance name, in the order they are tried
KINDS = [
    ("tap and end cap", lambda name, master: master.startswith("TAPCELL")),
    ("fill and decap", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("tie", lambda name, master: master.startswith("TIE")),
    ("clock tree", lambda name, master: name.startswith(("clkbuf", "clkload", "sram_clkbuf"))),
    ("hold buffer", lambda name, master: name.startswith("hold")),
    ("timing repair", lambda name, master: name.startswith(("rebuffer", "split", "remap", "gate_clone", "clone"))),
    ("slew and load repair", lambda name, master: name.startswith(("load_slew", "max_cap", "max_length", "wire", "fanout"))),
    ("port buffer", lambda name, master: re.match(r"(input|output)\d+$", name) is not None),
    ("scan enable tree", lambda name, master: name.startswith("scan_enable")),
]
PHYSICAL = {"tap and end cap", "fill and decap", "tie"}

failures = []


def fail(message):
    failures.append(message)


def plain(name):
    return name.replace("\\", "")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"size": None, "inputs": set(), "outputs": set()}
                masters[words[1]] = master
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and words[1:] == [pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if pin["direction"] == "INPUT":
                        master["inputs"].add(pin["name"])
                    elif pin["direction"] == "OUTPUT":
                        master["outputs"].add(pin["name"])
                pin = None
    if not masters:
        sys.exit("cell_census: no cells read from the LEF files")
    return masters


def read_def(path, with_nets):
    """Components as name: (master, status, x, y, orientation), and the spare cells' nets."""
    components = {}
    spare_pins = {}
    net_members = {}
    dbu = None
    declared = None
    section = None
    net = None
    members = None
    collecting = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(?:.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    for line in open(path):
        if section is None:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = "components"
                declared = int(line.split()[1])
            elif line.startswith("NETS ") and with_nets:
                section = "nets"
            elif line.startswith("END DESIGN"):
                break
            continue
        if line.startswith("END "):
            if section == "nets" and net is not None:
                net_members[net] = members
            section = None
            if not with_nets and line.startswith("END COMPONENTS"):
                break
            continue
        if section == "components":
            if not line.lstrip().startswith("-"):
                continue
            match = component.match(line)
            if not match:
                sys.exit(f"cell_census: unparsed component in {path}: {line.strip()[:80]}")
            name, master, status, x, y, orientation = match.groups()
            if status is None:
                components[plain(name)] = (master, None, None, None, None)
            else:
                components[plain(name)] = (master, status, int(x), int(y), orientation)
        elif section == "nets":
            stripped = line.lstrip()
            if stripped.startswith("- "):
                if net is not None:
                    net_members[net] = members
                net = plain(stripped.split()[1])
                members = []
                collecting = True
                text = stripped.split(None, 2)[2] if len(stripped.split(None, 2)) > 2 else ""
            elif collecting and not stripped.startswith(("+", "NEW")):
                text = stripped
            else:
                collecting = False
                continue
            body = text.split("+", 1)[0]
            if "+" in text or ";" in text:
                collecting = False
            members += [(plain(inst), pin) for inst, pin in connection.findall(body)]
    if dbu is None or declared is None:
        sys.exit(f"cell_census: no units or COMPONENTS section in {path}")
    if len(components) != declared:
        sys.exit(f"cell_census: {path} declares {declared} components, read {len(components)}")
    if with_nets:
        for net, members in net_members.items():
            for inst, pin in members:
                if inst.startswith(SPARE_PREFIX):
                    spare_pins[(inst, pin)] = net
        net_members = {net: members for net, members in net_members.items()
                       if any(inst.startswith(SPARE_PREFIX) for inst, _ in members)}
    return dbu, components, spare_pins, net_members


def netlist_cells(path):
    cells = {}
    for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\S+)\s*\(", open(path).read(), re.M):
        cells[plain(name)] = master
    if not cells:
        sys.exit(f"cell_census: no cells read from {path}")
    return cells


def cluster_of(name):
    return name[len(SPARE_PREFIX):].split("_", 1)[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("synthesized", help="netlist from synthesis")
    parser.add_argument("report", nargs="?", help="file for a copy of the report")
    parser.add_argument("--plan", required=True, help="DEF of the floorplan, which placed the spare cells")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every master")
    parser.add_argument("--reach", type=float, required=True,
                        help="largest distance in um from a logic cell's centre to a spare cluster's centre")
    args = parser.parse_args()

    masters = read_lefs(args.lef)
    dbu, layout, spare_pins, spare_nets = read_def(args.layout, with_nets=True)
    _, plan, _, _ = read_def(args.plan, with_nets=False)
    synthesized = netlist_cells(args.synthesized)
    unplaced = sorted(name for name, (_, status, *_) in layout.items() if status is None)
    if unplaced:
        sys.exit(f"cell_census: {len(unplaced)} cells of {args.layout} are not placed, such as {unplaced[0]}")
    unknown = sorted({master for master, *_ in layout.values()} - set(masters))
    if unknown:
        sys.exit(f"cell_census: no LEF for {', '.join(unknown[:5])}")

    def area(master):
        width, height = masters[master]["size"]
        return width * height

    def centre(name):
        master, _, x, y, orientation = layout[name]
        width, height = masters[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / dbu + width / 2, y / dbu + height / 2

    # Spares against the floorplan
    planned = {name: place for name, place in plan.items() if name.startswith(SPARE_PREFIX)}
    for name, (master, status, *_) in sorted(planned.items()):
        if status is None:
            sys.exit(f"cell_census: spare {name} is not placed in {args.plan}")
    spares = {name: place for name, place in layout.items() if name.startswith(SPARE_PREFIX)}
    if not planned:
        fail(f"{args.plan} holds no spare cells")
    for name, (master, status, x, y, orientation) in sorted(planned.items()):
        if name not in spares:
            fail(f"spare {name} is missing")
            continue
        now_master, now_status, now_x, now_y, now_orientation = spares[name]
        if now_master != master:
            fail(f"spare {name} is a {now_master}, planned as a {master}")
        if (now_x, now_y, now_orientation) != (x, y, orientation) or now_status != "FIXED":
            fail(f"spare {name} is {now_status} at ({now_x / dbu:g}, {now_y / dbu:g}) {now_orientation}, "
                 f"planned FIXED at ({x / dbu:g}, {y / dbu:g}) {orientation}")
    for name in sorted(set(spares) - set(planned)):
        fail(f"spare {name} is not in the floorplan")

    # Spare inputs on tie nets of spares alone, and gate outputs open
    ties = {name for name, (master, *_) in spares.items() if master.startswith("TIE")}
    for name, (master, *_) in sorted(spares.items()):
        for pin in sorted(masters[master]["inputs"]):
            net = spare_pins.get((name, pin))
            if net is None:
                fail(f"spare input {name}/{pin} is on no net")
                continue
            members = spare_nets[net]
            drivers = [inst for inst, _ in members if inst in ties]
            strangers = [inst for inst, _ in members if not inst.startswith(SPARE_PREFIX)]
            if len(drivers) != 1 or strangers:
                fail(f"spare input {name}/{pin} is on {net}, which is not a spare tie net")
        for pin in sorted(masters[master]["outputs"]):
            net = spare_pins.get((name, pin))
            if name in ties:
                if net is None:
                    fail(f"spare tie {name} drives no net")
            elif net is not None:
                fail(f"spare output {name}/{pin} is connected to {net}")

    # Kinds of cell
    counts = Counter()
    for name, (master, *_) in layout.items():
        if name.startswith(SPARE_PREFIX):
            counts["spare"] += 1
            continue
        if name in synthesized:
            counts["macro" if master.startswith("fakeram") else "from synthesis"] += 1
            continue
        base = name.split("/")[-1].split(".")[-1]
        for kind, test in KINDS:
            if test(base, master):
                counts[kind] += 1
                break
        else:
            counts["other"] += 1
    removed = sum(1 for name in synthesized if name not in layout)
    physical = sum(counts[kind] for kind in PHYSICAL)
    logic = len(layout) - physical - counts["macro"] - counts["spare"]
    added = logic - counts["from synthesis"]

    # Distance from each logic cell to the nearest cluster centre
    boxes = defaultdict(lambda: [math.inf, math.inf, -math.inf, -math.inf])
    for name, (master, _, x, y, orientation) in spares.items():
        width, height = masters[master]["size"]
        box = boxes[cluster_of(name)]
        box[:] = [min(box[0], x / dbu), min(box[1], y / dbu), max(box[2], x / dbu + width), max(box[3], y / dbu + height)]
    centres = [((x1 + x2) / 2, (y1 + y2) / 2) for x1, y1, x2, y2 in boxes.values()]
    farthest, farthest_cell = 0.0, None
    for name, (master, *_) in layout.items():
        if name.startswith(SPARE_PREFIX) or master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP", "TIE")):
            continue
        x, y = centre(name)
        nearest = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in centres) if centres else math.inf
        if nearest > farthest:
            farthest, farthest_cell = nearest, name
    farthest = math.sqrt(farthest)
    if farthest > args.reach:
        fail(f"logic cell {farthest_cell} is {farthest:.1f} um from the nearest spare cluster, over {args.reach:g} um")

    rows = [
        ("synthesized cells", f"{len(synthesized) - counts['macro']:,}"),
        ("  removed by the layout flow", f"{-removed:,}"),
        ("  kept from synthesis", f"{counts['from synthesis']:,}"),
    ]
    rows += [(f"  added: {kind}", f"{counts[kind]:,}") for kind, _ in KINDS if kind not in PHYSICAL]
    rows += [("  added: other", f"{counts['other']:,}")]
    rows += [
        ("logic cells in the layout", f"{logic:,}"),
        ("  of them added by the layout flow", f"{added:,}"),
        ("spare cells", f"{counts['spare']:,}"),
        ("  of them ties", f"{len(ties):,}"),
        ("  clusters", f"{len(centres):,}"),
        ("  area um2", f"{sum(area(master) for master, *_ in spares.values()):,.1f}"),
        ("  largest logic cell distance um", f"{farthest:.1f}"),
        ("  limit um", f"{args.reach:.1f}"),
        ("physical-only cells", f"{physical:,}"),
    ]
    rows += [(f"  {kind}", f"{counts[kind]:,}") for kind in ("tap and end cap", "tie", "fill and decap")]
    rows += [("macros", f"{counts['macro']:,}"), ("all instances", f"{len(layout):,}")]

    lines = [f"cells of {args.layout} against {args.synthesized}"]
    lines += [f"{label:<40} {value:>9}" for label, value in rows]
    if farthest_cell:
        lines.append(f"farthest logic cell from a spare cluster: {farthest_cell}")
    lines += [f"FAIL {message}" for message in failures]
    report = "\n".join(lines) + "\n"
    if args.report:
        open(args.report, "w").write(report)
    print(report, end="")
    if failures:
        print(f"cell census: {len(failures)} failures")
        sys.exit(1)


main()
