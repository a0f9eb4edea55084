#!/usr/bin/env python3
"""Static IR drop of two sign-off runs side by side: setup, currents, worst nodes and what feeds them."""

import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

NETS = ("VDD", "VSS")
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
LOG_FIGURES = {
    "total_w": r"Total power\s*:\s*(\S+) W",
    "supply_v": r"Supply voltage\s*:\s*(\S+) V",
    "average_drop_v": r"Average IR drop\s*:\s*(\S+) V",
    "worst_drop_v": r"Worstcase IR drop\s*:\s*(\S+) V",
    "drop_pct": r"Percentage drop\s*:\s*(\S+) %",
    "max_segment_a": r"Maximum current\s*:\s*(\S+) A",
    "resistors": r"Number of resistors\s*:\s*(\d+)",
}
BIN_UM = 10.0


def die(message):
    sys.exit(f"ir_compare: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        die(f"{where}: not a number: {text!r}")


def open_required(path):
    if not os.path.isfile(path):
        die(f"missing file {path}")
    return open(path, newline="")


def kind(name, cell):
    if cell.startswith("fakeram"):
        return "macro"
    if name.startswith(("clkbuf", "clkload", "sram_clkbuf")) or cell.startswith(("ICG", "CKINV")):
        return "clock tree"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "register"
    if re.match(r"hold\d+$", name):
        return "hold buffer"
    if re.match(r"(input|output)\d+$", name):
        return "port buffer"
    if cell.startswith(("BUF", "INV", "HB")):
        return "other buffer"
    return "logic"


# sign-off's IR script, data lines only
def tcl_words(text, where):
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', text)
    if not words:
        die(f"{where}: no quoted words")
    return [re.sub(r"\\(.)", r"\1", word) for word in words]


def read_setup(path):
    setup = {}
    with open_required(path) as lines:
        for number_of_line, line in enumerate(lines, 1):
            match = re.match(r"set ::so::(watts|ohms|sources|volts) (.*)$", line.rstrip("\n"))
            if match:
                setup[match.group(1)] = tcl_words(match.group(2), f"{path}:{number_of_line}")
    for key in ("watts", "ohms", "sources", "volts"):
        if key not in setup:
            die(f"{path}: no 'set ::so::{key}' line")
    watts = setup["watts"]
    if len(watts) % 2:
        die(f"{path}: odd number of words in the instance power list")
    setup["watts"] = {watts[i]: number(watts[i + 1], f"{path}: power of {watts[i]}")
                      for i in range(0, len(watts), 2)}
    if len(setup["sources"]) % 5:
        die(f"{path}: sources are not layer and four coordinates")
    setup["volts"] = number(setup["volts"][0], f"{path}: supply")
    return setup


def read_log(path):
    with open_required(path) as lines:
        text = lines.read()
    if "SCRIPT FINISHED" not in text:
        die(f"{path}: the analysis did not finish")
    figures = {}
    for key, pattern in LOG_FIGURES.items():
        match = re.search(pattern, text)
        if not match:
            die(f"{path}: no line for {key}")
        figures[key] = number(match.group(1), f"{path}: {key}")
    return figures


def read_cells(path):
    cells = {}
    with open_required(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            die(f"{path}: unexpected header {header}")
        for number_of_line, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                die(f"{path}:{number_of_line}: unparsed line {line[:80]!r}")
            cells[fields[0]] = fields[1]
    return cells


def csv_rows(path, header):
    """Rows of a CSV file with the given header, each with its place for messages."""
    with open_required(path) as lines:
        rows = csv.reader(lines)
        if next(rows, None) != header:
            die(f"{path}: unexpected header")
        for number_of_line, row in enumerate(rows, 2):
            if len(row) != len(header):
                die(f"{path}:{number_of_line}: unparsed line {row}")
            yield f"{path}:{number_of_line}", row


def read_voltages(path, net, supply):
    nodes = []
    for where, row in csv_rows(path, VOLTAGE_HEADER):
        x, y, volts = (number(row[3], where), number(row[4], where), number(row[5], where))
        drop = supply - volts if net == "VDD" else volts
        nodes.append((drop, row[0].replace("\\", ""), x, y))
    if not nodes:
        die(f"{path}: no nodes")
    return nodes


def read_vias(path, pairs):
    vias = defaultdict(list)
    count = 0
    for where, row in csv_rows(path, CURRENT_HEADER):
        values = [number(row[i], where) for i in (1, 2, 4, 5, 6)]
        count += 1
        pair = f"{row[0]}-{row[3]}"
        if pair in pairs:
            vias[pair].append((values[0], values[1], abs(values[4])))
    return vias, count


class Net:
    """One supply net of one sign-off run."""

    def __init__(self, folder, net, cells):
        self.name = net
        self.log = read_log(os.path.join(folder, f"{net}.log"))
        self.setup = read_setup(os.path.join(folder, f"{net}.tcl"))
        self.nodes = read_voltages(os.path.join(folder, f"{net}.voltage.csv"), net, self.setup["volts"])
        self.vias, self.segments = read_vias(os.path.join(folder, f"{net}.current.csv"), ("M2-M3", "M5-M6"))
        missing = [name for name in self.setup["watts"] if name not in cells]
        if missing:
            die(f"{folder}: {len(missing)} powered instances have no cell in power/instances.tsv, {missing[0]} first")

        # an instance's current is shared over its supply pins
        pins = Counter(name for _, name, _, _ in self.nodes)
        unplaced = [name for name, watts in self.setup["watts"].items() if watts > 0 and name not in pins]
        if unplaced:
            die(f"{folder}: {len(unplaced)} powered instances have no {net} pin in the voltage file, {unplaced[0]} first")
        self.loads = defaultdict(list)
        for _, name, x, y in self.nodes:
            watts = self.setup["watts"].get(name, 0.0)
            if watts > 0:
                amps = watts / self.setup["volts"] / pins[name]
                self.loads[bins(x, y)].append((x, y, amps, name, kind(name, cells[name])))

    def worst(self):
        return max(self.nodes)

    def spots(self, count, spacing):
        found = []
        for drop, name, x, y in sorted(self.nodes, reverse=True):
            if all(math.hypot(x - fx, y - fy) >= spacing for _, _, fx, fy in found):
                found.append((drop, name, x, y))
                if len(found) == count:
                    break
        return found

    def drop_near(self, x, y, radius):
        near = [drop for drop, _, nx, ny in self.nodes if abs(nx - x) <= radius and abs(ny - y) <= radius
                and math.hypot(nx - x, ny - y) <= radius]
        return max(near) if near else None

    def loads_near(self, x, y, radius):
        reach = int(radius // BIN_UM) + 1
        column, row = bins(x, y)
        for i in range(column - reach, column + reach + 1):
            for j in range(row - reach, row + reach + 1):
                for load in self.loads.get((i, j), ()):
                    if math.hypot(load[0] - x, load[1] - y) <= radius:
                        yield load

    def via_current_near(self, pair, x, y, radius):
        return sum(amps for vx, vy, amps in self.vias[pair] if math.hypot(vx - x, vy - y) <= radius)


def bins(x, y):
    return int(x // BIN_UM), int(y // BIN_UM)


def milliamps(amps):
    return f"{amps * 1e3:.3f}"


def compare_setup(before, after):
    lines = []
    for key in ("volts", "ohms", "sources"):
        same = before.setup[key] == after.setup[key]
        lines.append(f"  {key:8s} {'same' if same else 'DIFFERENT'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="ir folder of the earlier sign-off run")
    parser.add_argument("after", help="ir folder of the later sign-off run")
    parser.add_argument("--labels", default="before,after", help="two column names, comma separated")
    parser.add_argument("--radii", default="3,5,10,20", help="radii in um around each worst node")
    parser.add_argument("--spots", type=int, default=4, help="hot spots listed per net and run")
    parser.add_argument("--spacing", type=float, default=10.0, help="least distance in um between hot spots")
    parser.add_argument("--top", type=int, default=8, help="instances listed at each worst node")
    arguments = parser.parse_args()
    labels = arguments.labels.split(",")
    if len(labels) != 2:
        die("--labels takes two names")
    radii = [float(radius) for radius in arguments.radii.split(",")]
    folders = [arguments.before, arguments.after]

    runs = []
    for folder in folders:
        if not os.path.isdir(folder):
            die(f"missing folder {folder}")
        cells = read_cells(os.path.join(folder, os.pardir, "power", "instances.tsv"))
        runs.append({net: Net(folder, net, cells) for net in NETS})

    # sign-off's own figures
    print("Analysis logs")
    for net in NETS:
        for key in LOG_FIGURES:
            values = [run[net].log[key] for run in runs]
            print(f"  {net} {key:16s} {values[0]:>12.6g} {values[1]:>12.6g}")
    print()

    print(f"Setup of the analysis, {labels[0]} against {labels[1]}")
    for net in NETS:
        print(f" {net}")
        for line in compare_setup(runs[0][net], runs[1][net]):
            print(line)
    print()

    # currents by kind over the whole block
    print("Supply current by kind (mA, from the instance power of the IR script)")
    print(f"  {'kind':14s} {labels[0]:>10s} {labels[1]:>10s}")
    totals = []
    for run in runs:
        total = Counter()
        for loads in run["VDD"].loads.values():
            for load in loads:
                total[load[4]] += load[2]
        totals.append(total)
    for name in sorted(set(totals[0]) | set(totals[1])):
        print(f"  {name:14s} {milliamps(totals[0][name]):>10s} {milliamps(totals[1][name]):>10s}")
    print(f"  {'all':14s} {milliamps(sum(totals[0].values())):>10s} {milliamps(sum(totals[1].values())):>10s}")
    print()

    print(f"Hot spots, at least {arguments.spacing:g} um apart (drop in mV, node, x, y)")
    for net in NETS:
        for label, run in zip(labels, runs):
            print(f"  {net} {label}")
            for drop, name, x, y in run[net].spots(arguments.spots, arguments.spacing):
                print(f"    {drop * 1e3:6.2f}  {name}  ({x:.2f}, {y:.2f})")
    print()

    # each run's worst node, seen in both runs
    for net in NETS:
        for label, run in zip(labels, runs):
            drop, name, x, y = run[net].worst()
            print(f"{net} worst node of {label}: {drop * 1e3:.2f} mV at ({x:.2f}, {y:.2f}), pin of {name}")
            print(f"  {'':26s} {labels[0]:>10s} {labels[1]:>10s}")
            near = [other[net].drop_near(x, y, 1.0) for other in runs]
            print(f"  {'worst drop within 1 um':26s} " + " ".join(
                f"{'none' if value is None else f'{value * 1e3:.2f} mV':>10s}" for value in near))
            for radius in radii:
                sums = []
                members = []
                for other in runs:
                    by_kind = Counter()
                    instances = defaultdict(set)
                    for load in other[net].loads_near(x, y, radius):
                        by_kind[load[4]] += load[2]
                        instances[load[4]].add(load[3])
                    sums.append(by_kind)
                    members.append(instances)
                print(f"  {f'load within {radius:g} um (mA)':26s} "
                      f"{milliamps(sum(sums[0].values())):>10s} {milliamps(sum(sums[1].values())):>10s}")
                for name_of_kind in sorted(set(sums[0]) | set(sums[1])):
                    counts = [len(instances[name_of_kind]) for instances in members]
                    print(f"    {name_of_kind:24s} "
                          f"{milliamps(sums[0][name_of_kind]):>10s} {milliamps(sums[1][name_of_kind]):>10s}"
                          f"   instances {counts[0]}, {counts[1]}")
                for pair in ("M2-M3", "M5-M6"):
                    feeds = [other[net].via_current_near(pair, x, y, radius) for other in runs]
                    print(f"    {f'through {pair} vias':24s} {milliamps(feeds[0]):>10s} {milliamps(feeds[1]):>10s}")
            for other_label, other in zip(labels, runs):
                loads = sorted(other[net].loads_near(x, y, radii[0]), key=lambda load: -load[2])
                print(f"  largest loads within {radii[0]:g} um in {other_label} (mA, instance, kind, x, y)")
                for lx, ly, amps, instance, instance_kind in loads[:arguments.top]:
                    print(f"    {amps * 1e3:7.4f}  {instance}  {instance_kind}  ({lx:.2f}, {ly:.2f})")
            print()


if __name__ == "__main__":
    main()
