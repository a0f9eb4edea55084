#!/usr/bin/env python3
"""Netlist change of an ECO: the endpoints whose logic changed, cut at nets that the layout keeps."""

import argparse
import json
import re
import sys

from eco_netlist import Design, Netlist, read_liberty

# Synthesis of the changed RTL restructures logic far from the change, so the
# two netlists are compared by simulated values rather than by structure. The
# equivalence check of the final netlist proves what simulation suggests.


def endpoints(design):
    """Register, clock gate and macro inputs and output ports, each with its net"""
    found = {}
    for name, (master, pins) in design.netlist.instances.items():
        if design.is_box(name):
            for pin, net in pins.items():
                if not design.is_output(master, pin):
                    found[f"pin {name} {pin}"] = net
    for port in design.netlist.outputs:
        found[f"port {port}"] = port
    return found


def kept_nets(design, lowest):
    """Nets that the layout keeps, by simulated value, in two tiers: the outputs
    of registers, clock gates and macros and the ports, then the inputs of
    registers, clock gates and macros. Each value lists every such net that
    carries it, so that the layout can tap the one with the most slack. A value
    that is nearly constant names no net, since too many unequal functions
    share it."""
    outputs = {}
    inputs = {}
    highest = design.patterns - lowest

    def keep(kept, net, reference):
        if net.startswith("1'b"):
            return
        value = design.value(net)
        ones = bin(value).count("1")
        if lowest <= ones <= highest:
            kept.setdefault(value, []).append(reference)

    boxes = sorted(name for name in design.netlist.instances if design.is_box(name))
    for name in boxes:
        master, pins = design.netlist.instances[name]
        for pin, net in sorted(pins.items()):
            if design.is_output(master, pin):
                keep(outputs, net, {"kind": "output", "instance": name, "pin": pin})
            else:
                keep(inputs, net, {"kind": "input", "instance": name, "pin": pin})
    for port in design.netlist.inputs + design.netlist.outputs:
        keep(outputs, port, {"kind": "port", "port": port})
    return outputs, inputs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="synthesized netlist of the release")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once per file")
    parser.add_argument("--patterns", type=int, default=65536, help="random patterns simulated")
    parser.add_argument("--module", default="eco_patch", help="name of the patch module")
    parser.add_argument("--candidates", type=int, default=8, help="kept nets listed for each patch input, at most")
    parser.add_argument("--verilog", required=True, help="patch module to write")
    parser.add_argument("--json", required=True, help="change description to write")
    parser.add_argument("--points", required=True, help="anchors and endpoints for the layout script to write")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    released = Design(Netlist(args.released), cells, args.patterns)
    changed = Design(Netlist(args.changed), cells, args.patterns)
    mask = changed.mask

    old_ends = endpoints(released)
    new_ends = endpoints(changed)
    differing = [key for key, net in sorted(new_ends.items())
                 if key not in old_ends or changed.value(net) != released.value(old_ends[key])]
    removed = sorted(key for key in old_ends if key not in new_ends)

    # A net is nearly constant when fewer than one pattern in a thousand sets it
    # apart, and such a net is never an anchor.
    kept_tiers = kept_nets(released, max(1, args.patterns // 1000))

    # The new cone from each changed endpoint, cut at nets equal to a kept net or
    # to its complement
    old_instances = released.netlist.instances
    anchors = {}
    inverted = {}
    gates = {}
    registers = {}
    constants = set()
    pending = [new_ends[key] for key in differing]
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        if net.startswith("1'b"):
            constants.add(net)
            continue
        value = changed.value(net)
        for kept in kept_tiers:
            if value in kept:
                anchors[net] = kept[value]
                break
            if (~value & mask) in kept:
                inverted[net] = kept[~value & mask]
                break
        if net in anchors or net in inverted:
            continue
        if net not in changed.driver:
            raise SystemExit(f"eco_derive: net {net} has no driver and matches no kept net")
        name, pin = changed.driver[net]
        master, pins = changed.netlist.instances[name]
        if changed.is_box(name):
            if name in old_instances:
                raise SystemExit(f"eco_derive: {name}/{pin} differs from the release but is no new cell")
            if not re.match(r"DFFHQNx\d", master):
                raise SystemExit(f"eco_derive: the change adds {master} {name}, which no spare cell can take")
            registers[name] = {"master": master, "pins": dict(pins)}
            differing.append(f"pin {name} D")
            pending.append(pins["D"])
            continue
        gates[name] = {"master": master, "pins": dict(pins)}
        for input_pin in cells[master]["inputs"]:
            pending.append(pins[input_pin])

    # A new register takes the clock of kept registers with the same clock net.
    clocks = {}
    for name, register in registers.items():
        net = register["pins"]["CLK"]
        value = changed.value(net)
        if value not in kept_tiers[0]:
            raise SystemExit(f"eco_derive: clock {net} of the new register {name} matches no clock of the release")
        clocks[net] = kept_tiers[0][value][0]
        anchors.pop(net, None)

    # Each changed endpoint takes the net that now reaches it.
    change_points = []
    for key in differing:
        kind, *rest = key.split()
        if kind == "pin" and rest[0] in registers:
            continue
        if key not in old_ends:
            raise SystemExit(f"eco_derive: new endpoint {key} is on no new register")
        point = {"kind": kind, "net": new_ends[key]}
        if kind == "port":
            point["port"] = rest[0]
        else:
            point["instance"], point["pin"] = rest
        change_points.append(point)

    # Patch module: anchors and clocks in, changed endpoints out
    names = {"1'b0": "1'b0", "1'b1": "1'b1"}

    def local(net):
        if net not in names:
            names[net] = f"n{len(names) - 2}"
        return names[net]

    # One patch input for each kept value, whether the cone reads it or its
    # complement, with every kept net that carries it as a candidate
    anchor_list = []
    by_reference = {}
    complements = {}
    for net in sorted(anchors, key=local):
        key = json.dumps(anchors[net][0], sort_keys=True)
        if key in by_reference:
            names[net] = by_reference[key]
            continue
        by_reference[key] = local(net)
        anchor_list.append(dict(anchors[net][0], port_name=local(net), candidates=anchors[net][:args.candidates]))
    for net in sorted(inverted, key=local):
        key = json.dumps(inverted[net][0], sort_keys=True)
        if key not in by_reference:
            by_reference[key] = f"{local(net)}_b"
            anchor_list.append(dict(inverted[net][0], port_name=f"{local(net)}_b",
                                    candidates=inverted[net][:args.candidates]))
        complements[net] = by_reference[key]
    for net in sorted(clocks, key=local):
        anchor_list.append(dict(clocks[net], port_name=local(net), clock=True))
    port_lines = [f"  input {anchor['port_name']}" for anchor in anchor_list]
    port_lines += [f"  output e{index}" for index in range(len(change_points))]
    lines = [f"module {args.module} (", ",\n".join(port_lines), ");"]
    internal = set()
    for gate in gates.values():
        internal.update(gate["pins"].values())
    for register in registers.values():
        internal.update(register["pins"].values())
    for net in sorted(internal - set(anchors) - set(clocks) - constants, key=local):
        lines.append(f"  wire {local(net)};")
    for net in sorted(inverted, key=local):
        lines.append(f"  assign {local(net)} = !{complements[net]};")
    for name, gate in gates.items():
        master = gate["master"]
        for pin, net in gate["pins"].items():
            if changed.is_output(master, pin):
                expression = cells[master]["outputs"][pin]
                for input_pin in sorted(cells[master]["inputs"], key=len, reverse=True):
                    expression = re.sub(rf"\b{input_pin}\b", local(gate["pins"][input_pin]), expression)
                expression = expression.replace("*", "&").replace("+", "|")
                lines.append(f"  assign {local(net)} = {expression};")
    for name, register in registers.items():
        pins = register["pins"]
        state = f"r_{local(pins['QN'])}"
        lines.append(f"  reg {state};")
        lines.append(f"  always @(posedge {local(pins['CLK'])}) {state} <= {local(pins['D'])};")
        lines.append(f"  assign {local(pins['QN'])} = !{state};")
    for index, point in enumerate(change_points):
        lines.append(f"  assign e{index} = {local(point['net'])};")
    lines.append("endmodule")
    with open(args.verilog, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    description = {
        "module": args.module,
        "endpoints": [dict(point, port_name=f"e{index}") for index, point in enumerate(change_points)],
        "anchors": anchor_list,
        "registers": [{"instance": name, "state": f"r_{local(register['pins']['QN'])}",
                       "clock": local(register["pins"]["CLK"])} for name, register in registers.items()],
        "gates": [{"instance": name, "master": gate["master"]} for name, gate in gates.items()],
        "removed_endpoints": removed,
        "patterns": args.patterns,
    }
    with open(args.json, "w") as stream:
        json.dump(description, stream, indent=1)

    def reference(item):
        if item["kind"] == "port":
            return f"port {item['port']}"
        return f"{item['kind']} {item['instance']} {item['pin']}"

    with open(args.points, "w") as stream:
        for anchor in anchor_list:
            if anchor.get("clock"):
                stream.write(f"clock {anchor['port_name']} {reference(anchor)}\n")
                continue
            for candidate in anchor["candidates"]:
                stream.write(f"anchor {anchor['port_name']} {reference(candidate)}\n")
        for point in description["endpoints"]:
            stream.write(f"endpoint {point['port_name']} {reference(point)}\n")
    print(f"{len(change_points)} endpoints changed, {len(registers)} new registers, {len(gates)} gates, "
          f"{len(anchor_list)} anchors, {len(removed)} endpoints removed")
    for point in change_points:
        print("endpoint", point.get("port") or f"{point['instance']}/{point['pin']}")
    for name in registers:
        print("register", name)
    for anchor in anchor_list:
        for candidate in anchor.get("candidates", [anchor]):
            print("anchor", anchor["port_name"], candidate.get("port") or f"{candidate['instance']}/{candidate['pin']}")


if __name__ == "__main__":
    sys.exit(main())
