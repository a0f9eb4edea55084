#!/usr/bin/env python3
"""Abstract and pin order of a hand-off against those of a released hand-off."""
import argparse
import hashlib
import re
import shutil
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("north", "south", "east", "west")
ABSTRACT = "abstract.txt"
SHOWN = 10

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def statements(text):
    # Block lines (MACRO, PIN, PORT, OBS, UNITS, END) end without a semicolon.
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', re.sub(r"#.*", "", text))
    blocks = []
    position = 0
    while position < len(tokens):
        word = tokens[position]
        if word in ("MACRO", "PIN"):
            blocks.append(tokens[position + 1])
            yield tokens[position:position + 2]
            position += 2
        elif word in ("PORT", "OBS", "UNITS"):
            blocks.append(word if word == "UNITS" else None)
            yield [word]
            position += 1
        elif word == "END":
            name = blocks.pop() if blocks else "LIBRARY"
            count = 1 if name is None else 2
            yield tokens[position:position + count]
            position += count
        else:
            end = tokens.index(";", position)
            yield tokens[position:end]
            position = end + 1


def normal(word):
    # Lengths are rounded to the 1 nm grid, so that 0 and 0.000 read alike.
    try:
        return f"{round(float(word) * 1000) / 1000:.3f}"
    except ValueError:
        return word


def normalize(words):
    return " ".join(normal(word) for word in words)


def digest(items):
    return hashlib.sha256("\n".join(sorted(items)).encode()).hexdigest()[:16]


def read_lef(path):
    """Macro statements, pins and obstructions of the abstract.

    The tool's comment line, the LEF version and the order of pins and shapes
    in the file are left out, because they change with the tool alone.
    """
    header = {}
    pins = {}
    obstructions = defaultdict(list)
    macro = None
    pin = None
    layer = None
    in_obs = False
    for words in statements(Path(path).read_text()):
        keyword = words[0]
        if keyword in ("BUSBITCHARS", "DIVIDERCHAR"):
            header[keyword.lower()] = words[1]
        elif keyword == "DATABASE":
            header["units"] = normalize(words[1:])
        elif keyword == "MACRO":
            macro = words[1]
            header["macro"] = macro
        elif macro is None:
            continue
        elif keyword == "PIN":
            pin = {"direction": "-", "use": "SIGNAL", "shapes": []}
            pins[words[1]] = pin
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            shapes = pin["shapes"] if pin is not None else obstructions[layer]
            shapes.append((layer, normalize(words)))
        elif pin is not None and keyword in ("DIRECTION", "USE", "SHAPE"):
            pin[keyword.lower()] = " ".join(words[1:])
        elif keyword == "END" and len(words) == 2 and words[1] in pins:
            pin = None
        elif keyword == "END" and in_obs:
            in_obs = False
        elif pin is None and not in_obs and keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            header[keyword.lower()] = normalize(words[1:])
    return header, pins, obstructions


def measure(shape):
    words = shape[1].split()
    if words[0] != "RECT" or len(words) != 5:
        return None
    x_min, y_min, x_max, y_max = map(float, words[1:])
    return f"{x_max - x_min:.3f} x {y_max - y_min:.3f}", f"{(x_min + x_max) / 2:.3f}", f"{(y_min + y_max) / 2:.3f}"


def records_of(header, pins, obstructions):
    """Records of the boundary, keyed by what they describe.

    Signal pins are kept in groups of one direction and layer, and power pins
    by layer, each as a count, the sizes of the shapes and a digest of every
    pin name with its shapes. The pin files name the place of each signal pin,
    and the power pins carry thousands of stripe shapes.
    """
    records = {(key,): value for key, value in header.items()}
    groups = defaultdict(list)
    for name, pin in pins.items():
        layers = "+".join(sorted({layer for layer, _ in pin["shapes"]})) or "-"
        if pin["use"] in ("POWER", "GROUND"):
            records[("power", name)] = f"{pin['direction']} {pin['use']}"
            for layer in layers.split("+"):
                groups[("power", name, layer)] += [(name, shape) for shape in pin["shapes"] if shape[0] == layer]
        else:
            key = ("signal", pin["direction"], pin["use"], layers)
            groups[key] += [(name, shape) for shape in pin["shapes"]] or [(name, ("-", "no shape"))]
    for key, shapes in groups.items():
        names = {name for name, _ in shapes}
        sizes = sorted({(measure(shape) or ("not a rectangle",))[0] for _, shape in shapes})
        count = f"{len(shapes)} shapes" if key[0] == "power" else f"{len(names)} pins"
        lines = [f"{name} {layer} {text}" for name, (layer, text) in shapes]
        records[key] = f"{count}, {', '.join(sizes)}, digest {digest(lines)}"
    for layer, shapes in obstructions.items():
        records[("obs", layer)] = " ; ".join(sorted(text for _, text in shapes))
    return records


def format_records(records):
    return [" ".join(key) + " = " + value for key, value in sorted(records.items())]


def parse_records(lines):
    records = {}
    for line in lines:
        if line.startswith("#") or not line.strip():
            continue
        key, value = line.split(" = ", 1)
        records[tuple(key.split(" "))] = value
    return records


def read_pins(path):
    lines = Path(path).read_text().splitlines()
    return lines[0], [line.split(",") for line in lines[1:]]


# Threshold implant layers. A cell of another flavour brings its implant, and
# the abstract covers the whole outline on each implant layer that the block
# uses. Such a layer added to the reference's is a note, not a difference,
# when its obstruction is the reference's implant obstruction exactly; the
# routing layers, pins, pin order and size are compared as before.
IMPLANT = re.compile(r"^(R|L|SL)VT[NP]$")


def compare_abstract(records, reference, release):
    implant_shapes = {reference[key] for key in reference if key[0] == "obs" and IMPLANT.match(key[1])}
    for key in sorted(set(records) | set(reference)):
        name = " ".join(key)
        if key not in records:
            fail(f"abstract: {name} of release {release} is missing ({reference[key]})")
        elif key not in reference and key[0] == "obs" and IMPLANT.match(key[1]) and records[key] in implant_shapes:
            print(f"note: abstract: {name} is not in release {release}; it covers the outline as the release's"
                  f" implant obstructions do ({records[key]}), for the cells of that flavour")
        elif key not in reference:
            fail(f"abstract: {name} is not in release {release} ({records[key]})")
        elif records[key] != reference[key]:
            fail(f"abstract: {name} is {records[key]}, release {release} has {reference[key]}")


def name_moved_pins(pins, reference, folder, release):
    """Signal pins of the abstract whose layer, centre or size differ from the release.

    The released pin files give the layer and centre of each pin, and the
    group record its size. The digests decide, and this only names the pins.
    """
    sizes = {key: value.split(", ")[1:-1] for key, value in reference.items() if key[0] == "signal"}
    places = {}
    for side in SIDES:
        for row in read_pins(folder / f"pins_{side}.csv")[1]:
            places[row[1]] = row[2:]
    differences = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name not in places:
            differences.append(f"pin {name} is not in the pin files of release {release}")
            continue
        layer, x, y = places.pop(name)
        shapes = pin["shapes"]
        if len(shapes) != 1 or measure(shapes[0]) is None:
            differences.append(f"pin {name} has {len(shapes)} shapes, not one rectangle")
            continue
        size, centre_x, centre_y = measure(shapes[0])
        if (shapes[0][0], centre_x, centre_y) != (layer, x, y):
            differences.append(f"pin {name} is on {shapes[0][0]} at ({centre_x}, {centre_y}),"
                               f" release {release} has {layer} at ({x}, {y})")
        group = sizes.get(("signal", pin["direction"], pin["use"], shapes[0][0]), [])
        if len(group) == 1 and size != group[0]:
            differences.append(f"pin {name} measures {size}, release {release} has {group[0]}")
    for name in sorted(places):
        differences.append(f"pin {name} of release {release} is missing")
    for text in differences[:SHOWN]:
        fail(f"abstract: {text}")
    if len(differences) > SHOWN:
        fail(f"abstract: {len(differences) - SHOWN} more pins differ")


def entry(row, number):
    if row is None:
        return "nothing"
    return row[1] if row[0] == str(number + 1) else f"{row[1]} numbered {row[0]}"


def compare_pins(views, folder, side, release):
    file = f"pins_{side}.csv"
    header, rows = read_pins(views / file)
    reference_header, reference_rows = read_pins(folder / file)
    before = len(failures)
    if header != reference_header:
        fail(f"{file}: header {header}, release {release} has {reference_header}")

    # Pins by name
    places = {row[1]: row for row in rows}
    reference_places = {row[1]: row for row in reference_rows}
    differences = []
    for name in sorted(set(places) | set(reference_places)):
        if name not in places:
            differences.append(f"{name} of release {release} is missing")
        elif name not in reference_places:
            differences.append(f"{name} is not on this side in release {release}")
        elif places[name][2:] != reference_places[name][2:]:
            layer, x, y = places[name][2:]
            old_layer, old_x, old_y = reference_places[name][2:]
            differences.append(f"{name} is on {layer} at ({x}, {y}), release {release} has {old_layer} at ({old_x}, {old_y})")

    # Order, row by row
    for number in range(max(len(rows), len(reference_rows))):
        row = rows[number] if number < len(rows) else None
        old = reference_rows[number] if number < len(reference_rows) else None
        if row is None or old is None or row[:2] != old[:2]:
            differences.append(f"row {number + 1} is {entry(row, number)}, release {release} has {entry(old, number)}")

    for text in differences[:SHOWN]:
        fail(f"{file}: {text}")
    if len(differences) > SHOWN:
        fail(f"{file}: {len(differences) - SHOWN} more differences")

    # Anything else, such as the number format or line ends
    if len(failures) == before and (views / file).read_bytes() != (folder / file).read_bytes():
        fail(f"{file}: the text differs from release {release} though every row reads the same")
    if len(failures) == before:
        print(f"{file}: {len(rows)} pins, as in release {release}")


def write_reference(views, folder, release):
    folder.mkdir(parents=True, exist_ok=True)
    lef = views / "narthex_seq.lef"
    records = records_of(*read_lef(lef))
    sha = hashlib.sha256(lef.read_bytes()).hexdigest()
    lines = [
        f"# Boundary of the abstract of release {release}, written by scripts/check_handoff_boundary.py --write",
        f"# from its narthex_seq.lef (sha256 {sha}).",
        "# Lengths in um. Each digest is the first 16 hex digits of the sha256 of the group's",
        "# sorted lines of pin name, layer and shape.",
        f"release = {release}",
    ] + format_records(records)
    (folder / ABSTRACT).write_text("\n".join(lines) + "\n")
    for side in SIDES:
        shutil.copyfile(views / f"pins_{side}.csv", folder / f"pins_{side}.csv")
    print(f"{folder}: {len(records)} records of the abstract and the four pin files of release {release}")


def check(views, folder):
    reference = parse_records((folder / ABSTRACT).read_text().splitlines())
    release = reference.pop(("release",))
    header, pins, obstructions = read_lef(views / "narthex_seq.lef")
    records = records_of(header, pins, obstructions)
    compare_abstract(records, reference, release)
    name_moved_pins(pins, reference, folder, release)
    if not failures:
        signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
        print(f"abstract: size {header.get('size')}, {signals} signal pins, {len(pins) - signals} power pins,"
              f" obstructions on {len(obstructions)} layers, as in release {release}")
    for side in SIDES:
        compare_pins(views, folder, side, release)
    if failures:
        print(f"FAIL {len(failures)} {'difference' if len(failures) == 1 else 'differences'} from release {release}")
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=Path, help="folder of hand-off views")
    parser.add_argument("reference", type=Path, help="folder of the released boundary")
    parser.add_argument("--write", metavar="RELEASE", help="write the reference from the views of this release")
    arguments = parser.parse_args()
    if arguments.write:
        write_reference(arguments.views, arguments.reference, arguments.write)
    else:
        check(arguments.views, arguments.reference)


if __name__ == "__main__":
    main()
