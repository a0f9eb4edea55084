#!/usr/bin/env python3
"""Two Liberty models of the block compared arc by arc."""
import argparse
import re
import sys
from collections import defaultdict

# Sign-off lets a rebuilt Liberty view differ from the committed one by 1% or
# 0.5 ps, and the two grades' models are held to the same.
RELATIVE = 0.01
ABSOLUTE_PS = 0.5
TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
TIMING_KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")
SHOWN = 20

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = []
        self.groups = []

    def attribute(self, name):
        for key, value in self.attributes:
            if key == name:
                return value
        return None


def tokens(text):
    text = text.replace("\\\n", " ")
    return [token for token in TOKEN.findall(text) if not token.startswith("/*")]


def parse(path):
    words = tokens(open(path).read())
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            raise ValueError(f"{path}: the file ends early")
        word = words[position]
        if expected is not None and word != expected:
            raise ValueError(f"{path}: '{expected}' expected, '{word}' found after '{' '.join(words[max(0, position - 6):position])}'")
        position += 1
        return word

    def arguments():
        values = []
        take("(")
        while words[position] != ")":
            word = take()
            if word != ",":
                values.append(word.strip('"'))
        take(")")
        return values

    def body(group):
        while words[position] != "}":
            name = take()
            if words[position] == ":":
                take(":")
                value = []
                while words[position] != ";":
                    value.append(take().strip('"'))
                take(";")
                group.attributes.append((name, " ".join(value)))
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    take("{")
                    child = Group(name, values)
                    body(child)
                    take("}")
                    group.groups.append(child)
                else:
                    if position < len(words) and words[position] == ";":
                        take(";")
                    group.attributes.append((name, values))
            else:
                raise ValueError(f"{path}: unreadable statement at '{name} {words[position]}'")

    library = Group(take(), [])
    library.arguments = arguments()
    take("{")
    body(library)
    take("}")
    if position != len(words):
        raise ValueError(f"{path}: text after the library group")
    return library


def numbers(values):
    text = ",".join(values) if isinstance(values, list) else values
    return [float(number) for number in text.replace(",", " ").split()]


def templates(library):
    found = {}
    for group in library.groups:
        if group.kind.endswith("_template"):
            found[group.arguments[0]] = {key: value for key, value in group.attributes if key.startswith("index_")}
    return found


def timing_key(group):
    return tuple(group.attribute(key) for key in TIMING_KEYS)


def arcs(library):
    # Every table of the model, keyed by pin, arc and table, with its indices
    # taken from the template where the table names one
    shared = templates(library)
    tables = {}
    scalars = {}
    for cell in library.groups:
        if cell.kind != "cell":
            continue
        pins = [group for group in cell.groups if group.kind == "pin"]
        for bus in (group for group in cell.groups if group.kind == "bus"):
            pins.extend(group for group in bus.groups if group.kind == "pin")
        for pin in pins:
            name = f"{cell.arguments[0]}/{pin.arguments[0]}"
            for key, value in pin.attributes:
                scalars[(name, key)] = value
            seen = defaultdict(int)
            for timing in (group for group in pin.groups if group.kind == "timing"):
                key = timing_key(timing)
                seen[key] += 1
                arc = (name,) + key + (seen[key],)
                for table in timing.groups:
                    indices = dict(shared.get(table.arguments[0] if table.arguments else "", {}))
                    indices.update({key: value for key, value in table.attributes if key.startswith("index_")})
                    tables[arc + (table.kind,)] = (indices, table.attribute("values"))
    return tables, scalars


def label(key):
    name, related, kind, sense, when, condition, count, table = key
    text = f"{name} from {related} {kind}"
    if sense:
        text += f" {sense}"
    if when:
        text += f" when {when}"
    if condition:
        text += f" sdf_cond {condition}"
    if count > 1:
        text += f" #{count}"
    return f"{text} {table}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        if len(failures) <= SHOWN:
            print(f"FAIL {message}")

    try:
        first, second = parse(arguments.first), parse(arguments.second)
    except (OSError, ValueError, IndexError) as problem:
        print(f"FAIL {problem}")
        return 1

    for attribute in ("time_unit", "capacitive_load_unit"):
        if first.attribute(attribute) != second.attribute(attribute):
            fail(f"{attribute} differs: {first.attribute(attribute)} against {second.attribute(attribute)}")
    if first.attribute("time_unit") != "1ps":
        fail(f"time unit {first.attribute('time_unit')}, where the tolerance is set in ps")

    first_tables, first_scalars = arcs(first)
    second_tables, second_scalars = arcs(second)
    for key in sorted(set(first_tables) ^ set(second_tables), key=str):
        where = arguments.first if key in first_tables else arguments.second
        fail(f"{label(key)} is only in {where}")
    for key in sorted(set(first_scalars) | set(second_scalars), key=str):
        one, other = first_scalars.get(key), second_scalars.get(key)
        if one == other:
            continue
        try:
            agree = all(abs(a - b) <= RELATIVE * max(abs(a), abs(b)) for a, b in zip(numbers(one), numbers(other))) \
                and len(numbers(one)) == len(numbers(other))
        except (AttributeError, TypeError, ValueError):
            agree = False
        if not agree:
            fail(f"{key[0]} {key[1]} is {one} against {other}")

    figures = 0
    identical = 0
    worst = (0.0, 0.0, None)
    for key in sorted(set(first_tables) & set(second_tables), key=str):
        (first_indices, first_values), (second_indices, second_values) = first_tables[key], second_tables[key]
        if first_values is None or second_values is None:
            fail(f"{label(key)} has no values")
            continue
        pairs = []
        for index in sorted(set(first_indices) | set(second_indices)):
            one, other = numbers(first_indices.get(index, "")), numbers(second_indices.get(index, ""))
            if len(one) != len(other):
                fail(f"{label(key)} {index} has {len(one)} points against {len(other)}")
                continue
            pairs.extend(zip(one, other))
        one, other = numbers(first_values), numbers(second_values)
        if len(one) != len(other):
            fail(f"{label(key)} has {len(one)} values against {len(other)}")
            continue
        pairs.extend(zip(one, other))
        for a, b in pairs:
            figures += 1
            difference = abs(a - b)
            if difference == 0:
                identical += 1
                continue
            relative = difference / max(abs(a), abs(b))
            if difference > worst[0]:
                worst = (difference, relative, key)
            if difference > ABSOLUTE_PS and relative > RELATIVE:
                fail(f"{label(key)}: {a} against {b} ps ({relative:.2%})")

    common = len(set(first_tables) & set(second_tables))
    print(f"{common} tables and {figures} figures compared, {identical} identical")
    if worst[2] is not None:
        print(f"largest difference {worst[0]:.3f} ps ({worst[1]:.2%}) in {label(worst[2])}")
    if figures == 0:
        fail("no timing table to compare")
    if failures:
        print(f"{len(failures)} differences beyond {RELATIVE:.0%} and {ABSOLUTE_PS} ps")
        return 1
    print(f"the models agree within {RELATIVE:.0%} or {ABSOLUTE_PS} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
