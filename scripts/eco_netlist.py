"""Flat gate netlists and cell functions for the metal-only ECO scripts."""

import gzip
import random
import re

# Liberty cells


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            body = text[match.end(): end if end > 0 else len(text)]
            cells[name] = parse_cell(body)
    return cells


def parse_cell(body):
    inputs = []
    outputs = {}
    sequential = bool(re.search(r"^\s*(ff|latch|statetable|ff_bank)\s*\(", body, re.M))
    for match in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body, re.M):
        pin = match.group(2)
        rest = body[match.end(): match.end() + 4000]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", rest)
        direction = direction.group(1) if direction else "input"
        # the pin's own attributes end where the next pin group starts
        nxt = re.search(r"^\s*(pin|bus)\s*\(", rest, re.M)
        own = rest[: nxt.start()] if nxt else rest
        if direction == "output":
            function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", own, re.M)
            outputs[pin] = function.group(1) if function else None
        elif direction == "input":
            inputs.append(pin)
    return {"inputs": inputs, "outputs": outputs, "sequential": sequential}


# Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            items = tokens(stream.read())
        position = 0

        def expect(value):
            nonlocal position
            if items[position] != value:
                raise ValueError(f"{path}: expected {value} near {' '.join(items[position - 5: position + 5])}")
            position += 1

        def net_expression():
            nonlocal position
            if items[position] == "{":
                position += 1
                nets = []
                while items[position] != "}":
                    if items[position] == ",":
                        position += 1
                        continue
                    nets.extend(net_expression())
                position += 1
                return nets
            name = items[position]
            position += 1
            if name.startswith(("1'", "0'")) or re.match(r"\d+'", name):
                return ["1'b1" if name.endswith("1") else "1'b0"]
            name = plain(name)
            if position < len(items) and items[position] == "[":
                index = items[position + 1]
                position += 3
                name = f"{name}[{index}]"
            return [name]

        while items[position] != "module":
            position += 1
        while items[position] != ";":
            position += 1
        position += 1
        while items[position] != "endmodule":
            word = items[position]
            if word in ("input", "output", "wire"):
                position += 1
                width = None
                if items[position] == "[":
                    width = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                names = []
                while items[position] != ";":
                    if items[position] != ",":
                        names.append(plain(items[position]))
                    position += 1
                position += 1
                if word == "wire":
                    continue
                for name in names:
                    bits = [name] if width is None else [
                        f"{name}[{i}]" for i in range(width[0], width[1] - 1 if width[0] >= width[1] else width[1] + 1,
                                                     -1 if width[0] >= width[1] else 1)]
                    (self.inputs if word == "input" else self.outputs).extend(bits)
                continue
            if word == "assign":
                position += 1
                target = net_expression()
                expect("=")
                source = net_expression()
                expect(";")
                for left, right in zip(target, source):
                    self.aliases[left] = right
                continue
            master = plain(word)
            name = plain(items[position + 1])
            position += 2
            expect("(")
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = items[position]
                position += 1
                expect("(")
                if items[position] == ")":
                    nets = []
                else:
                    nets = net_expression()
                expect(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for index, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{index}]"] = net
            position += 1
            expect(";")
            self.instances[name] = (master, pins)


# Simulation values
#
# Every net gets the values that it takes over a set of random patterns, as one
# integer with a bit per pattern. Registers, macros, clock gates, input ports and
# constants are the leaves. A leaf draws its values from a generator seeded by
# its name, so the same leaf takes the same values in both netlists, and nets
# of the two netlists with equal values are taken as equal functions of the
# leaves.
#
# Fair coins alone leave a wide OR at 1 in every pattern, which made a
# register's D net look equal to the reset. The patterns therefore come in
# batches whose leaves are set with a probability of 1/2, 1/8, 7/8, 1/64,
# 63/64, 1/256 and 255/256.
BATCHES = [(0, 1), (0, 1), (0, 3), (1, 3), (0, 6), (1, 6), (0, 8), (1, 8)]


def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return eval(f"lambda {', '.join(inputs)}: {expression}")


class Design:
    """A netlist with its drivers, loads and simulated net values."""

    def __init__(self, netlist, cells, patterns):
        self.netlist = netlist
        self.cells = cells
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.driver = {}
        self.loads = {}
        self.functions = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise ValueError(f"no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.values = {}

    def is_output(self, master, pin):
        outputs = self.cells[master]["outputs"]
        return pin in outputs or pin.split("[")[0] in outputs

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            result = None
            if not cell["sequential"] and cell["outputs"].get(pin):
                inputs = sorted(cell["inputs"])
                result = (compile_function(cell["outputs"][pin], inputs), inputs)
            self.functions[key] = result
        return self.functions[key]

    def is_box(self, name):
        master, pins = self.netlist.instances[name]
        cell = self.cells[master]
        return cell["sequential"] or any(self.function(master, pin) is None for pin in cell["outputs"])

    def leaf(self, net):
        if net == "1'b0":
            return ("const", 0)
        if net == "1'b1":
            return ("const", 1)
        if net not in self.driver:
            if net in self.netlist.inputs:
                return ("port", net)
            return ("undriven", net)
        name, pin = self.driver[net]
        master, pins = self.netlist.instances[name]
        function = self.function(master, pin)
        if function is None:
            return ("box", name, pin)
        if not function[1]:
            return ("const", function[0]() & 1)
        return None

    def leaf_value(self, leaf):
        if leaf[0] == "const":
            return self.mask if leaf[1] else 0
        generator = random.Random(" ".join(map(str, leaf)))
        size = self.patterns // len(BATCHES)
        value = 0
        for index, (ones, draws) in enumerate(BATCHES):
            word = generator.getrandbits(size)
            for _ in range(draws - 1):
                word = word | generator.getrandbits(size) if ones else word & generator.getrandbits(size)
            value |= word << (index * size)
        return value

    def value(self, net):
        stack = [net]
        expanding = set()
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            function, inputs = self.function(master, pin)
            missing = [pins[i] for i in inputs if pins[i] not in self.values]
            if not missing:
                self.values[current] = function(*[self.values[pins[i]] for i in inputs]) & self.mask
                expanding.discard(current)
                stack.pop()
                continue
            if current in expanding or any(each in expanding for each in missing):
                raise ValueError(f"combinational loop through {current}")
            expanding.add(current)
            stack.extend(missing)
        return self.values[net]
