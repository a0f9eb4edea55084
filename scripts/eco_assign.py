#!/usr/bin/env python3
"""Spare cells for the gates of a mapped ECO patch, nearest first, or a plain stop."""

import argparse
import math
import re
import sys

from eco_netlist import Netlist, read_liberty


def function_of(master):
    """NAND2x1_ASAP7_75t_L and NAND2x2_ASAP7_75t_SL are both NAND2."""
    match = re.match(r"([A-Z0-9]+?)x[0-9p]+_", master)
    if not match:
        raise SystemExit(f"eco_assign: cell {master} has no drive suffix")
    return {"DFFHQN": "SDFH"}.get(match.group(1), match.group(1))


def read_context(path):
    spares = []
    points = {}
    clocks = set()
    inverted = set()
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "spare":
                name, master, x, y, free = words[1:]
                spares.append({"name": name, "master": master, "function": function_of(master),
                               "x": float(x), "y": float(y), "free": free == "1"})
            elif words[0] == "point":
                points[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "clock":
                clocks.add(words[1])
            elif words[0] == "inverted":
                inverted.add(words[1])
            else:
                raise SystemExit(f"eco_assign: {path}: line not understood: {line.strip()}")
    return spares, points, clocks, inverted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mapped", help="patch netlist on the spare kinds")
    parser.add_argument("context", help="spares and fixed points of the layout")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once per file")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a gate's aim to its spare, um")
    parser.add_argument("--plan", required=True, help="plan to write")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    patch = Netlist(args.mapped)
    spares, points, clocks, inverted = read_context(args.context)
    missing = [port for port in patch.inputs + patch.outputs if port not in points and port not in clocks]
    if missing:
        raise SystemExit(f"eco_assign: the layout gave no place for the patch ports {' '.join(missing)}")

    # Nets of the patch, each with its gates and the ports on it. An input that
    # the layout reads from a net of the opposite polarity gets a spare inverter
    # of its own, which then drives every gate that read the input.
    gates = {}
    members = {}
    inverter = next((spare["master"] for spare in spares if spare["function"] == "INV"), None)
    for port in sorted(inverted):
        if inverter is None:
            raise SystemExit("eco_assign: no spare inverter for the inverted input " + port)
        gates[f"tap_{port}"] = {"master": inverter, "function": "INV", "pins": {"A": port, "Y": f"{port}_tap"}}
    for name, (master, pins) in patch.instances.items():
        pins = {pin: f"{net}_tap" if net in inverted else net for pin, net in pins.items()}
        gates[name] = {"master": master, "function": function_of(master), "pins": pins}
    for name, gate in gates.items():
        for pin, net in gate["pins"].items():
            members.setdefault(net, []).append(name)
    for port in patch.inputs + patch.outputs:
        members.setdefault(port, [])
    for alias, net in list(patch.aliases.items()):
        if net in inverted:
            patch.aliases[alias] = net = f"{net}_tap"
        members.setdefault(net, [])

    def fixed_place(net):
        if net in points:
            return points[net]
        for alias, target in patch.aliases.items():
            if target == net and alias in points:
                return points[alias]
        return None

    # Aims: each gate at the mean place of its nets' other members, fixed ports
    # and gates already assigned included, found by a few rounds of averaging
    centre_x = sum(x for x, y in points.values()) / len(points)
    centre_y = sum(y for x, y in points.values()) / len(points)
    aims = {name: (centre_x, centre_y) for name in gates}
    assigned = {}

    def relax():
        for _ in range(30):
            for name, gate in gates.items():
                if name in assigned:
                    continue
                total_x = total_y = count = 0
                for pin, net in gate["pins"].items():
                    if net.startswith("1'b"):
                        continue
                    place = fixed_place(net)
                    others = [aims[other] for other in members[net] if other != name]
                    if place is not None:
                        others.append(place)
                    for x, y in others:
                        total_x += x
                        total_y += y
                        count += 1
                if count:
                    aims[name] = (total_x / count, total_y / count)

    # Gates nearest the fixed ports go first, and every assignment pulls the
    # aims of the gates left towards the spares already taken.
    relax()
    first_aims = dict(aims)
    free = [spare for spare in spares if spare["free"]]
    order = []
    while len(order) < len(gates):
        def pull(name):
            x, y = aims[name]
            return min(math.hypot(x - px, y - py) for px, py in
                       [points[p] for p in points] + [aims[g] for g in assigned])
        name = min((name for name in gates if name not in assigned), key=lambda n: (pull(n), n))
        gate = gates[name]
        x, y = aims[name]
        candidates = sorted((math.hypot(spare["x"] - x, spare["y"] - y), spare["name"], spare)
                            for spare in free if spare["function"] == gate["function"])
        if not candidates or candidates[0][0] > args.reach:
            kind_total = sum(1 for spare in spares if spare["function"] == gate["function"])
            within = sum(1 for spare in spares if spare["function"] == gate["function"]
                         and math.hypot(spare["x"] - x, spare["y"] - y) <= args.reach)
            wanted = sum(1 for other in gates.values() if other["function"] == gate["function"])
            nearest = f", the nearest free one {candidates[0][0]:.1f} um away" if candidates else ""
            lines = [f"ECO STOP: no free {gate['function']} spare within {args.reach:.1f} um of ({x:.1f}, {y:.1f}) um "
                     f"for patch cell {name} ({gate['master']}){nearest}. The patch needs {wanted} {gate['function']} "
                     f"cells; {within} of the {kind_total} such spares lie within reach of this one."]
            lines.append("ECO STOP: by function, cells the patch needs and spares within reach of their first aims:")
            for function in sorted({other["function"] for other in gates.values()}):
                needed = [other for other in gates if gates[other]["function"] == function]
                near = {spare["name"] for spare in spares if spare["function"] == function and any(
                    math.hypot(spare["x"] - first_aims[other][0], spare["y"] - first_aims[other][1]) <= args.reach
                    for other in needed)}
                lines.append(f"ECO STOP:   {function:8s} needs {len(needed):3d}, spares within reach {len(near):3d}")
            raise SystemExit("\n".join(lines))
        distance, _, spare = candidates[0]
        free.remove(spare)
        assigned[name] = spare
        aims[name] = (spare["x"], spare["y"])
        order.append((name, distance))
        relax()

    # Plan for the layout script
    with open(args.plan, "w") as stream:
        for name, distance in order:
            spare = assigned[name]
            gate = gates[name]
            stream.write(f"use {spare['name']} {spare['master']} {name} {gate['master']} "
                         f"{spare['x']:.3f} {spare['y']:.3f} {distance:.3f}\n")
            cell = cells[gate["master"]]
            for pin, net in sorted(gate["pins"].items()):
                net = patch.aliases.get(net, net)
                if net == "1'b0":
                    reference = "tie"
                elif net == "1'b1":
                    raise SystemExit(f"eco_assign: {name}/{pin} needs a constant 1, which the spare ties do not give")
                elif net in patch.inputs:
                    reference = f"anchor {net}"
                else:
                    reference = f"net {net}"
                direction = "output" if pin in cell["outputs"] else "input"
                stream.write(f"pin {spare['name']} {pin} {direction} {reference}\n")
        for port in patch.outputs:
            net = patch.aliases.get(port, port)
            if net in patch.inputs:
                stream.write(f"endpoint {port} anchor {net}\n")
            elif net == "1'b0" or net == "1'b1":
                raise SystemExit(f"eco_assign: patch output {port} is a constant; tie it by hand")
            else:
                stream.write(f"endpoint {port} net {net}\n")
    for name, distance in order:
        spare = assigned[name]
        print(f"{name} ({gates[name]['master']}) -> {spare['name']} at ({spare['x']:.1f}, {spare['y']:.1f}) um, "
              f"{distance:.1f} um from its aim")


if __name__ == "__main__":
    sys.exit(main())
