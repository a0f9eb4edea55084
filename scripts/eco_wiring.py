#!/usr/bin/env python3
"""Nets whose connections or wiring differ between two DEFs of one layout."""

import argparse
import hashlib
import sys


def net_digests(path):
    # Each net's entry in NETS, from its name to the closing semicolon
    digests = {}
    inside = False
    name = None
    digest = None
    with open(path, "rb") as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(b"NETS ")
                continue
            if line.startswith(b"END NETS"):
                return digests
            text = line.strip()
            if name is None:
                if not text.startswith(b"- "):
                    continue
                name = text.split()[1].decode()
                digest = hashlib.sha256()
            digest.update(text + b"\n")
            if text.endswith(b";"):
                digests[name] = digest.hexdigest()
                name = None
    raise SystemExit(f"eco_wiring: {path} has no complete NETS section")


def changed_nets(released, changed):
    before = net_digests(released)
    after = net_digests(changed)
    return sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="released final DEF")
    parser.add_argument("changed", help="DEF after the ECO")
    args = parser.parse_args()
    for name in changed_nets(args.released, args.changed):
        print(name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
