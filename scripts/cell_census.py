#!/usr/bin/env python3
"""Cells of a layout by kind, against the synthesized netlist.

usage: cell_census.py LAYOUT.def SYNTH.v [REPORT]
"""
import re
import sys
from collections import Counter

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


def def_components(path):
    text = open(path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"cell_census: no COMPONENTS section in {path}")
    header, body = text[start:end].split(";", 1)
    declared = int(header.split()[1])
    components = {}
    for record in body.split(";"):
        record = record.strip()
        if not record:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", record)
        if not match:
            sys.exit(f"cell_census: unparsed component: {record[:80]}")
        components[match.group(1).replace("\\", "")] = match.group(2)
    if len(components) != declared:
        sys.exit(f"cell_census: {path} declares {declared} components, read {len(components)}")
    return components


def netlist_cells(path):
    cells = {}
    for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fakeram\w*)\s+(\S+)\s*\(", open(path).read(), re.M):
        cells[name.replace("\\", "")] = master
    if not cells:
        sys.exit(f"cell_census: no cells read from {path}")
    return cells


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip())
    layout = def_components(sys.argv[1])
    synthesized = netlist_cells(sys.argv[2])

    counts = Counter()
    for name, master in layout.items():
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
    logic = len(layout) - physical - counts["macro"]
    added = logic - (counts["from synthesis"])
    rows = [
        ("synthesized cells", len(synthesized) - counts["macro"]),
        ("  removed by the layout flow", -removed),
        ("  kept from synthesis", counts["from synthesis"]),
    ]
    rows += [(f"  added: {kind}", counts[kind]) for kind, _ in KINDS if kind not in PHYSICAL]
    rows += [("  added: other", counts["other"])]
    rows += [
        ("logic cells in the layout", logic),
        ("  of them added by the layout flow", added),
        ("physical-only cells", physical),
    ]
    rows += [(f"  {kind}", counts[kind]) for kind in ("tap and end cap", "tie", "fill and decap")]
    rows += [("macros", counts["macro"]), ("all instances", len(layout))]

    lines = [f"cells of {sys.argv[1]} against {sys.argv[2]}"]
    lines += [f"{label:<40} {value:>9,}" for label, value in rows]
    report = "\n".join(lines) + "\n"
    if len(sys.argv) == 4:
        open(sys.argv[3], "w").write(report)
    sys.stdout.write(report)


main()
