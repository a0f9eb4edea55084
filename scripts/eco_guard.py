#!/usr/bin/env python3
"""Fail unless the ECO's DEF differs from the release's only in the connections of
the spares that it used and of the endpoint pins that it moved, and unless its
report lists exactly the nets whose wiring changed."""

import argparse
import hashlib
import re
import sys

from eco_wiring import changed_nets

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    layout = {"components": {}, "connections": {}, "sections": {}}
    section = None
    digest = None
    net = None
    collecting = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("DIEAREA", "ROW"):
                    layout["sections"].setdefault(words[0], []).append(line.strip())
                if words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                    digest = hashlib.sha256()
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                layout["sections"][section] = digest.hexdigest()
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                name, master = words[1], words[2]
                place = " ".join(words[3:])
                layout["components"][name] = (master, place)
            elif section in ("PINS", "SPECIALNETS"):
                digest.update(line.encode())
            elif section == "NETS":
                text = line
                if words[0] == "-":
                    net = words[1]
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                    collecting = True
                if collecting:
                    cut = re.search(r"(^|\s)[+;]", text)
                    part = text[: cut.start()] if cut else text
                    for inst, pin in CONNECTION.findall(part):
                        layout["connections"][(inst, pin)] = net
                    if cut:
                        collecting = False
    return layout


def read_report(path):
    spares = set()
    moved = set()
    wired = None
    section = None
    with open(path) as stream:
        for line in stream:
            if not line.startswith(" "):
                section = line.strip()
                if section.startswith("Nets whose wiring changed"):
                    wired = set()
                continue
            words = line.split()
            if section.startswith("Nets whose wiring changed") and words and "as it was" not in line:
                wired.add(words[0])
            if section.startswith("Spare cells used") and words and words[0] != "spare":
                spares.add(words[0])
            elif section.startswith("Endpoint pins moved") and words and words[0] == "moved":
                pin = words[1]
                if "/" in pin:
                    inst, name = pin.rsplit("/", 1)
                    moved.add((inst, name))
                else:
                    moved.add(("PIN", pin))
    if not spares and not moved:
        raise SystemExit(f"eco_guard: {path} names no spare and no moved pin")
    if wired is None:
        raise SystemExit(f"eco_guard: {path} has no list of nets whose wiring changed")
    return spares, moved, wired


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="released final DEF")
    parser.add_argument("changed", help="DEF after the ECO")
    parser.add_argument("report", help="the ECO's report, which lists the spares used and the pins moved")
    args = parser.parse_args()

    spares, moved, wired = read_report(args.report)
    before = read_def(args.released)
    after = read_def(args.changed)
    faults = []

    for key in ("DIEAREA", "ROW", "PINS", "SPECIALNETS"):
        if before["sections"].get(key) != after["sections"].get(key):
            faults.append(f"section {key} differs")

    for name in sorted(set(before["components"]) | set(after["components"])):
        old = before["components"].get(name)
        new = after["components"].get(name)
        if old is None:
            faults.append(f"cell {name} added ({new[0]})")
        elif new is None:
            faults.append(f"cell {name} removed ({old[0]})")
        elif old[0] != new[0]:
            faults.append(f"cell {name} changed from {old[0]} to {new[0]}")
        elif old[1] != new[1]:
            faults.append(f"cell {name} moved from {old[1]} to {new[1]}")

    changed_pins = 0
    for key in sorted(set(before["connections"]) | set(after["connections"])):
        old = before["connections"].get(key)
        new = after["connections"].get(key)
        if old == new:
            continue
        changed_pins += 1
        inst = key[0]
        if inst in spares or key in moved:
            continue
        faults.append(f"pin {inst}/{key[1]} moved from net {old} to {new}")

    rewired = set(changed_nets(args.released, args.changed))
    for name in sorted(rewired - wired):
        faults.append(f"net {name} changed its wiring, and the report does not list it")
    for name in sorted(wired - rewired):
        faults.append(f"net {name} is listed in the report, and its wiring did not change")

    for fault in faults[:40]:
        print(fault)
    if len(faults) > 40:
        print(f"... and {len(faults) - 40} more")
    print(f"{len(before['components'])} cells compared, {changed_pins} pin connections changed, "
          f"{len(spares)} spares used, {len(moved)} endpoint pins moved, {len(rewired)} nets with new wiring")
    if faults:
        print(f"ECO GUARD FAIL: {len(faults)} differences that the ECO does not account for")
        return 1
    print("ECO GUARD PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
