#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and list each chain's length and inverting cells."""
import argparse
import re
import sys

CHAIN_COUNT = 16


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        text = open(path).read()
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;)]",
                                           module.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[module.group(1)] = names
    return outputs


def plain(net):
    return net.strip().lstrip("\\").strip()


def read_netlist(path, outputs):
    text = open(path).read()
    drivers = {}
    aliases = {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net) for pin, net in connection.findall(body)}
        for pin in outputs.get(master, ()):
            if pin in pins:
                drivers[pins[pin]] = (master, plain(name), pins)
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", text, re.M):
        aliases[plain(match.group(1))] = plain(match.group(2))
    return drivers, aliases


def trace(index, drivers, aliases):
    net = f"scan_out[{index}]"
    start = f"scan_in[{index}]"
    flops = 0
    inversions = 0
    steps = 0
    while net != start:
        steps += 1
        if steps > 1_000_000:
            sys.exit(f"scan_chains: chain {index} loops")
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            sys.exit(f"scan_chains: chain {index} stops at net {net}, which no cell drives")
        master, name, pins = drivers[net]
        if master.startswith("SDF"):
            flops += 1
            inversions += 1
            net = pins["SI"]
        elif master.startswith(("BUF", "HB")):
            net = pins["A"]
        elif master.startswith("INV"):
            inversions += 1
            net = pins["A"]
        else:
            sys.exit(f"scan_chains: chain {index} passes through {name} ({master})")
    return flops, inversions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chain_list", help="chain lengths written by the stitch stage")
    parser.add_argument("output", help="one line per chain: index, length, inverting cells")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    args = parser.parse_args()

    listed = {}
    for line in open(args.chain_list):
        words = line.split()
        if len(words) != 3 or words[0] != "chain":
            sys.exit(f"scan_chains: unexpected line in {args.chain_list}: {line.rstrip()}")
        listed[int(words[1])] = int(words[2])
    if sorted(listed) != list(range(CHAIN_COUNT)):
        sys.exit(f"scan_chains: {args.chain_list} lists chains {sorted(listed)}")

    drivers, aliases = read_netlist(args.netlist, output_pins(args.models))
    failed = False
    with open(args.output, "w") as out:
        for index in range(CHAIN_COUNT):
            flops, inversions = trace(index, drivers, aliases)
            print(f"chain {index:2d}: {flops} flops, {inversions} inverting cells")
            if flops != listed[index]:
                print(f"scan_chains: chain {index} has {flops} flops in the netlist and {listed[index]} in the list")
                failed = True
            out.write(f"{index} {flops} {inversions}\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
