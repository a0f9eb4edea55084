#!/usr/bin/env python3
"""Timing margins of a layout against a reference layout, by endpoint class.

Reads the endpoint tables that scripts/endpoint_slack.tcl writes (the 950 MHz
functional constraints at the slow and fast corners, and the shift mode at the
fast corner), the SRAM path table that scripts/sram_paths.tcl writes at the
slow corner, the cells' worst setup slack at the slow corner with their
threshold flavour (scripts/leakage.py --cells), and the reference layout's
tables (--write-reference and --write-sram-reference make them from that
layout's own tables). It fails when one of these rules breaks:

  setup       an endpoint that the reference had at or above the setup margin
              stays there; the endpoints under it grow in number by none and
              each gets no worse (slow corner);
  rvt         every cell in RVT has at least the RVT margin of setup slack;
  sram floor  every SRAM pin's worst path keeps the SRAM floor of its
              direction at the slow corner (reads start at a macro output,
              inputs end at a macro input);
  sram path   each SRAM path through each standard cell keeps at least the
              lower of its reference slack (to 0.001 ps) and the keep of its
              direction and the cell's flavour (slow corner);
  sram ff     every SRAM pin keeps the setup margin at the fast corner, and
              the hold margin or, where that was lower, its reference hold
              slack (to 0.001 ps);
  hold        every endpoint keeps the hold margin in both modes at the fast
              corner and in the functional mode at the slow corner.

The path rule is kept per pair of an SRAM pin and a standard cell, for each
direction: the pair's slack is that of the worst path between the pin and the
cell, which scripts/sram_paths.tcl lists for every pair under the largest keep
of the direction. A pair that is not listed has every path through it at or
above that keep, so it meets the rule at any flavour, and a pair missing from
the reference is held to its keep. A missing table, an unread line, a table
listed under less than the largest keep, or an endpoint or SRAM pin missing
from a table fails too.
"""
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_classes import CLASSES, OTHERS  # noqa: E402

TABLES = ["func_ss", "func_ff", "shift_ff"]


class CheckError(Exception):
    pass


def number(text, where):
    if text == "":
        return None
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: not a number: {text!r}")


def read_table(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != ["kind", "pin", "setup_ps", "hold_ps", "start"]:
            raise CheckError(f"{path}: unexpected header {reader.fieldnames}")
        for line, row in enumerate(reader, 2):
            if row["kind"] not in ("endpoint", "sram_in", "sram_out") or not row["pin"]:
                raise CheckError(f"{path}:{line}: line not read")
            key = ("out " if row["kind"] == "sram_out" else "") + row["pin"]
            rows[key] = (row["kind"], number(row["setup_ps"], f"{path}:{line}"),
                         number(row["hold_ps"], f"{path}:{line}"), row["start"])
    if not rows:
        raise CheckError(f"{path}: no endpoint")
    return rows


def endpoint_class(start, end):
    for name, rules in CLASSES:
        for side, pattern in rules:
            if re.search(pattern, start if side == "start" else end):
                return name
    return OTHERS


def write_reference(args):
    ss = read_table(args.func_ss)
    ff = read_table(args.func_ff)
    with open(args.write_reference, "w", newline="") as handle:
        handle.write(f"# Reference of {args.label}: endpoints under {args.margin} ps of setup slack at the slow corner\n"
                     "# under the 950 MHz constraints, and every SRAM pin at the slow and fast corners.\n"
                     "# Written by scripts/margin_check.py --write-reference from scripts/endpoint_slack.tcl tables.\n")
        writer = csv.writer(handle)
        writer.writerow(["kind", "pin", "class", "setup_ss_ps", "setup_ff_ps"])
        count = 0
        for pin, (kind, setup, _, start) in sorted(ss.items()):
            ff_setup = ff[pin][1] if pin in ff else None
            if kind.startswith("sram") or (setup is not None and setup < args.margin):
                klass = endpoint_class(start, pin) if start else ("macro reads" if kind == "sram_out" else "")
                writer.writerow([kind, pin.removeprefix("out "), klass, "" if setup is None else f"{setup:.3f}",
                                 "" if ff_setup is None else f"{ff_setup:.3f}"])
                count += 1
        handle.write(f"# endpoints {sum(1 for row in ss.values() if row[0] != 'sram_out')}\n")
    print(f"margin_check: reference of {count} pins written to {args.write_reference}")


def read_reference(path):
    rows = {}
    endpoints = None
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#") or line.startswith("# endpoints")]
    for line in lines:
        if line.startswith("# endpoints"):
            endpoints = int(line.split()[2])
    reader = csv.DictReader(line for line in lines if not line.startswith("#"))
    for row in reader:
        rows[("out " if row["kind"] == "sram_out" else "") + row["pin"]] = (row["kind"], row["class"], number(row["setup_ss_ps"], path), number(row["setup_ff_ps"], path))
    if not rows or endpoints is None:
        raise CheckError(f"{path}: no reference rows or no endpoint count")
    return rows, endpoints


SRAM_DIRECTIONS = ("read", "input")
# A reference slack is kept to 0.001 ps. The timer sums delays in single
# precision, whose step near 1 ns is about 0.0001 ps, and on release 1.4 a read
# path of some 40 cells, none of them changed, lost one such step.
REFERENCE_RESOLUTION_PS = 0.001
SRAM_CLASSES = {"read": "macro reads", "input": "macro inputs"}
SRAM_TABLE_FIELDS = ["kind", "direction", "pin", "cell", "master", "slack_ps"]
SRAM_REFERENCE_FIELDS = ["kind", "direction", "pin", "cell", "setup_ss_ps", "setup_ff_ps", "hold_ff_ps"]


def sram_key(direction, pin):
    return ("out " if direction == "read" else "") + pin


def read_rows(path, fieldnames):
    """Comment lines and (place, row) pairs of a CSV file whose comments start with '#'."""
    comments = []
    rows = []
    header = None
    with open(path) as handle:
        for line_number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if text.startswith("#"):
                comments.append(text)
                continue
            fields = next(csv.reader([text]))
            where = f"{path}:{line_number}"
            if header is None:
                if fields != fieldnames:
                    raise CheckError(f"{where}: unexpected header {fields}")
                header = fields
                continue
            if len(fields) != len(header):
                raise CheckError(f"{where}: line not read")
            rows.append((where, dict(zip(header, fields))))
    if header is None:
        raise CheckError(f"{path}: no header")
    return comments, rows


def listed_limits(comments, path):
    for line in comments:
        if line.startswith("# listed_ps "):
            limits = {}
            for field in line.split()[2:]:
                direction, _, value = field.partition("=")
                limits[direction] = number(value, path)
            if set(limits) == set(SRAM_DIRECTIONS) and None not in limits.values():
                return limits
    raise CheckError(f"{path}: no listing limit of both directions")


def sram_row(where, row):
    if (row["kind"], bool(row["cell"])) not in (("pin", False), ("path", True)) \
            or row["direction"] not in SRAM_DIRECTIONS or not row["pin"]:
        raise CheckError(f"{where}: line not read")


def read_sram_paths(path):
    """Pins (direction, slack), pairs (master, slack) and listing limits of a scripts/sram_paths.tcl table."""
    comments, rows = read_rows(path, SRAM_TABLE_FIELDS)
    pins = {}
    pairs = {}
    for where, row in rows:
        sram_row(where, row)
        slack = number(row["slack_ps"], where)
        if row["kind"] == "pin":
            if row["pin"] in pins:
                raise CheckError(f"{where}: {row['pin']} twice")
            pins[row["pin"]] = (row["direction"], slack)
        else:
            key = (row["direction"], row["pin"], row["cell"])
            if slack is None or not row["master"] or key in pairs:
                raise CheckError(f"{where}: line not read")
            pairs[key] = (row["master"], slack)
    if not pins:
        raise CheckError(f"{path}: no SRAM pin")
    for direction, pin, _ in pairs:
        if pins.get(pin, ("",))[0] != direction:
            raise CheckError(f"{path}: pair of {pin} without its pin row")
    cost = next((line[7:] for line in comments if line.startswith("# cost ")), "")
    return pins, pairs, listed_limits(comments, path), cost


def read_sram_reference(path):
    """Pins (direction, setup SS, setup FF, hold FF), pairs (setup SS) and listing limits of the reference."""
    comments, rows = read_rows(path, SRAM_REFERENCE_FIELDS)
    pins = {}
    pairs = {}
    for where, row in rows:
        sram_row(where, row)
        values = [number(row[field], where) for field in ("setup_ss_ps", "setup_ff_ps", "hold_ff_ps")]
        if row["kind"] == "pin":
            pins[row["pin"]] = (row["direction"], *values)
        elif values[0] is None:
            raise CheckError(f"{where}: line not read")
        else:
            pairs[(row["direction"], row["pin"], row["cell"])] = values[0]
    if not pins:
        raise CheckError(f"{path}: no SRAM pin")
    return pins, pairs, listed_limits(comments, path)


def write_sram_reference(args):
    pins, pairs, listed, _ = read_sram_paths(args.sram_paths)
    ff = read_table(args.func_ff)

    def show(value, digits=4):
        return "" if value is None else f"{value:.{digits}f}"
    # Inputs held constant are no endpoint at any corner, and no pin timed at
    # the slow corner may be missing at the fast one.
    rows = []
    for pin, (direction, slack) in sorted(pins.items()):
        key = sram_key(direction, pin)
        if key not in ff and slack is not None:
            raise CheckError(f"{args.func_ff}: SRAM pin {pin} is not in the table")
        _, setup_ff, hold_ff, _ = ff.get(key, (None, None, None, None))
        rows.append(["pin", direction, pin, "", show(slack), show(setup_ff, 3), show(hold_ff, 3)])
    rows += [["path", direction, pin, cell, show(slack), "", ""]
             for (direction, pin, cell), (_, slack) in sorted(pairs.items())]
    with open(args.write_sram_reference, "w", newline="") as handle:
        handle.write(f"# SRAM reference of {args.label}, written by make; not to be edited.\n"
                     "# SRAM paths through each standard cell at the slow corner, listed under the largest keep of\n"
                     "# their direction (scripts/sram_paths.tcl), and every SRAM pin at the slow and fast corners\n"
                     "# (scripts/endpoint_slack.tcl), under the 950 MHz constraints; written by\n"
                     "# scripts/margin_check.py --write-sram-reference.\n"
                     f"# listed_ps read={listed['read']:g} input={listed['input']:g}\n")
        writer = csv.writer(handle)
        writer.writerow(SRAM_REFERENCE_FIELDS)
        writer.writerows(rows)
    print(f"margin_check: SRAM reference of {len(pins)} pins and {len(pairs)} paths written to "
          f"{args.write_sram_reference}")


def sram_settings(items, option, parts):
    """Values of 'read=80' (one part) or 'read,L=156' (two parts) settings."""
    values = {}
    for item in items or []:
        key, _, value = item.partition("=")
        fields = tuple(key.split(","))
        if len(fields) != parts or fields[0] not in SRAM_DIRECTIONS:
            raise CheckError(f"--{option}: cannot read {item!r}")
        values[fields if parts > 1 else fields[0]] = number(value, f"--{option}")
    if {key if parts == 1 else key[0] for key in values} != set(SRAM_DIRECTIONS) or None in values.values():
        raise CheckError(f"--{option} needs a value of each direction")
    return values


def flavour_of(master, where):
    match = re.search(r"_ASAP7_75t_(L|SL|R)$", master)
    if not match:
        raise CheckError(f"{where}: no threshold flavour in {master}")
    return match.group(1)


def check(args):
    reference, reference_endpoints = read_reference(args.reference)
    tables = {name: read_table(getattr(args, name)) for name in TABLES}
    ss = tables["func_ss"]
    failures = []
    table = defaultdict(lambda: defaultdict(int))
    worst = defaultdict(dict)

    def note_worst(klass, key, value):
        if value is not None and (key not in worst[klass] or value < worst[klass][key]):
            worst[klass][key] = value

    # setup
    below = {pin for pin, (kind, setup, _, _) in ss.items() if kind != "sram_out" and setup is not None
             and setup < args.margin}
    reference_below = {pin for pin, row in reference.items() if row[0] != "sram_out" and row[2] is not None
                       and row[2] < args.margin}
    for pin in sorted(reference_below):
        if pin not in ss:
            failures.append(f"setup: {pin} of the reference is not in the table")
            continue
        now = ss[pin][1]
        klass = reference[pin][1]
        table[klass]["reference under margin"] += 1
        note_worst(klass, "reference", reference[pin][2])
        note_worst(klass, "now", now)
        if now is None or now < reference[pin][2]:
            failures.append(f"setup: {pin} {reference[pin][2]:.2f} -> {now} ps, worse than the reference")
    for pin in sorted(below - reference_below):
        failures.append(f"setup: {pin} at {ss[pin][1]:.2f} ps, under the {args.margin} ps margin, was not")
    for pin in below:
        start = ss[pin][3]
        table[endpoint_class(start, pin) if start else OTHERS]["under margin now"] += 1
    if len(below) > len(reference_below):
        failures.append(f"setup: {len(below)} endpoints under the margin, against {len(reference_below)}")

    # SRAM floor
    pins, pairs, listed, sram_cost = read_sram_paths(args.sram_paths)
    reference_pins, reference_pairs, reference_listed = read_sram_reference(args.sram_reference)
    floor = sram_settings(args.sram_floor, "sram-floor", 1)
    keep = sram_settings(args.sram_keep, "sram-keep", 2)
    largest_keep = {direction: max(value for (side, _), value in keep.items() if side == direction)
                    for direction in SRAM_DIRECTIONS}
    sram = defaultdict(lambda: defaultdict(int))
    sram_worst = defaultdict(dict)

    def note_sram(direction, key, value, lowest=True):
        known = sram_worst[direction].get(key)
        if value is not None and (known is None or (value < known if lowest else value > known)):
            sram_worst[direction][key] = value

    for direction in SRAM_DIRECTIONS:
        for name, limits in (("table", listed), ("reference", reference_listed)):
            if limits[direction] < largest_keep[direction]:
                failures.append(f"sram path: the {name} lists {direction} pairs under {limits[direction]:g} ps only, "
                                f"under the largest keep of {largest_keep[direction]:g} ps")
    for pin in sorted(set(reference_pins) - set(pins)):
        failures.append(f"sram floor: {pin} of the reference is not in the SRAM table")
    for pin, (direction, slack) in sorted(pins.items()):
        sram[direction]["pins"] += 1
        table[SRAM_CLASSES[direction]]["SRAM pins"] += 1
        note_worst(SRAM_CLASSES[direction], "worst SS", slack)
        reference = reference_pins.get(pin)
        if slack is None:
            if reference is not None and reference[1] is not None:
                failures.append(f"sram floor: {pin} is not timed, was {reference[1]:.2f} ps")
            continue
        sram[direction]["timed"] += 1
        note_sram(direction, "worst", slack)
        if slack < floor[direction]:
            sram[direction]["under floor"] += 1
            failures.append(f"sram floor: {pin} at {slack:.2f} ps, under the {direction} floor of "
                            f"{floor[direction]:g} ps")

    # SRAM paths through each cell
    for (direction, pin, cell), (master, slack) in sorted(pairs.items()):
        sram[direction]["pairs"] += 1
        own_keep = keep.get((direction, flavour_of(master, f"{args.sram_paths}: {cell}")))
        if own_keep is None:
            raise CheckError(f"--sram-keep: no keep of {direction} paths through {master}")
        reference = reference_pairs.get((direction, pin, cell))
        if reference is None:
            sram[direction]["new pairs"] += 1
        else:
            sram[direction]["in reference"] += 1
            note_sram(direction, "loss", reference - slack, lowest=False)
        if reference is not None and reference < own_keep:
            broken = slack < reference - REFERENCE_RESOLUTION_PS
            bound = f"its reference {reference:.4f} ps"
        else:
            broken = slack < own_keep
            bound = f"the keep of {own_keep:g} ps"
        if broken:
            sram[direction]["breaks"] += 1
            failures.append(f"sram path: {direction} {pin} through {cell} ({master}) at {slack:.4f} ps, under {bound}")

    # SRAM pins at the fast corner
    ff = tables["func_ff"]
    for pin, (direction, _) in sorted(pins.items()):
        key = sram_key(direction, pin)
        if key not in ff:
            if pins[pin][1] is not None:
                failures.append(f"sram ff: {pin} is not in the FF table")
            continue
        _, setup, hold, _ = ff[key]
        reference = reference_pins.get(pin, (direction, None, None, None))
        note_worst(SRAM_CLASSES[direction], "worst FF", setup)
        note_sram(direction, "FF setup", setup)
        note_sram(direction, "FF hold", hold)
        if setup is None and reference[2] is not None:
            failures.append(f"sram ff: {pin} has no setup slack, was {reference[2]:.2f} ps")
        elif setup is not None and setup < args.margin:
            failures.append(f"sram ff: {pin} setup at {setup:.2f} ps, under the {args.margin} ps margin")
        hold_bound = args.hold_margin
        if reference[3] is not None and reference[3] < args.hold_margin:
            hold_bound = reference[3] - REFERENCE_RESOLUTION_PS
        if hold is None and reference[3] is not None:
            failures.append(f"sram ff: {pin} has no hold slack, was {reference[3]:.2f} ps")
        elif hold is not None and hold < hold_bound:
            failures.append(f"sram ff: {pin} hold at {hold:.3f} ps, under {hold_bound:.3f} ps")

    # RVT cells
    rvt = 0
    with open(args.cells) as handle:
        for line, row in enumerate(csv.DictReader(handle), 2):
            if row["flavour"] != "RVT":
                continue
            rvt += 1
            slack = number(row["worst_slack_ps"], f"{args.cells}:{line}")
            if slack is not None and slack < args.rvt_margin:
                failures.append(f"rvt: {row['instance']} ({row['master']}) has {slack:.2f} ps")

    # hold
    hold_worst = {}
    for name in TABLES:
        values = [row[2] for row in tables[name].values() if row[0] != "sram_out" and row[2] is not None]
        if not values:
            failures.append(f"hold: no hold slack in the {name} table")
            continue
        hold_worst[name] = min(values)
        for pin, (kind, _, hold, _) in tables[name].items():
            # SRAM inputs at FF keep the SRAM rule, which allows a lower reference slack.
            if kind == "sram_out" or (kind == "sram_in" and name == "func_ff"):
                continue
            if hold is not None and hold < args.hold_margin:
                failures.append(f"hold: {pin} at {hold:.2f} ps in {name}")

    lines = [f"Margins of {args.label} against {args.reference_label}",
             f"setup margin {args.margin} ps (LVT and SLVT drivers), RVT margin {args.rvt_margin} ps, "
             f"hold margin {args.hold_margin} ps",
             f"endpoints: {len([1 for r in ss.values() if r[0] != 'sram_out'])} now, {reference_endpoints} in the reference",
             f"setup endpoints under {args.margin} ps at SS: {len(below)} now, {len(reference_below)} in the reference",
             f"cells in RVT: {rvt}",
             "hold worst: " + ", ".join(f"{name} {value:.2f} ps" for name, value in hold_worst.items()),
             "SRAM paths: per direction, SRAM pin and standard cell, the worst path between the pin and the cell at SS,",
             "  listed under the largest keep of the direction; a pair not listed is at or above it",
             f"SRAM table: {sram_cost}",
             "",
             f"{'SRAM':<6} {'floor':>5} {'keep L/SL/R':>12} {'pins':>5} {'timed':>5} {'u. floor':>8} "
             f"{'worst SS':>8} {'pairs':>6} {'in ref.':>7} {'new':>5} {'breaks':>6} {'most lost':>9} "
             f"{'FF setup':>8} {'FF hold':>8}"]

    def shown(value, digits=1):
        return "-" if value is None else f"{value:.{digits}f}"
    for direction in SRAM_DIRECTIONS:
        counts = sram[direction]
        values = sram_worst[direction]
        keeps = "/".join(shown(keep.get((direction, flavour)), 0) for flavour in ("L", "SL", "R"))
        lines.append(f"{direction:<6} {floor[direction]:>5g} {keeps:>12} {counts['pins']:>5} {counts['timed']:>5} "
                     f"{counts['under floor']:>8} {shown(values.get('worst')):>8} {counts['pairs']:>6} "
                     f"{counts['in reference']:>7} {counts['new pairs']:>5} {counts['breaks']:>6} "
                     f"{shown(values.get('loss'), 4):>9} {shown(values.get('FF setup')):>8} "
                     f"{shown(values.get('FF hold')):>8}")
    lines += ["",
              f"{'class':<22} {'under margin':>12} {'ref. under':>10} {'worst ref.':>10} {'worst now':>10} "
              f"{'SRAM pins':>9} {'worst SS':>9} {'worst FF':>9}"]
    classes = [name for name, _ in CLASSES] + [OTHERS]
    for klass in classes:
        counts = table[klass]
        values = worst[klass]

        def show(key):
            return f"{values[key]:.1f}" if key in values else "-"
        lines.append(f"{klass:<22} {counts['under margin now']:>12} {counts['reference under margin']:>10} "
                     f"{show('reference'):>10} {show('now'):>10} {counts['SRAM pins']:>9} "
                     f"{show('worst SS'):>9} {show('worst FF'):>9}")
    lines.append("")
    if args.pending:
        floor_misses = [failure for failure in failures if failure.startswith("sram floor:")]
        if pending_listed(args.pending, args.pending_key):
            if not floor_misses:
                failures.append(f"pending: {args.pending} lists {args.pending_key}, but no SRAM pin is under its floor")
            else:
                lines.append(f"OPEN {len(floor_misses)} SRAM floor misses, listed as {args.pending_key} in {args.pending}:")
                lines.extend("  " + failure for failure in floor_misses)
                lines.append("")
                failures = [failure for failure in failures if not failure.startswith("sram floor:")]
    if failures:
        rules = defaultdict(int)
        for failure in failures:
            rules[failure.split(":")[0]] += 1
        lines.append(f"FAIL {len(failures)} rule breaks (" + ", ".join(f"{rule} {count}" for rule, count in rules.items())
                     + "), such as:")
        for rule in rules:
            lines.extend(["  " + failure for failure in failures if failure.split(":")[0] == rule][:10])
    else:
        lines.append("PASS every rule holds")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return not failures


def pending_listed(path, key):
    """Whether the pending list names the key as a row of its own."""
    if not os.path.exists(path):
        sys.exit(f"margin_check: {path}: no such pending list")
    for line in open(path):
        if re.match(rf"^\s*{re.escape(key)}\s", line):
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in TABLES:
        parser.add_argument(f"--{name.replace('_', '-')}", dest=name)
    parser.add_argument("--sram-paths")
    parser.add_argument("--reference")
    parser.add_argument("--sram-reference")
    parser.add_argument("--write-reference")
    parser.add_argument("--write-sram-reference")
    parser.add_argument("--cells")
    parser.add_argument("--report")
    parser.add_argument("--pending", help="pending list that may name the SRAM floor misses")
    parser.add_argument("--pending-key", default="sram_floor")
    parser.add_argument("--margin", type=float)
    parser.add_argument("--rvt-margin", type=float)
    parser.add_argument("--hold-margin", type=float)
    parser.add_argument("--sram-floor", action="extend", nargs="+", help="floor of each direction in ps, as read=80 input=26")
    parser.add_argument("--sram-keep", action="extend", nargs="+", help="keep of each direction and flavour in ps, as read,L=156")
    parser.add_argument("--label", default="the layout")
    parser.add_argument("--reference-label", default="the reference")
    args = parser.parse_args()

    def need(*options):
        for option in options:
            if getattr(args, option) is None:
                raise CheckError(f"--{option.replace('_', '-')} is needed")
    try:
        if args.write_reference:
            need("func_ss", "func_ff", "margin")
            write_reference(args)
        elif args.write_sram_reference:
            need("sram_paths", "func_ff")
            write_sram_reference(args)
        else:
            need(*TABLES, "sram_paths", "reference", "sram_reference", "cells", "report", "margin", "rvt_margin",
                 "hold_margin", "sram_floor", "sram_keep")
            if not check(args):
                sys.exit(1)
    except (CheckError, OSError, KeyError) as error:
        sys.exit(f"margin_check: FAIL {error}")


if __name__ == "__main__":
    main()
