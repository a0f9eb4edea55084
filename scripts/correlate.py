#!/usr/bin/env python3
"""Endpoint slack of a flow timing session against sign-off's, for one mode and corner."""
import argparse
import csv
import sys

from timing_classes import classify


def die(message):
    sys.exit(f"correlate: {message}")


def read_session(path):
    references = {}
    slack = {}
    with open(path) as handle:
        lines = [line for line in handle]
    for line in lines:
        if line.startswith("# reference "):
            fields = line.split()
            if len(fields) != 4:
                die(f"{path}: unparsed line: {line.strip()}")
            references[fields[2]] = fields[3]
    rows = csv.DictReader(line for line in lines if not line.startswith("#"))
    if rows.fieldnames != ["pin", "setup_ps", "hold_ps"]:
        die(f"{path}: unexpected columns {rows.fieldnames}")
    for row in rows:
        slack[row["pin"]] = {side: float(row[column]) if row[column] else None
                             for side, column in (("max", "setup_ps"), ("min", "hold_ps"))}
    if not slack:
        die(f"{path}: no endpoint")
    return references, slack


def read_signoff(path):
    """Sign-off's facts file: every endpoint's slack with its startpoint, and the references."""
    references = {}
    slack = {"max": {}, "min": {}}
    start = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "reference":
                if len(fields) != 4:
                    die(f"{path}: unparsed reference line: {line.strip()}")
                references[fields[1]] = fields[2]
            elif fields[0] == "slack":
                if len(fields) != 7 or fields[1] not in slack:
                    die(f"{path}: unparsed slack line: {line.strip()}")
                side, end = fields[1], fields[5]
                value = float(fields[4]) * 1000.0
                if end not in slack[side] or value < slack[side][end]:
                    slack[side][end] = value
                    if side == "max":
                        start[end] = fields[6]
    if not slack["max"] or not slack["min"]:
        die(f"{path}: no setup or no hold slack")
    if not references:
        die(f"{path}: no reference register")
    return references, slack, start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("session", help="CSV of scripts/timing_table.tcl")
    parser.add_argument("signoff", help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--label", required=True)
    parser.add_argument("--ports-below", type=float, default=100.0,
                        help="list port endpoints under this setup slack at sign-off, ps")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rows", help="CSV of every compared endpoint")
    args = parser.parse_args()

    own_references, own = read_session(args.session)
    signoff_references, signoff, start = read_signoff(args.signoff)

    lines = [f"Flow session against sign-off: {args.label}", ""]
    for clock in sorted(set(own_references) | set(signoff_references)):
        mine = own_references.get(clock, "(none)")
        theirs = signoff_references.get(clock, "(none)")
        lines.append(f"reference {clock}: session {mine}, sign-off {theirs}"
                     + ("" if mine == theirs else "  DIFFERENT"))
    lines.append("")

    missing = [end for side in ("max", "min") for end in signoff[side] if end not in own]
    if missing:
        die(f"{len(missing)} endpoints of sign-off are not in the session, such as {missing[:3]}")

    rows = []
    for side in ("max", "min"):
        for end, value in signoff[side].items():
            mine = own[end][side]
            if mine is None:
                die(f"{end}: sign-off times {side} slack, the session does not")
            kind = classify(start.get(end, ""), end)[0] if side == "max" else None
            rows.append((side, end, start.get(end, ""), kind, value, mine, mine - value))

    def summary(title, selected):
        if not selected:
            lines.append(f"{title}: none")
            return
        worst = max(selected, key=lambda row: abs(row[6]))
        lines.append(f"{title}: {len(selected)} endpoints, largest difference {worst[6]:+.2f} ps at {worst[1]}"
                     f" (session {worst[5]:.2f}, sign-off {worst[4]:.2f})")

    setup = [row for row in rows if row[0] == "max"]
    hold = [row for row in rows if row[0] == "min"]
    summary("every setup endpoint", setup)
    summary("every hold endpoint", hold)
    ports = [row for row in setup if row[3] == "ports" and row[4] < args.ports_below]
    summary(f"port setup endpoints under {args.ports_below:g} ps at sign-off", ports)
    port_hold = [row for row in hold if "/" not in row[1] or classify(start.get(row[1], ""), row[1])[0] == "ports"]
    summary("port hold endpoints", port_hold)
    lines.append("")

    lines.append("Worst setup endpoint of each class, ps")
    lines.append(f"{'class':22} {'sign-off':>9} {'session':>9} {'diff':>7}  endpoint")
    classes = {}
    for row in setup:
        if row[3] not in classes or row[4] < classes[row[3]][4]:
            classes[row[3]] = row
    for kind in sorted(classes):
        row = classes[kind]
        lines.append(f"{kind:22} {row[4]:9.2f} {row[5]:9.2f} {row[6]:+7.2f}  {row[1]}")
    worst_own = min(setup, key=lambda row: row[5])
    worst_signoff = min(setup, key=lambda row: row[4])
    worst_hold_own = min(hold, key=lambda row: row[5])
    worst_hold_signoff = min(hold, key=lambda row: row[4])
    lines.append("")
    lines.append(f"worst setup: session {worst_own[5]:.2f} ps ({worst_own[1]}), sign-off {worst_signoff[4]:.2f} ps"
                 f" ({worst_signoff[1]})")
    lines.append(f"worst hold: session {worst_hold_own[5]:.2f} ps ({worst_hold_own[1]}), sign-off"
                 f" {worst_hold_signoff[4]:.2f} ps ({worst_hold_signoff[1]})")
    lines.append("")
    lines.append(f"Port setup endpoints under {args.ports_below:g} ps at sign-off, ps")
    lines.append(f"{'sign-off':>9} {'session':>9} {'diff':>7}  endpoint (startpoint)")
    for row in sorted(ports, key=lambda row: row[4]):
        lines.append(f"{row[4]:9.2f} {row[5]:9.2f} {row[6]:+7.2f}  {row[1]} ({row[2]})")

    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:16]))
    if args.rows:
        with open(args.rows, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["check", "endpoint", "startpoint", "class", "signoff_ps", "session_ps", "diff_ps"])
            for row in rows:
                writer.writerow([row[0], row[1], row[2], row[3] or "", f"{row[4]:.3f}", f"{row[5]:.3f}", f"{row[6]:.3f}"])


if __name__ == "__main__":
    main()
