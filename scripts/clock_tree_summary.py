#!/usr/bin/env python3
"""Side-by-side summary of clock trees from files written by scripts/clock_paths.tcl."""

import statistics
import sys
from collections import Counter, defaultdict


def read_paths(path):
    sinks = []
    with open(path) as lines:
        for line in lines:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"{path}: unreadable line: {line[:80]}")
            stages = [stage.split("|") for stage in fields[6].split(" ") if stage]
            if any(len(stage) != 8 for stage in stages):
                sys.exit(f"{path}: unreadable stage in the line of {fields[0]}")
            early, late = float(fields[4]), float(fields[5])
            sinks.append({"name": fields[0], "x": float(fields[2]), "y": float(fields[3]),
                          "mid": (early + late) / 2, "late": late, "stages": stages})
    if not sinks:
        sys.exit(f"{path}: no sink")
    return sinks


def summarize(sinks, clock_root):
    sinks = [sink for sink in sinks if sink["stages"] and sink["stages"][-1][0] == clock_root]
    buffers = {}
    for sink in sinks:
        for stage in sink["stages"]:
            buffers[stage[0]] = stage
    rows = {}
    mids = [sink["mid"] for sink in sinks]
    rows["sinks"] = f"{len(sinks)}"
    rows["skew, midway (ps)"] = f"{max(mids) - min(mids):.1f}"
    rows["latest late arrival (ps)"] = f"{max(sink['late'] for sink in sinks):.1f}"
    rows["stages to a sink"] = ", ".join(f"{depth}: {count}" for depth, count in
                                         sorted(Counter(len(sink['stages']) for sink in sinks).items()))
    rows["buffers and gates"] = f"{len(buffers)}"
    rows["clock wire (um)"] = f"{sum(float(stage[6]) for stage in buffers.values()):.0f}"
    for level in range(1, 5):
        names = {sink["stages"][-level][0] for sink in sinks if len(sink["stages"]) >= level}
        outputs = [float(buffers[name][5]) for name in names]
        wires = [float(buffers[name][6]) for name in names]
        places = ""
        if len(names) <= 2:
            places = ", at " + " and ".join(f"({float(buffers[name][2]):.1f}, {float(buffers[name][3]):.1f})"
                                            for name in sorted(names))
        rows[f"level {level}: buffers, output (ps), wire (um)"] = (
            f"{len(names)}, {min(outputs):.1f} to {max(outputs):.1f}, {max(wires):.0f} at most{places}")

    # leaf buffers of registers against the centre of their sinks
    leaves = defaultdict(list)
    for sink in sinks:
        leaves[sink["stages"][0][0]].append(sink)
    distances = []
    for name, members in leaves.items():
        if name.startswith("sram_clkbuf"):
            continue
        stage = members[0]["stages"][0]
        x = statistics.mean(member["x"] for member in members)
        y = statistics.mean(member["y"] for member in members)
        distances.append((abs(float(stage[2]) - x) + abs(float(stage[3]) - y), name,
                          float(stage[5]) - float(stage[4])))
    rows["register leaves"] = f"{len(distances)}"
    rows["leaves over 15 um from their sinks"] = f"{sum(1 for entry in distances if entry[0] > 15)}"
    rows["leaves over 25 um from their sinks"] = f"{sum(1 for entry in distances if entry[0] > 25)}"
    far = [entry[2] for entry in distances if entry[0] > 25]
    rows["mean delay of those leaves (ps)"] = f"{statistics.mean(far):.1f}" if far else "none"
    near = [entry[2] for entry in distances if entry[0] <= 15]
    rows["mean delay of leaves within 15 um (ps)"] = f"{statistics.mean(near):.1f}"
    latest = max(sinks, key=lambda sink: sink["mid"])
    rows["latest sink"] = f"{latest['name']} ({latest['mid']:.1f} ps)"
    earliest = min(sinks, key=lambda sink: sink["mid"])
    rows["earliest sink"] = f"{earliest['name']} ({earliest['mid']:.1f} ps)"
    return rows


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: clock_tree_summary.py LABEL PATHS [LABEL PATHS ...]")
    labels = sys.argv[1::2]
    tables = [summarize(read_paths(path), "clkbuf_0_core_clk") for path in sys.argv[2::2]]
    width = max(len(key) for key in tables[0])
    print(f"{'core_clk at SS':<{width}}  " + "  ".join(f"{label:<28}" for label in labels))
    for key in tables[0]:
        values = [table[key] for table in tables]
        if max(len(value) for value in values) > 28:
            print(f"{key:<{width}}")
            for label, value in zip(labels, values):
                print(f"  {label}: {value}")
        else:
            print(f"{key:<{width}}  " + "  ".join(f"{value:<28}" for value in values))


if __name__ == "__main__":
    main()
