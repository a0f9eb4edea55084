#!/usr/bin/env python3
"""Standard-cell leakage of a layout at the slow, typical and fast corners.

Each placed cell counts with its state-independent leakage: the sum of the
leakage_power groups that carry no 'when' condition, at cell level, in the
kit's Liberty of the corner. The same rule applies to every release. Cells
that the LEF marks as physical only (taps, fill) are counted apart, and the
macros apart as an estimate, since their model is typical only.

With --slack (instance, worst setup slack in ps), the cells and their leakage
at the slow corner are also given by threshold flavour and slack band.

With --reference-uw, the slow corner's total is compared with the goal, a
share of the reference release's figure; a miss fails unless the pending list
names it.

The script fails on a missing Liberty file, a cell that no Liberty of a corner
holds, a cell without state-independent leakage, a leakage unit that it does
not read, or a slack file that leaves out a cell.
"""
import argparse
import csv
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

CORNERS = ["SS", "TT", "FF"]
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = [("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")]
FLAVOUR_OF_SUFFIX = dict(FLAVOURS)
UNITS = {"1pW": 1e-3, "1nW": 1.0, "1uW": 1e3, "1mW": 1e6}  # to nW
SLACK_BANDS = [(None, 0), (0, 53), (53, 64), (64, 74), (74, 100), (100, 150), (150, 250), (250, 500), (500, None)]
CELL_GROUPS = ["logic", "registers", "clock tree", "hold buffers", "repair buffers",
               "port buffers", "scan-enable buffers", "spare cells and ties"]


class MeasureError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(path):
    """Cells of one Liberty file as name: (leakage in nW or None, sequential, clock gate)."""
    unit = None
    cells = {}
    depth = 0
    cell = None
    cell_depth = None
    group = None  # (kind, depth, has_when, value, pg)
    for line in open_text(path):
        stripped = line.strip()
        if unit is None:
            match = re.match(r'leakage_power_unit\s*:\s*"?([0-9a-zA-Z]+)"?\s*;', stripped)
            if match:
                if match.group(1) not in UNITS:
                    raise MeasureError(f"{path}: leakage unit {match.group(1)} not read")
                unit = UNITS[match.group(1)]
        match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', stripped)
        if match and cell is None:
            cell = {"name": match.group(1), "leakage": [], "sequential": False, "clock_gate": False}
            cell_depth = depth
        elif cell is not None:
            if depth == cell_depth + 1 and re.match(r"leakage_power\s*\(\s*\)\s*\{", stripped):
                group = {"depth": depth, "when": False, "value": None}
            elif group is not None and depth == group["depth"] + 1:
                if stripped.startswith("when"):
                    group["when"] = True
                match = re.match(r"value\s*:\s*([-0-9.eE+]+)\s*;", stripped)
                if match:
                    group["value"] = float(match.group(1))
            if depth == cell_depth + 1 and re.match(r"(ff|latch|statetable)\s*\(", stripped):
                cell["sequential"] = True
            if depth == cell_depth + 1 and re.match(r"clock_gating_integrated_cell\s*:", stripped):
                cell["clock_gate"] = True
        depth += stripped.count("{") - stripped.count("}")
        if group is not None and depth <= group["depth"]:
            if not group["when"]:
                if group["value"] is None:
                    raise MeasureError(f"{path}: {cell['name']}: a leakage group without a value")
                cell["leakage"].append(group["value"])
            group = None
        if cell is not None and depth <= cell_depth:
            cells[cell["name"]] = cell
            cell = None
    if unit is None:
        raise MeasureError(f"{path}: no leakage_power_unit")
    result = {}
    for name, cell in cells.items():
        leakage = sum(cell["leakage"]) * unit if cell["leakage"] else None
        result[name] = (leakage, cell["sequential"], cell["clock_gate"])
    return result


def read_corner(liberty_dir, corner):
    cells = {}
    files = []
    for group in GROUPS:
        for _, flavour in FLAVOURS:
            found = sorted(glob.glob(os.path.join(liberty_dir, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_2*.lib*")))
            if not found:
                raise MeasureError(f"no Liberty for {group} {flavour} at {corner} in {liberty_dir}")
            for path in found:
                files.append(path)
                for name, entry in read_liberty(path).items():
                    if name in cells and cells[name] != entry:
                        raise MeasureError(f"{name} differs between two Liberty files of {corner}")
                    cells[name] = entry
    return cells, files


def read_macro_leakage(path):
    """cell_leakage_power of a macro's model, in nW, with the model's corner."""
    unit = None
    value = None
    corner = None
    for line in open_text(path):
        stripped = line.strip()
        match = re.match(r'leakage_power_unit\s*:\s*"?([0-9a-zA-Z]+)"?\s*;', stripped)
        if match:
            unit = UNITS.get(match.group(1))
        match = re.match(r"cell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", stripped)
        if match:
            value = float(match.group(1))
        match = re.match(r"default_operating_conditions\s*:\s*(\S+)\s*;", stripped)
        if match:
            corner = match.group(1)
    if unit is None or value is None:
        raise MeasureError(f"{path}: no leakage unit or cell_leakage_power")
    return value * unit, corner


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro is not None and macro not in classes:
                classes[macro] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    if not classes:
        raise MeasureError("no cell read from the LEF files")
    return classes


def read_def_components(path):
    components = []
    in_components = False
    declared = None
    pending = ""
    for line in open(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS"):
            in_components = True
            declared = int(stripped.split()[1])
            continue
        if in_components:
            if stripped.startswith("END COMPONENTS"):
                break
            pending += " " + stripped
            if pending.rstrip().endswith(";"):
                words = pending.split()
                if words[0] != "-":
                    raise MeasureError(f"{path}: component line not read: {pending.strip()[:80]}")
                components.append((words[1].replace("\\", ""), words[2]))
                pending = ""
    if declared is None or len(components) != declared:
        raise MeasureError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def cell_group(name, master, sequential, clock_gate):
    if name.startswith("spare_") or master.startswith("TIE"):
        return "spare cells and ties"
    if name.startswith(("clkbuf", "clkload", "sram_clkbuf")) or clock_gate:
        return "clock tree"
    if master.startswith("HB") or re.match(r"hold\d+$", name):
        return "hold buffers"
    if sequential:
        return "registers"
    if name.startswith(("rebuffer", "split", "remap", "gate_clone", "clone",
                        "load_slew", "max_cap", "max_length", "wire", "fanout")):
        return "repair buffers"
    if re.match(r"(input|output)\d+$", name):
        return "port buffers"
    if name.startswith("scan_enable"):
        return "scan-enable buffers"
    return "logic"


def band_label(low, high):
    if low is None:
        return f"< {high} ps"
    if high is None:
        return f">= {low} ps"
    return f"{low} to {high} ps"


def measure(args):
    classes = read_lef_classes(args.lef)
    components = read_def_components(args.def_file)
    libraries = {corner: read_corner(args.liberty_dir, corner) for corner in CORNERS}
    macro_models = {}
    for path in args.macro_lib:
        name = os.path.basename(path).rsplit(".lib", 1)[0]
        macro_models[name] = read_macro_leakage(path)

    slack = None
    if args.slack:
        slack = {}
        with open(args.slack) as handle:
            for row in csv.DictReader(handle):
                value = row["worst_slack_ps"]
                slack[row["instance"].replace("\\", "")] = None if value in ("", "none") else float(value)

    totals = {corner: defaultdict(float) for corner in CORNERS}
    counts = defaultdict(int)
    by_group = {corner: defaultdict(float) for corner in CORNERS}
    group_counts = defaultdict(int)
    bands = defaultdict(float)
    band_counts = defaultdict(int)
    macros = defaultdict(int)
    physical = defaultdict(int)
    problems = []
    rows = []
    for name, master in components:
        if master in macro_models:
            macros[master] += 1
            continue
        lef_class = classes.get(master)
        if lef_class is None:
            problems.append(f"{name}: master {master} is in no LEF given")
            continue
        if lef_class.startswith("BLOCK"):
            problems.append(f"{name}: macro {master} has no model given")
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        in_liberty = [corner for corner in CORNERS if master in libraries[corner][0]]
        if lef_class in ("CORE WELLTAP", "CORE SPACER") and not in_liberty:
            physical[master] += 1
            continue
        if not match:
            problems.append(f"{name}: no threshold flavour in {master}")
            continue
        flavour = FLAVOUR_OF_SUFFIX[match.group(1)]
        leakages = {}
        for corner in CORNERS:
            entry = libraries[corner][0].get(master)
            if entry is None:
                problems.append(f"{name}: {master} is in no Liberty of {corner}")
                break
            if entry[0] is None:
                problems.append(f"{name}: {master} has no state-independent leakage at {corner}")
                break
            leakages[corner] = entry[0]
        if len(leakages) != len(CORNERS):
            continue
        _, sequential, clock_gate = libraries["SS"][0][master]
        group = cell_group(name, master, sequential, clock_gate)
        counts[flavour] += 1
        group_counts[(group, flavour)] += 1
        for corner in CORNERS:
            totals[corner][flavour] += leakages[corner]
            by_group[corner][(group, flavour)] += leakages[corner]
        cell_slack = None
        if slack is not None:
            if name not in slack:
                problems.append(f"{name}: not in the slack file")
                continue
            cell_slack = slack[name]
            band = "unconstrained"
            if cell_slack is not None:
                for low, high in SLACK_BANDS:
                    if (low is None or cell_slack >= low) and (high is None or cell_slack < high):
                        band = band_label(low, high)
                        break
            bands[(band, flavour)] += leakages["SS"]
            band_counts[(band, flavour)] += 1
        rows.append((name, master, flavour, group, leakages["SS"], leakages["TT"], leakages["FF"], cell_slack))
    if problems:
        raise MeasureError(f"{len(problems)} cells not measured, such as:\n  " + "\n  ".join(problems[:10]))
    if not rows:
        raise MeasureError("no standard cell measured")

    flavours = [flavour for _, flavour in FLAVOURS]
    cells = sum(counts.values())
    out = []
    out.append(f"Standard-cell leakage of {args.label}")
    out.append(f"layout {args.def_file}: {cells} cells with a Liberty view, "
               f"{sum(physical.values())} physical-only cells without one "
               f"({', '.join(f'{m} {n}' for m, n in sorted(physical.items()))})")
    out.append("rule: each cell's state-independent leakage (leakage_power without 'when'), kit Liberty per corner")
    out.append("")
    out.append("By threshold flavour (uW)")
    out.append(f"{'flavour':<8} {'cells':>7} {'share':>7} " + " ".join(f"{c:>9}" for c in CORNERS) + f" {'SS share':>9}")
    for flavour in flavours:
        out.append(f"{flavour:<8} {counts[flavour]:>7} {100.0 * counts[flavour] / cells:>6.2f}% "
                   + " ".join(f"{totals[c][flavour] / 1e3:>9.2f}" for c in CORNERS)
                   + f" {100.0 * totals['SS'][flavour] / sum(totals['SS'].values()):>8.1f}%")
    out.append(f"{'total':<8} {cells:>7} {'':>7} " + " ".join(f"{sum(totals[c].values()) / 1e3:>9.2f}" for c in CORNERS))
    out.append("")
    out.append("By cell group and flavour: cells, leakage at SS (uW)")
    out.append(f"{'group':<22} " + " ".join(f"{f:>16}" for f in flavours) + f" {'all SS':>9} {'all TT':>9} {'all FF':>9}")
    for group in CELL_GROUPS:
        fields = []
        for flavour in flavours:
            fields.append(f"{group_counts[(group, flavour)]:>6} {by_group['SS'][(group, flavour)] / 1e3:>9.2f}")
        sums = [sum(by_group[c][(group, f)] for f in flavours) / 1e3 for c in CORNERS]
        out.append(f"{group:<22} " + " ".join(fields) + " " + " ".join(f"{s:>9.2f}" for s in sums))
    if slack is not None:
        out.append("")
        out.append(f"By worst setup slack through the cell ({args.slack_label}): cells, leakage at SS (uW)")
        labels = [band_label(low, high) for low, high in SLACK_BANDS] + ["unconstrained"]
        out.append(f"{'slack band':<16} " + " ".join(f"{f:>16}" for f in flavours) + f" {'all SS':>9}")
        for label in labels:
            fields = [f"{band_counts[(label, f)]:>6} {bands[(label, f)] / 1e3:>9.2f}" for f in flavours]
            out.append(f"{label:<16} " + " ".join(fields) + f" {sum(bands[(label, f)] for f in flavours) / 1e3:>9.2f}")
    out.append("")
    out.append("Macros, apart and an estimate: their model is typical only, the same figure at every corner")
    macro_total = 0.0
    for master, number in sorted(macros.items()):
        value, corner = macro_models[master]
        macro_total += number * value
        out.append(f"{master:<22} {number:>3} x {value / 1e3:8.2f} uW ({corner}) = {number * value / 1e3:9.2f} uW")
    out.append(f"{'macros':<22} {sum(macros.values()):>3}   estimate {macro_total / 1e3:9.2f} uW")
    out.append("")
    for corner in CORNERS:
        out.append(f"standard_cells_{corner.lower()}_uW {sum(totals[corner].values()) / 1e3:.2f}")
    out.append(f"macros_estimate_uW {macro_total / 1e3:.2f}")
    goal_failed = False
    if args.reference_uw is not None:
        measured = sum(totals["SS"].values()) / 1e3
        goal = args.reference_uw * args.goal_share
        share = measured / args.reference_uw
        out.append("")
        out.append(f"goal: standard cells at SS at most {args.goal_share:.0%} of {args.reference_uw:.2f} uW, "
                   f"{goal:.2f} uW; measured {measured:.2f} uW, {share:.1%} of it")
        if measured <= goal:
            out.append("PASS goal met")
        elif args.pending and pending_listed(args.pending, args.pending_key):
            out.append(f"OPEN goal missed, listed as {args.pending_key} in {args.pending}")
        else:
            out.append("FAIL goal missed")
            goal_failed = True
    text = "\n".join(out) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    if args.cells:
        with open(args.cells, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "master", "flavour", "group", "ss_nW", "tt_nW", "ff_nW", "worst_slack_ps"])
            for row in rows:
                writer.writerow(list(row[:4]) + [f"{row[4]:.4f}", f"{row[5]:.4f}", f"{row[6]:.4f}",
                                                 "" if row[7] is None else f"{row[7]:.2f}"])
    sys.stdout.write(text)
    if goal_failed:
        sys.exit(1)


def pending_listed(path, key):
    """Whether the pending list names the key as a row of its own."""
    if not os.path.exists(path):
        return False
    for line in open(path):
        if re.match(rf"^\s*{re.escape(key)}\s*[=:\s]", line) or re.match(rf'^\s*"{re.escape(key)}"', line):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macro-lib", nargs="+", required=True)
    parser.add_argument("--slack", help="CSV of instance,worst_slack_ps")
    parser.add_argument("--slack-label", default="given slack file")
    parser.add_argument("--cells", help="CSV of every measured cell")
    parser.add_argument("--label", default="the layout")
    parser.add_argument("--reference-uw", type=float, help="standard-cell leakage at SS of the reference release")
    parser.add_argument("--goal-share", type=float, default=0.5)
    parser.add_argument("--pending", help="pending list that may name a missed goal")
    parser.add_argument("--pending-key", default="leakage_goal")
    args = parser.parse_args()
    try:
        measure(args)
    except (MeasureError, OSError) as error:
        sys.exit(f"leakage: FAIL {error}")


if __name__ == "__main__":
    main()
