#!/usr/bin/env python3
"""Failing setup endpoints of one mode and corner, by class and by stage of the completion-to-issue chain."""
import argparse
import math
import os
import re
import signal
import sys
from collections import defaultdict

PORT = r"^[^/]+$"

# Classes in the order they are tried. An endpoint goes to the first class
# with a matching pattern, "start" or "end" naming the pin that is matched.
CLASSES = [
    ("ports", [("start", PORT), ("end", PORT)]),
    ("macro reads", [("start", r"\.u_macro/rd_out\[")]),
    ("macro inputs", [("end", r"\.u_macro/(addr_in|wd_in|ce_in|we_in)\b")]),
    ("deadline comparisons", [("start", r"^u_monitors\.deadline\["), ("end", r"^u_monitors\.expired\[")]),
    ("scoreboard lookups", [("end", r"^u_scoreboard\.(write_word|write_valid|ready_valid|alloc_ready_valid"
                                   r"|release_error_valid|count_error_valid)\[")]),
    ("release arbitration", [("end", r"^u_release\.(input_|pending|ready_flag|grant_pointer|stage_|list_count"
                                     r"|list_queue_)")]),
    ("ready windows", [("end", r"^g_class\[\d\]\.u_window\.")]),
]
OTHERS = "others"

# Chain stages, as the edge at which the chain's value reaches a register,
# counted from the edge that takes the completion. The monitors' held flags
# free the completing job's monitor at edge 0 and take one for its
# successor at edge 6.
STAGES = [
    ("0", r"^u_release\.(input_data|input_kind|input_list|input_freed|input_count|pending|ready_flag)\["),
    ("0/6", r"^u_monitors\.held\["),
    ("1", r"^u_release\.(stage_valid|stage_kind|stage_slot|stage_tag|stage_list|stage_list_slot|stage_forward"
          r"|stage_word|grant_pointer)\b"),
    ("1", r"^g_list\[\d\]\.u_list\.u_macro$"),
    ("2", r"^u_release\.(release_slot|release_source|release_valid|word_slots|word_total|word_source|word_count"
          r"|cursor)\b"),
    ("3", r"^u_scoreboard\.(write_word|write_valid|write_release_slot|write_alloc_slot|ready_valid|ready_slot"
          r"|alloc_ready_valid|alloc_ready_slot|alloc_ready_deadline|release_error_valid|release_error_slot"
          r"|release_error_source|count_error_valid|count_error_slot)\b"),
    ("4", r"^u_scoreboard\.slot_word\["),
    ("4", r"^g_class\[\d\]\.u_window\.(insert_pending|insert_direct|insert_slot|insert_deadline|forward_hit"
          r"|forward_deadline)\b"),
    ("4", r"^g_class\[\d\]\.u_context_low\.u_macro$"),
    ("5", r"^g_class\[\d\]\.u_window\.(entry_slot|entry_deadline|order|valid|valid_count)\b"),
    ("6", r"^u_monitors\.(generation|slot|deadline)\["),
    ("6", r"^g_class\[\d\]\.u_port\.(read_valid|read_slot|read_deadline|read_tag|read_time|read_forward"
          r"|read_forward_data)\b"),
    ("6", r"^g_class\[\d\]\.u_context_high\.u_macro$"),
    ("7", r"^g_class\[\d\]\.u_port\.(queue_data|queue_count)\b"),
]
OFF_CHAIN = "off chain"


def die(message):
    sys.exit(f"timing_classes: {message}")


def register(pin):
    """The instance of a pin without the synthesis suffix, or the port itself."""
    if "/" not in pin:
        return pin
    instance = pin.rsplit("/", 1)[0]
    return instance.split("$", 1)[0]


def classify(start, end):
    matched = [name for name, rules in CLASSES
               if any(re.search(pattern, start if side == "start" else end) for side, pattern in rules)]
    return (matched[0] if matched else OTHERS), matched[1:]


def stage(pin):
    if "/" not in pin:
        return "port"
    name = register(pin)
    for label, pattern in STAGES:
        if re.search(pattern, name):
            return label
    return OFF_CHAIN


def read_facts(path):
    if not os.path.isfile(path):
        die(f"{path}: no such file")
    ends = {}
    arrivals = defaultdict(dict)
    worst_reported = None
    worst_read = math.inf
    ended = False
    with open(path) as facts:
        for number, line in enumerate(facts, 1):
            where = f"{path}:{number}"
            fields = line.rstrip("\n").split("\t")
            if ended:
                die(f"{where}: line after the end record")
            if not re.fullmatch(r"[a-z_]+", fields[0]) or len(fields) < 2 and fields != ["end"]:
                die(f"{where}: cannot parse {line.strip()[:80]!r}")
            kind = fields[0]
            try:
                if kind == "slack":
                    if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                        raise ValueError
                    side, role, at_port, slack, end, start = fields[1:]
                    slack = float(slack) * 1000
                    if not end or not math.isfinite(slack):
                        raise ValueError
                    if side == "max":
                        worst_read = min(worst_read, slack)
                    if side == "max" and role.endswith("setup"):
                        if end not in ends or slack < ends[end][0]:
                            ends[end] = (slack, start, at_port == "1")
                elif kind == "sink":
                    if len(fields) != 4:
                        raise ValueError
                    arrivals[fields[1]][register(fields[2])] = float(fields[3]) * 1000
                elif kind == "worst" and fields[1] == "max":
                    if len(fields) != 3:
                        raise ValueError
                    worst_reported = float(fields[2]) * 1000
                elif kind == "end":
                    ended = True
            except ValueError:
                die(f"{where}: cannot parse {kind} record {line.strip()[:120]!r}")
    if not ended:
        die(f"{path}: no end record, the timing run did not finish")
    if not ends:
        die(f"{path}: no setup slack records")
    if worst_reported is None:
        die(f"{path}: no worst max slack record")
    if abs(worst_read - worst_reported) > 0.001:
        die(f"{path}: worst max slack read is {worst_read:.3f} ps, the file reports {worst_reported:.3f} ps")
    return ends, arrivals


def skew(arrivals, pin):
    """Clock arrival at a register against the mean of its clock's registers, in ps."""
    name = register(pin)
    for sinks in arrivals.values():
        if name in sinks:
            return sinks[name] - sum(sinks.values()) / len(sinks)
    return None


def ps(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="sta.tsv of one mode and corner (timing/MODE/CORNER/sta.tsv)")
    parser.add_argument("--below", type=float, default=0.0, metavar="PS",
                        help="take endpoints with setup slack under this many ps (default 0)")
    arguments = parser.parse_args()

    ends, arrivals = read_facts(arguments.facts)
    corner_folder = os.path.dirname(os.path.abspath(arguments.facts))
    mode_corner = f"{os.path.basename(os.path.dirname(corner_folder))} {os.path.basename(corner_folder)}"
    failing = sorted((slack, end, start) for end, (slack, start, _) in ends.items() if slack < arguments.below)
    outputs = sum(1 for _, _, at_port in ends.values() if at_port)

    # sort by class and by stage
    by_class = defaultdict(list)
    by_stage = defaultdict(list)
    overlaps = defaultdict(int)
    for slack, end, start in failing:
        name, also = classify(start, end)
        by_class[name].append((slack, end, start))
        by_stage[(stage(start), stage(end))].append((slack, end, start))
        for other in also:
            overlaps[(name, other)] += 1

    total = sum(min(slack, 0.0) for slack, _, _ in failing)
    print(f"{mode_corner}: {len(failing)} of {len(ends)} setup endpoints ({outputs} of them output ports) "
          f"under {arguments.below:g} ps, negative total {total:.1f} ps")
    print()

    # table by class
    print(f"{'Class':22} {'Count':>5} {'Worst':>7} {'Total':>8} {'Launch':>7} {'Capture':>7}  Worst endpoint <- startpoint")
    for name in [name for name, _ in CLASSES] + [OTHERS]:
        paths = by_class.get(name, [])
        if not paths:
            print(f"{name:22} {0:5d} {'-':>7} {'-':>8} {'-':>7} {'-':>7}")
            continue
        slack, end, start = paths[0]
        print(f"{name:22} {len(paths):5d} {slack:7.1f} {sum(min(p[0], 0.0) for p in paths):8.1f} "
              f"{ps(skew(arrivals, start)):>7} {ps(skew(arrivals, end)):>7}  {end} <- {start}")
    print("Slack in ps, total of negative slack only. Launch and capture are the clock arrivals")
    print("of the worst path's registers against the mean of their clock's registers.")
    for (name, other), count in sorted(overlaps.items()):
        print(f"{count} endpoints of {name} also match {other}")
    print()

    # table by stage
    print(f"{'Start stage':12} {'End stage':10} {'Count':>5} {'Worst':>7}  Worst endpoint <- startpoint")
    for key in sorted(by_stage, key=lambda key: by_stage[key][0][0]):
        slack, end, start = by_stage[key][0]
        print(f"{key[0]:12} {key[1]:10} {len(by_stage[key]):5d} {slack:7.1f}  {end} <- {start}")
    print()

    # endpoints of no class
    if by_class.get(OTHERS):
        print("Endpoints of no class:")
        for slack, end, start in by_class[OTHERS]:
            print(f"  {slack:7.1f}  {end} <- {start}")


if __name__ == "__main__":
    main()
