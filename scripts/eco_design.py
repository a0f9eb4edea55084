#!/usr/bin/env python3
"""Design description of an ECO variant, from the project's own and a patched source copy."""

import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(text):
    sys.exit(f"eco_design: {text}")


def project_path(path):
    # Links are kept as they are, since the build folder may be one.
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    if relative == ".." or relative.startswith("../"):
        fail(f"{path} lies outside the project")
    return relative


def redirect(path, source):
    patched = os.path.join(source, path)
    if os.path.isfile(os.path.join(ROOT, patched)):
        return patched, True
    if not os.path.isfile(os.path.join(ROOT, path)):
        fail(f"{path} is neither in {source} nor in the project")
    return path, False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="patched copy holding rtl/, model/ and tb/")
    parser.add_argument("--out", required=True, help="design.json to write")
    parser.add_argument("--plusargs-file", required=True, help="runs that the variant adds, one a line")
    args = parser.parse_args()

    if not os.path.isdir(args.source):
        fail(f"no source folder {args.source}")
    source = project_path(args.source)
    if not os.path.isfile(args.plusargs_file):
        fail(f"no plusargs file {args.plusargs_file}")
    with open(os.path.join(ROOT, "design.json")) as stream:
        design = json.load(stream)

    # RTL, model and bench files
    moved = 0
    for index, path in enumerate(design["files"]):
        design["files"][index], patched = redirect(path, source)
        moved += patched
    for index, path in enumerate(design["bench"]["files"]):
        design["bench"]["files"][index], patched = redirect(path, source)
        moved += patched
    if design.get("model"):
        design["model"], patched = redirect(design["model"], source)
        moved += patched
    if moved == 0:
        fail(f"{source} holds none of the design's files")

    # A file that the patch adds must be listed in its place by hand.
    listed = set(design["files"])
    rtl_folder = os.path.join(ROOT, source, "rtl")
    if os.path.isdir(rtl_folder):
        for name in sorted(os.listdir(rtl_folder)):
            path = os.path.join(source, "rtl", name)
            if name.endswith((".sv", ".v")) and path not in listed:
                fail(f"{path} is not in the design's file list")

    # extra runs of the bench, comment lines aside
    with open(args.plusargs_file) as stream:
        extra = [line.strip() for line in stream if line.strip() and not line.lstrip().startswith("#")]
    for plusargs in extra:
        if plusargs in design["bench"]["plusargs"]:
            fail(f"the bench already runs {plusargs}")
        design["bench"]["plusargs"].append(plusargs)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
