#!/usr/bin/env python3
"""Timing margins of a layout against the reference release, by endpoint class.

Reads the endpoint tables that scripts/endpoint_slack.tcl writes (the 950 MHz
functional constraints at the slow and fast corners, and the shift mode at the
fast corner), the cells' worst setup slack at the slow corner with their
threshold flavour (scripts/leakage.py --cells), and the reference release's
table (--write-reference makes it from that release's endpoint tables). It
fails when one of these rules breaks:

  setup   an endpoint that the reference had at or above the setup margin stays
          there; the endpoints under it grow in number by none and each gets no
          worse (slow corner);
  rvt     every cell in RVT has at least the RVT margin of setup slack;
  sram    every SRAM pin keeps at least its reference setup slack at the slow
          and the fast corner (the worst path through the pin);
  hold    every endpoint keeps the hold margin in both modes at the fast corner
          and in the functional mode at the slow corner.

A missing table, an unread line or an endpoint missing from a table fails too.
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

    # SRAM pins
    for pin, (kind, klass, setup_ss, setup_ff) in sorted(reference.items()):
        if not kind.startswith("sram"):
            continue
        label = "macro reads" if kind == "sram_out" else "macro inputs"
        table[label]["SRAM pins"] += 1
        for corner, name, floor in (("SS", "func_ss", setup_ss), ("FF", "func_ff", setup_ff)):
            if floor is None:
                continue
            if pin not in tables[name]:
                failures.append(f"sram: {pin} is not in the {corner} table")
                continue
            now = tables[name][pin][1]
            if now is None or now < floor:
                failures.append(f"sram: {pin} at {corner} {floor:.2f} -> {now} ps")
            else:
                note_worst(label, f"loss {corner}", floor - now)
            note_worst(label, f"worst {corner}", now)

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
            if kind != "sram_out" and hold is not None and hold < args.hold_margin:
                failures.append(f"hold: {pin} at {hold:.2f} ps in {name}")

    lines = [f"Margins of {args.label} against {args.reference_label}",
             f"setup margin {args.margin} ps (LVT and SLVT drivers), RVT margin {args.rvt_margin} ps, "
             f"hold margin {args.hold_margin} ps",
             f"endpoints: {len([1 for r in ss.values() if r[0] != 'sram_out'])} now, {reference_endpoints} in the reference",
             f"setup endpoints under {args.margin} ps at SS: {len(below)} now, {len(reference_below)} in the reference",
             f"cells in RVT: {rvt}",
             "hold worst: " + ", ".join(f"{name} {value:.2f} ps" for name, value in hold_worst.items()),
             "",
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
    if failures:
        lines.append(f"FAIL {len(failures)} rule breaks, such as:")
        lines.extend("  " + failure for failure in failures[:20])
    else:
        lines.append("PASS every rule holds")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in TABLES:
        parser.add_argument(f"--{name.replace('_', '-')}", dest=name, required=True)
    parser.add_argument("--reference")
    parser.add_argument("--write-reference")
    parser.add_argument("--cells")
    parser.add_argument("--report")
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--rvt-margin", type=float)
    parser.add_argument("--hold-margin", type=float)
    parser.add_argument("--label", default="the layout")
    parser.add_argument("--reference-label", default="the reference")
    args = parser.parse_args()
    try:
        if args.write_reference:
            write_reference(args)
            return
        for option in ("reference", "cells", "report", "rvt_margin", "hold_margin"):
            if getattr(args, option) is None:
                raise CheckError(f"--{option.replace('_', '-')} is needed")
        if not check(args):
            sys.exit(1)
    except (CheckError, OSError, KeyError) as error:
        sys.exit(f"margin_check: FAIL {error}")


if __name__ == "__main__":
    main()
