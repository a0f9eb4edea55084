#!/usr/bin/env python3
"""SRAM path table of a layout from the slices that scripts/sram_paths.tcl wrote side by side."""
import argparse
import re
import sys

HEADER = "kind,direction,pin,cell,master,slack_ps"
COST = re.compile(r"^# cost (\d+) pins under the limit, (\d+) worst-path queries, (\d+) pairs, ([0-9.]+) s$")
SLICE = re.compile(r"^# slice (\d+) of (\d+), (\d+) SRAM pins$")


class MergeError(Exception):
    pass


def read_slice(path):
    """Comment lines other than cost and slice, cost figures, slice line and the pins' blocks of rows."""
    comments = []
    cost = None
    slice_line = None
    blocks = []
    header = False
    with open(path) as handle:
        for line_number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            where = f"{path}:{line_number}"
            if text.startswith("# cost "):
                match = COST.match(text)
                if not match:
                    raise MergeError(f"{where}: cost not read")
                cost = match.groups()
            elif text.startswith("# slice "):
                match = SLICE.match(text)
                if not match:
                    raise MergeError(f"{where}: slice not read")
                slice_line = tuple(int(value) for value in match.groups())
            elif text.startswith("#"):
                comments.append(text)
            elif not header:
                if text != HEADER:
                    raise MergeError(f"{where}: unexpected header {text!r}")
                header = True
            elif text.startswith("pin,"):
                blocks.append([text])
            elif text.startswith("path,") and blocks:
                blocks[-1].append(text)
            elif text:
                raise MergeError(f"{where}: line not read")
    if not header or cost is None or slice_line is None:
        raise MergeError(f"{path}: no header, cost or slice line")
    return comments, cost, slice_line, blocks


def merge(paths, output):
    slices = [read_slice(path) for path in paths]
    count = len(slices)
    comments = slices[0][0]
    pins = slices[0][2][2]
    for number, (path, (own_comments, _, (slice_number, slice_count, slice_pins), blocks)) in \
            enumerate(zip(paths, slices)):
        if (slice_number, slice_count, slice_pins) != (number, count, pins):
            raise MergeError(f"{path}: slice {slice_number} of {slice_count} over {slice_pins} pins, "
                             f"expected slice {number} of {count} over {pins}")
        if own_comments != comments:
            raise MergeError(f"{path}: another layout, corner or listing limit than {paths[0]}")
        expected = len(range(number, pins, count))
        if len(blocks) != expected:
            raise MergeError(f"{path}: {len(blocks)} pins, expected {expected}")

    # Pin n of a single session is block n // count of slice n % count.
    rows = []
    for index in range(pins):
        rows.extend(slices[index % count][3][index // count])

    under, queries, pairs = (sum(int(cost[field]) for _, cost, _, _ in slices) for field in range(3))
    longest = max(float(cost[3]) for _, cost, _, _ in slices)
    with open(output, "w") as handle:
        handle.write("\n".join(comments) + "\n")
        handle.write(f"# cost {under} pins under the limit, {queries} worst-path queries, {pairs} pairs, "
                     f"{longest:.1f} s in {count} sessions side by side\n")
        handle.write(HEADER + "\n")
        handle.write("\n".join(rows) + "\n")
    print(f"sram_merge: {pins} SRAM pins and {pairs} pairs from {count} slices, longest {longest:.1f} s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("slices", nargs="+", help="the slices' tables, in slice order")
    args = parser.parse_args()
    try:
        merge(args.slices, args.output)
    except (MergeError, OSError) as error:
        sys.exit(f"sram_merge: FAIL {error}")


if __name__ == "__main__":
    main()
