#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import heapq
import itertools
import os
import random
import re
import subprocess
import sys
import time
from collections import Counter, defaultdict, deque
from pathlib import Path

import numpy as np


class Failure(Exception):
    pass


# EXPRESSIONS
# Liberty functions as trees: ("var", name), ("const", 0 or 1), ("not", x), ("and", [..]), ("or", [..]), ("xor", [..])

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(\S))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else ("end", None)

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_primary(token):
        return token[0] in ("var", "const") or token == ("op", "!") or token == ("op", "(")

    def primary():
        token = take()
        if token == ("op", "!"):
            return ("not", primary())
        if token == ("op", "("):
            inner = either()
            if take() != ("op", ")"):
                raise Failure(f"unbalanced function: {text}")
            node = inner
        elif token[0] in ("var", "const"):
            node = token
        else:
            raise Failure(f"function not read: {text}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        terms = [primary()]
        while peek() == ("op", "^"):
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def conjunction():
        terms = [exclusive()]
        while True:
            if peek() in (("op", "*"), ("op", "&")):
                take()
            elif not starts_primary(peek()):
                break
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def either():
        terms = [conjunction()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = either()
    if index != len(tokens):
        raise Failure(f"function not read: {text}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] in ("not",):
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for term in tree[1]:
            variables(term, found)
    return found


def python_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "M" if tree[1] else "0"
    if kind == "not":
        return f"(M ^ {python_text(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(python_text(term, names) for term in tree[1]) + ")"


def verilog_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"(~{verilog_text(tree[1], names)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(verilog_text(term, names) for term in tree[1]) + ")"


def genlib_text(tree):
    kind = tree[0]
    if kind == "var":
        return tree[1]
    if kind == "const":
        return "CONST1" if tree[1] else "CONST0"
    if kind == "not":
        return f"!({genlib_text(tree[1])})"
    if kind == "xor":
        result = genlib_text(tree[1][0])
        for term in tree[1][1:]:
            other = genlib_text(term)
            result = f"(({result})*!({other})+!({result})*({other}))"
        return result
    operator = "*" if kind == "and" else "+"
    return "(" + operator.join(genlib_text(term) for term in tree[1]) + ")"


FUNCTION_CACHE = {}


def compile_function(tree, arguments, mask):
    key = (repr(tree), tuple(arguments), mask)
    if key not in FUNCTION_CACHE:
        names = {name: f"p{index}" for index, name in enumerate(arguments)}
        source = f"lambda {', '.join(names.values()) or '*_'}: {python_text(tree, names)}"
        FUNCTION_CACHE[key] = eval(source, {"M": mask})
    return FUNCTION_CACHE[key]


# LIBERTY

class Master:
    def __init__(self, name):
        self.name = name
        self.area = 0.0
        self.directions = {}
        self.functions = {}
        self.ff = None
        self.latch = False

    @property
    def combinational(self):
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        return self.ff is None and not self.latch and bool(outputs) and all(pin in self.functions for pin in outputs)

    @property
    def register(self):
        return self.ff is not None and not self.latch and "next_state" in self.ff


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        stack = []
        master = pin = ff = None
        with opener(path, "rt") as handle:
            for line in handle:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), group.group(2).replace('"', "").strip()
                    stack.append(kind)
                    depth = len(stack)
                    if kind == "cell" and depth == 2:
                        master = masters[name] = Master(name)
                    elif master and depth == 3 and kind == "pin":
                        pin = name
                    elif master and depth == 3 and kind == "ff":
                        ff = master.ff = {"state": [part.strip() for part in name.split(",")]}
                    elif master and depth == 3 and kind in ("latch", "statetable", "ff_bank", "latch_bank", "bus", "bundle"):
                        master.latch = True
                    balance = line.count("{") - line.count("}") - 1
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and master:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        depth = len(stack)
                        if depth == 2 and key == "area":
                            master.area = float(value)
                        elif depth == 3 and pin and stack[-1] == "pin":
                            if key == "direction":
                                master.directions[pin] = value
                            elif key == "function":
                                master.functions[pin] = parse_function(value)
                        elif depth == 3 and ff is not None and stack[-1] == "ff":
                            if key in ("next_state", "clocked_on", "clear", "preset"):
                                ff[key] = parse_function(value)
                    balance = line.count("{") - line.count("}")
                for _ in range(max(balance, 0)):
                    stack.append("group")
                for _ in range(max(-balance, 0)):
                    closing = stack.pop()
                    if len(stack) == 2 and closing == "pin":
                        pin = None
                    elif len(stack) == 2 and closing == "ff":
                        ff = None
                    elif len(stack) == 1 and closing == "cell":
                        master = None
    return masters

# NETLISTS
# Pins are keyed by bit ("mult[3]" for bit 3 of bus pin mult); an open pin has no entry.

class Netlist:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.ports = {}
        self.directions = defaultdict(dict)

    def add_cell(self, name, master):
        if name in self.cells:
            raise Failure(f"{self.name}: cell {name} given twice")
        self.cells[name] = {"master": master, "pins": {}}

    def copy(self):
        other = Netlist(self.name)
        other.cells = {name: {"master": cell["master"], "pins": dict(cell["pins"])} for name, cell in self.cells.items()}
        other.ports = dict(self.ports)
        other.directions = self.directions
        return other

    def nets(self):
        found = set(net for _, net in self.ports.values())
        for cell in self.cells.values():
            found.update(cell["pins"].values())
        return found


def read_dump(path):
    netlist = Netlist(str(path))
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "port" and len(words) == 4:
            netlist.ports[words[1]] = (words[2].lower(), words[3])
        elif words[0] == "cell" and len(words) == 3:
            netlist.add_cell(words[1], words[2])
        elif words[0] == "pin" and len(words) == 5:
            cell, pin, direction, net = words[1:]
            if cell not in netlist.cells:
                raise Failure(f"{path}:{number}: pin of a cell not declared: {cell}")
            netlist.directions[netlist.cells[cell]["master"]][pin] = direction.lower()
            if net != "-":
                netlist.cells[cell]["pins"][pin] = net
        else:
            raise Failure(f"{path}:{number}: line not read: {line}")
    return netlist


VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-F_xXzZ]+)|(\d+)|(\S)")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            yield ("name", match.group(1))
        elif match.group(2) is not None:
            yield ("name", match.group(2))
        elif match.group(3) is not None:
            yield ("const", match.group(3))
        elif match.group(4) is not None:
            yield ("number", int(match.group(4)))
        else:
            yield ("op", match.group(5))


def constant_bits(text):
    width, value = text.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    number = int(value[1:].replace("_", ""), base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


def read_verilog(path, top=None):
    tokens = list(verilog_tokens(Path(path).read_text()))
    index = 0
    modules = []
    netlist = None
    widths = {}

    def take(expected=None):
        nonlocal index
        token = tokens[index]
        index += 1
        if expected and token != ("op", expected):
            raise Failure(f"{path}: expected '{expected}', found {token[1]!r} near token {index}")
        return token

    def peek():
        return tokens[index]

    def bits(name):
        if name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]

    def expression():
        token = take()
        if token == ("op", "{"):
            result = []
            while True:
                result += expression()
                if take() == ("op", "}"):
                    return result
        if token[0] == "const":
            return constant_bits(token[1])
        if token[0] != "name":
            raise Failure(f"{path}: connection not read near {token[1]!r}")
        name = token[1]
        if peek() == ("op", "["):
            take()
            high = take()[1]
            if peek() == ("op", ":"):
                take()
                low = take()[1]
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        return bits(name)

    while index < len(tokens):
        token = take()
        if token == ("name", "module"):
            name = take()[1]
            modules.append(name)
            netlist = Netlist(name) if top in (None, name) else None
            widths = {}
            while take() != ("op", ";"):
                pass
        elif token == ("name", "endmodule"):
            if netlist is not None and (top is None or netlist.name == top):
                result = netlist
            netlist = None
        elif token[0] == "name" and token[1] in ("input", "output", "inout", "wire"):
            kind = token[1]
            span = None
            names = []
            while True:
                token = take()
                if token == ("op", ";"):
                    break
                if token == ("op", "["):
                    high = take()[1]
                    take(":")
                    low = take()[1]
                    take("]")
                    span = (high, low)
                elif token[0] == "name" and token[1] not in ("wire", "reg", "logic", "signed"):
                    names.append(token[1])
            for name in names:
                if span:
                    widths[name] = span
                if kind != "wire" and netlist is not None:
                    for bit in bits(name):
                        netlist.ports[bit] = (kind, bit)
        elif token == ("name", "assign"):
            raise Failure(f"{path}: assign statements are not handled")
        elif token[0] == "name":
            master = token[1]
            if peek() == ("op", "#"):
                take()
                depth = 0
                while True:
                    part = take()
                    depth += part == ("op", "(")
                    depth -= part == ("op", ")")
                    if depth == 0:
                        break
            instance = take()[1]
            take("(")
            if netlist is not None:
                netlist.add_cell(instance, master)
            while True:
                token = take()
                if token == ("op", ")"):
                    break
                if token == ("op", ","):
                    continue
                if token != ("op", "."):
                    raise Failure(f"{path}: positional connections are not handled ({instance})")
                pin = take()[1]
                take("(")
                connected = [] if peek() == ("op", ")") else expression()
                take(")")
                if netlist is None:
                    continue
                if len(connected) == 1 and not pin_is_bus(tokens, index):
                    netlist.cells[instance]["pins"][pin] = connected[0]
                else:
                    for bit, net in enumerate(reversed(connected)):
                        netlist.cells[instance]["pins"][f"{pin}[{bit}]"] = net
            take(";")
        else:
            raise Failure(f"{path}: statement not read near {token[1]!r}")
    if top is None and len(modules) != 1:
        raise Failure(f"{path}: {len(modules)} modules; give the top")
    return result


def pin_is_bus(tokens, index):
    # A single bit on a concatenation still names a bus pin.
    back = index - 2
    depth = 0
    while back >= 0:
        token = tokens[back]
        if token == ("op", ")"):
            depth += 1
        elif token == ("op", "("):
            if depth == 0:
                return tokens[back + 1] == ("op", "{")
            depth -= 1
        back -= 1
    return False


# NAMES
# Registers match by name without escapes and without the synthesis cell-type suffix ($_DFFE_PP_ and the like).

def plain_name(name):
    return name.replace("\\", "")


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", plain_name(name))



# VECTORS
# Every source draws its bits from its own name, so both netlists see the same values; counterexamples from the
# proof are appended as extra vectors.

class Vectors:
    def __init__(self, width, seed, extra=()):
        self.random_width = width
        self.seed = seed
        self.extra = list(extra)
        self.width = width + len(self.extra)
        self.mask = (1 << self.width) - 1

    def value(self, key):
        value = random.Random(f"{self.seed}/{key}").getrandbits(self.random_width)
        for index, vector in enumerate(self.extra):
            if vector.get(key, 0):
                value |= 1 << (self.random_width + index)
        return value


# MODEL
# Registers and every cell without a combinational function (black boxes, clock gates) cut the netlist. Their
# outputs, the input ports and open nets are the sources; output ports, register next states and the inputs of
# the other cut cells are the compared points.

class Model:
    def __init__(self, netlist, library, constants, vectors, spare_prefix=None, directions=None):
        self.netlist = netlist
        self.library = library
        self.constants = constants
        self.vectors = vectors
        self.mask = vectors.mask
        self.spare_prefix = spare_prefix
        self.directions = directions if directions is not None else netlist.directions
        self.net_index = {}
        self.net_names = []
        self.sources = {}
        self.source_trees = {}
        self.points = {}
        self.cell_kind = {}
        self.cell_nets = {}
        self.registers = {}
        self.driver = {}
        self.build()

    def net(self, name):
        if name not in self.net_index:
            self.net_index[name] = len(self.net_names)
            self.net_names.append(name)
        return self.net_index[name]

    def is_spare(self, name):
        return bool(self.spare_prefix) and plain_name(name).startswith(self.spare_prefix)

    def pin_directions(self, name):
        cell = self.netlist.cells[name]
        master = self.library.get(cell["master"])
        if master is not None:
            known = master.directions
        else:
            known = self.directions.get(cell["master"])
            if known is None:
                raise Failure(f"{self.netlist.name}: no pin directions for black box {cell['master']} ({name})")
        for pin in cell["pins"]:
            if pin not in known:
                raise Failure(f"{self.netlist.name}: {cell['master']} has no pin {pin} ({name})")
        return {pin: direction for pin, direction in sorted(known.items()) if direction in ("input", "output", "inout")}

    def drive(self, net, driver):
        if net in self.driver:
            raise Failure(f"{self.netlist.name}: net {self.net_names[net]} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def build(self):
        netlist = self.netlist
        pending = []
        for port, (direction, net_name) in sorted(netlist.ports.items()):
            if net_name == "-":
                continue
            net = self.net(net_name)
            if direction == "input":
                self.drive(net, ("port", port))
                if port in self.constants:
                    self.source_trees[net] = ("const", self.constants[port])
                else:
                    self.sources[f"port:{port}"] = net
            else:
                self.points[f"port:{port}"] = (None, [net], [None], None)
        for name, cell in sorted(netlist.cells.items()):
            master = self.library.get(cell["master"])
            # Spare cells stay out of the model, but their tie cells give constants that a patch may use.
            tie = master is not None and master.combinational and not any(
                direction == "input" for direction in master.directions.values())
            if self.is_spare(name) and not tie:
                self.cell_kind[name] = "spare"
                continue
            kind = "comb" if master is not None and master.combinational else \
                "register" if master is not None and master.register else "cut"
            self.cell_kind[name] = kind
            directions = self.pin_directions(name)
            nets = {}
            for pin, direction in directions.items():
                if pin in cell["pins"]:
                    nets[pin] = self.net(cell["pins"][pin])
                elif direction != "output":
                    nets[pin] = self.net(f"open:{name}/{pin}")
            self.cell_nets[name] = nets
            outputs = [pin for pin, direction in directions.items() if direction == "output" and pin in nets]
            if kind == "comb":
                for pin in outputs:
                    self.drive(nets[pin], (name, pin))
                    tree = master.functions[pin]
                    arguments = variables(tree)
                    pending.append((tree, arguments, [nets[argument] for argument in arguments], nets[pin], name, pin))
            elif kind == "register":
                key = register_key(name)
                if key in self.registers:
                    raise Failure(f"{netlist.name}: registers {self.registers[key]} and {name} share the name {key}")
                self.registers[key] = name
                state = master.ff["state"]
                source = f"state:{key}"
                self.sources[source] = None
                for pin in outputs:
                    self.drive(nets[pin], (name, pin))
                    self.source_trees[nets[pin]] = substitute(master.functions[pin], {
                        state[0]: ("var", source), state[1]: ("not", ("var", source))})
                for attribute, label in (("next_state", "next"), ("clocked_on", "clock"), ("clear", "clear"), ("preset", "preset")):
                    if attribute in master.ff:
                        tree = master.ff[attribute]
                        arguments = variables(tree)
                        self.points[f"reg:{key}/{label}"] = (tree, [nets[argument] for argument in arguments], arguments, name)
            else:
                key = plain_name(name)
                for pin in outputs:
                    self.drive(nets[pin], (name, pin))
                    self.sources[f"cut:{key}/{pin}"] = nets[pin]
                for pin, direction in directions.items():
                    if direction != "output":
                        self.points[f"cut:{key}/{pin}"] = (None, [nets[pin]], [pin], name)
        for net in range(len(self.net_names)):
            if net not in self.driver and net not in self.source_trees:
                self.sources[f"open:{self.net_names[net]}"] = net

        # ORDER
        producer = {entry[3]: position for position, entry in enumerate(pending)}
        waiting = [0] * len(pending)
        users = defaultdict(list)
        for position, entry in enumerate(pending):
            for net in set(entry[2]):
                if net in producer:
                    waiting[position] += 1
                    users[producer[net]].append(position)
        ready = deque(position for position, count in enumerate(waiting) if count == 0)
        order = []
        while ready:
            position = ready.popleft()
            order.append(position)
            for user in users[position]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            looped = sorted({pending[position][4] for position, count in enumerate(waiting) if count})
            raise Failure(f"{netlist.name}: combinational loop through {', '.join(looped[:8])}")

        self.entries = []
        self.entry_of_net = {}
        self.entries_of_cell = defaultdict(list)
        self.net_entries = defaultdict(list)
        for position in order:
            tree, arguments, nets, out, name, pin = pending[position]
            self.entry_of_net[out] = len(self.entries)
            self.entries_of_cell[name].append(len(self.entries))
            for net in set(nets):
                self.net_entries[net].append(len(self.entries))
            self.entries.append((compile_function(tree, arguments, self.mask), nets, out, name, pin, arguments, tree))
        self.net_points = defaultdict(list)
        self.cell_points = defaultdict(list)
        self.point_functions = {}
        for key, (tree, nets, arguments, cell) in self.points.items():
            for net in set(nets):
                self.net_points[net].append(key)
            if cell is not None:
                self.cell_points[cell].append(key)
            if tree is not None:
                self.point_functions[key] = compile_function(tree, arguments, self.mask)

    def simulate(self):
        values = [0] * len(self.net_names)
        state = {}
        for key, net in self.sources.items():
            state[key] = self.vectors.value(key)
            if net is not None:
                values[net] = state[key]
        for net, tree in self.source_trees.items():
            arguments = variables(tree)
            values[net] = compile_function(tree, arguments, self.mask)(*[state[argument] for argument in arguments])
        for function, nets, out, *_ in self.entries:
            values[out] = function(*[values[net] for net in nets])
        self.values = values
        self.point_values = {key: self.point_value(key, values.__getitem__) for key in self.points}
        return values

    def point_value(self, key, read, override=None):
        tree, nets, arguments, cell = self.points[key]
        inputs = [read(net) for net in nets]
        if override is not None and cell == override[0]:
            inputs = [override[2] if argument == override[1] else value for argument, value in zip(arguments, inputs)]
        return inputs[0] if tree is None else self.point_functions[key](*inputs)

    def force(self, cell, pin, value):
        # One input pin held at a value: the nets that change and the points they reach
        changed = {}
        heap = list(self.entries_of_cell.get(cell, []))
        heapq.heapify(heap)
        queued = set(heap)
        reached = set(key for key in self.cell_points.get(cell, ()) if pin in self.points[key][2])
        while heap:
            position = heapq.heappop(heap)
            function, nets, out, name, _, arguments, _ = self.entries[position]
            inputs = [changed.get(net, self.values[net]) for net in nets]
            if name == cell:
                inputs = [value if argument == pin else bit for argument, bit in zip(arguments, inputs)]
            result = function(*inputs)
            if result != self.values[out]:
                changed[out] = result
                reached.update(self.net_points.get(out, ()))
                for user in self.net_entries.get(out, ()):
                    if user not in queued:
                        queued.add(user)
                        heapq.heappush(heap, user)
        return changed, reached

    def fanout_nets(self, cell):
        found = set()
        pending = [self.entries[position][2] for position in self.entries_of_cell.get(cell, [])]
        while pending:
            net = pending.pop()
            if net not in found:
                found.add(net)
                pending.extend(self.entries[user][2] for user in self.net_entries.get(net, ()))
        return found

    def fanin(self, nets, limit=None):
        cells = {}
        seen = {}
        pending = deque((net, 0) for net in nets)
        while pending:
            net, depth = pending.popleft()
            if net in seen or (limit is not None and depth > limit):
                continue
            seen[net] = depth
            position = self.entry_of_net.get(net)
            if position is None:
                continue
            name = self.entries[position][3]
            cells.setdefault(name, depth)
            pending.extend((other, depth + 1) for other in self.entries[position][1])
        return cells, seen

    def tie_nets(self):
        ties = {}
        for function, nets, out, *_ in self.entries:
            if not nets:
                value = function()
                ties.setdefault(1 if value else 0, []).append(out)
        return ties


def substitute(tree, mapping):
    if tree[0] == "var":
        return mapping.get(tree[1], tree)
    if tree[0] == "not":
        return ("not", substitute(tree[1], mapping))
    if tree[0] in ("and", "or", "xor"):
        return (tree[0], [substitute(term, mapping) for term in tree[1]])
    return tree


def signatures(values, width):
    size = (width + 63) // 64 * 8
    data = b"".join(value.to_bytes(size, "little") for value in values)
    return np.frombuffer(data, dtype=np.uint64).reshape(len(values), size // 8)


def as_words(value, width):
    size = (width + 63) // 64 * 8
    return np.frombuffer(value.to_bytes(size, "little"), dtype=np.uint64)


# COMPARISON

class Comparison:
    def __init__(self, base, new, ignore):
        self.ignored = sorted(key for key in set(base.points) | set(new.points) if any(fnmatch.fnmatchcase(key, pattern) for pattern in ignore))
        ignored = set(self.ignored)
        self.common = sorted(key for key in base.points if key in new.points and key not in ignored)
        self.base_only = sorted(key for key in base.points if key not in new.points and key not in ignored)
        self.new_only = sorted(key for key in new.points if key not in base.points and key not in ignored)

    def failing(self, base, new):
        return [key for key in self.common if base.point_values[key] != new.point_values[key]]


def polarity_faults(base, new):
    faults = []
    for key, name in sorted(base.registers.items()):
        if key not in new.registers:
            continue
        base_master = base.library[base.netlist.cells[name]["master"]]
        new_master = new.library[new.netlist.cells[new.registers[key]]["master"]]
        for pin in set(base_master.functions) & set(new_master.functions):
            if repr(base_master.functions[pin]) != repr(new_master.functions[pin]) or base_master.ff["state"] != new_master.ff["state"]:
                faults.append(f"{key}: {base_master.name} {pin} and {new_master.name} {pin} differ in polarity")
    return faults


# SPARE KINDS
# The comb kinds go to the mapper as a genlib library with their Liberty areas and functions.

def write_genlib(library, kinds, path):
    lines = ["GATE ZERO 0 Y=CONST0;", "GATE ONE 0 Y=CONST1;"]
    for kind in kinds:
        master = library.get(kind)
        if master is None:
            raise Failure(f"spare kind {kind} is not in the Liberty files")
        if not master.combinational:
            continue
        outputs = [pin for pin, direction in master.directions.items() if direction == "output"]
        if len(outputs) != 1:
            continue
        lines.append(f"GATE {kind} {master.area:.5f} {outputs[0]}={genlib_text(master.functions[outputs[0]])}; PIN * UNKNOWN 1 999 1 0 1 0")
    Path(path).write_text("\n".join(lines) + "\n")


def truth_rows(tree, arguments):
    size = 1 << len(arguments)
    mask = (1 << size) - 1
    patterns = []
    for index in range(len(arguments)):
        pattern = 0
        for row in range(size):
            if (row >> index) & 1:
                pattern |= 1 << row
        patterns.append(pattern)
    table = compile_function(tree, arguments, mask)(*patterns)
    return [row for row in range(size) if (table >> row) & 1]


MAPPING_SCRIPTS = (
    "strash; map -a",
    "strash; dch; map -a",
    "strash; balance; rewrite; refactor; balance; dch; map -a",
    "strash; dch -f; amap",
)


def map_cone(cone, genlib, work, abc):
    # cone: inputs (names), gates [(output, tree, [input names])], output name; returns spare gates in order
    blif = [".model cone", ".inputs " + " ".join(cone["inputs"]), ".outputs " + cone["output"]]
    for out, tree, inputs in cone["gates"]:
        blif.append(".names " + " ".join(inputs) + f" {out}")
        for row in truth_rows(tree, inputs):
            blif.append("".join(str((row >> index) & 1) for index in range(len(inputs))) + " 1")
    blif.append(".end")
    source = Path(work) / "cone.blif"
    source.write_text("\n".join(blif) + "\n")
    best = None
    for script in MAPPING_SCRIPTS:
        mapped = Path(work) / "cone_mapped.blif"
        if mapped.exists():
            mapped.unlink()
        command = f"read_library {genlib}; read_blif {source}; {script}; write_blif {mapped}"
        subprocess.run([abc, "-c", command], capture_output=True, text=True, timeout=300, env=tool_environment())
        if not mapped.exists():
            continue
        gates = read_mapped(mapped.read_text(), cone)
        if gates is not None and (best is None or len(gates) < len(best)):
            best = gates
    if best is None:
        raise Failure("the mapper gave no netlist for a cone")
    return best


def read_mapped(text, cone):
    gates = []
    lines = text.replace("\\\n", " ").splitlines()
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == ".gate":
            pins = dict(word.split("=", 1) for word in words[2:])
            if words[1] in ("ZERO", "ONE"):
                return None
            gates.append((words[1], pins))
        elif words[0] == ".names":
            # a plain wire from an input to the output
            return None
    return gates


def tool_environment():
    environment = dict(os.environ)
    environment["TMPDIR"] = "/tmp"
    environment.setdefault("TERM", "xterm")
    return environment


# PATCH

class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.gates = []
        self.rewires = {}
        self.dead = []
        self.notes = []

    def new_nets(self):
        return {gate["output"][1] for gate in self.gates}

    def write(self, path):
        lines = [f"# {note}" if note else "#" for note in self.notes]
        for gate in self.gates:
            pins = " ".join(f"{pin}={kind}:{net}" for pin, (kind, net) in gate["inputs"])
            lines.append(f"gate {gate['name']} {gate['master']} {pins} {gate['output'][0]}=new:{gate['output'][1]}")
        for (cell, pin), (kind, net) in self.rewires.items():
            lines.append(f"rewire {cell} {pin} {kind}:{net}")
        for cell in self.dead:
            lines.append(f"dead {cell}")
        Path(path).write_text("\n".join(lines) + "\n")


def merge_equal_gates(patch):
    """Gates of one master on the same inputs become one, its output taking the loads of the others."""
    merged = 0
    while True:
        seen = {}
        rename = {}
        for gate in patch.gates:
            inputs = tuple(gate["inputs"])
            if gate["master"].startswith(("NAND2", "NOR2", "XOR2", "XNOR2", "AND2", "OR2")):
                inputs = tuple(sorted(net for _, net in gate["inputs"]))
            key = (gate["master"], inputs)
            if key in seen:
                rename[gate["output"][1]] = seen[key]
            else:
                seen[key] = gate["output"][1]
        if not rename:
            return merged
        merged += len(rename)
        patch.gates = [gate for gate in patch.gates if gate["output"][1] not in rename]
        for gate in patch.gates:
            gate["inputs"] = [(pin, ("new", rename[net]) if kind == "new" and net in rename else (kind, net))
                              for pin, (kind, net) in gate["inputs"]]
        patch.rewires = {key: (("new", rename[net]) if kind == "new" and net in rename else (kind, net))
                         for key, (kind, net) in patch.rewires.items()}


def cut_fanout(settings, library, base_netlist, new_model, comparison, patch, vectors, sources, changed):
    """Input pins in the changed registers' fan-in cones that the named cells' outputs still reach through
    logic, although the function no longer needs them, go to a tie net of the base, nearest the register first.
    A pin is cut only where simulation keeps every compared point."""
    tie_model = Model(base_netlist, library, settings.constants, vectors, settings.spare_prefix)
    ties = {value: [tie_model.net_names[index] if isinstance(index, int) else index for index in nets]
            for value, nets in tie_model.tie_nets().items()}
    registers = {key.split(":", 1)[1].rsplit("/", 1)[0] for key in changed if key.startswith("reg:")}
    cuts = 0
    for _ in range(200):
        patched = apply_patch(base_netlist, patch, library, settings.kinds)
        driver = {}
        loads = defaultdict(list)
        for name, cell in patched.cells.items():
            master = library.get(cell["master"])
            for pin, net in cell["pins"].items():
                direction = master.directions.get(pin) if master else patched.directions.get(cell["master"], {}).get(pin)
                if direction == "output":
                    driver[net] = name
                elif direction == "input":
                    loads[net].append((name, pin))
        logic = lambda name: library.get(patched.cells[name]["master"]) is not None and library[patched.cells[name]["master"]].combinational
        reached = set()
        named = [name for name in patched.cells if register_key(name) in sources or plain_name(name) in sources]
        pending = [net for name in named for pin, net in patched.cells[name]["pins"].items()
                   if library[patched.cells[name]["master"]].directions.get(pin) == "output"]
        if not pending:
            raise Failure(f"keep-out: none of {', '.join(sources)} drives a net")
        while pending:
            net = pending.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, _ in loads[net]:
                if logic(name):
                    pending.extend(net_out for pin, net_out in patched.cells[name]["pins"].items()
                                   if library[patched.cells[name]["master"]].directions.get(pin) == "output")
        found = []
        for name, cell in patched.cells.items():
            if plain_name(name) not in registers and register_key(name) not in registers:
                continue
            master = library.get(cell["master"])
            clocks = set(master.ff.get("clocked_on_pins", ())) if master and master.ff else set()
            frontier = [(net, 0) for pin, net in cell["pins"].items()
                        if master and master.directions.get(pin) == "input" and pin not in clocks and pin != "CLK"]
            seen = set()
            while frontier:
                net, depth = frontier.pop(0)
                if net in seen or net not in reached:
                    continue
                seen.add(net)
                source = driver.get(net)
                if source is None or not logic(source):
                    continue
                for pin, net_in in patched.cells[source]["pins"].items():
                    if library[patched.cells[source]["master"]].directions.get(pin) == "input" and net_in in reached:
                        found.append((depth, source, pin))
                        frontier.append((net_in, depth + 1))
        if not found:
            return cuts
        for depth, cell, pin in sorted(set(found)):
            done = False
            for value in (1, 0):
                if not ties.get(value):
                    continue
                trial = Patch(patch.prefix)
                trial.gates, trial.dead, trial.notes = patch.gates, patch.dead, patch.notes
                trial.rewires = dict(patch.rewires)
                if cell in base_netlist.cells:
                    trial.rewires[(cell, pin)] = ("const", str(value))
                else:
                    trial.gates = [dict(gate, inputs=[(p, ("const", str(value)) if p == pin else ref) for p, ref in gate["inputs"]])
                                   if gate["name"] == cell else gate for gate in patch.gates]
                model = Model(apply_patch(base_netlist, trial, library, settings.kinds), library, settings.constants,
                              vectors, settings.spare_prefix)
                model.simulate()
                if not comparison.failing(model, new_model):
                    patch.gates, patch.rewires = trial.gates, trial.rewires
                    print(f"keep-out: {cell} {pin} tied to {value}, which the function no longer needs")
                    cuts += 1
                    done = True
                    break
            if done:
                break
        else:
            depth, cell, pin = sorted(set(found))[0]
            raise Failure(f"keep-out: {cell} {pin} carries {', '.join(sources)} into a changed register and no tie serves")
    raise Failure("keep-out: more than 200 cuts")


def reference(text, where):
    kind, _, net = text.partition(":")
    if kind == "const" and net in ("0", "1"):
        return kind, net
    if kind not in ("base", "new") or not net:
        raise Failure(f"{where}: net reference not read: {text}")
    return kind, net


def read_patch(path, library):
    patch = Patch(None)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "gate" and len(words) >= 4:
            master = library.get(words[2])
            if master is None:
                raise Failure(f"{where}: master {words[2]} is not in the Liberty files")
            inputs, output = [], None
            for word in words[3:]:
                pin, _, text = word.partition("=")
                if master.directions.get(pin) == "output":
                    output = (pin, reference(text, where))
                else:
                    inputs.append((pin, reference(text, where)))
            if output is None or output[1][0] != "new":
                raise Failure(f"{where}: gate {words[1]} needs its output on a new net")
            patch.gates.append({"name": words[1], "master": words[2], "inputs": inputs, "output": (output[0], output[1][1])})
        elif words[0] == "rewire" and len(words) == 4:
            patch.rewires[(words[1], words[2])] = reference(words[3], where)
        elif words[0] == "dead" and len(words) == 2:
            patch.dead.append(words[1])
        else:
            raise Failure(f"{where}: line not read: {line}")
    return patch


def tie_net(base, library, value):
    """A net of the base driven by a tie cell of the value: the layout stage takes the nearest one."""
    for name, cell in base.cells.items():
        master = library.get(cell["master"])
        if master is None or not master.combinational or any(direction == "input" for direction in master.directions.values()):
            continue
        for pin, tree in master.functions.items():
            if pin in cell["pins"] and compile_function(tree, [], 1)() == value:
                return cell["pins"][pin]
    raise Failure(f"the base has no tie cell of value {value}")


def apply_patch(base, patch, library, kinds):
    patched = base.copy()
    base_nets = base.nets()
    created = set()
    constants = {}

    def resolve(kind, net):
        if kind != "const":
            return kind, net
        if net not in constants:
            constants[net] = tie_net(base, library, int(net))
        return "base", constants[net]

    for gate in patch.gates:
        if gate["master"] not in kinds:
            raise Failure(f"gate {gate['name']}: {gate['master']} is not a spare kind")
        if gate["name"] in patched.cells:
            raise Failure(f"gate {gate['name']}: the name is taken")
        net = gate["output"][1]
        if net in base_nets or net in created:
            raise Failure(f"gate {gate['name']}: net {net} exists already")
        created.add(net)
    for gate in patch.gates:
        master = library[gate["master"]]
        wanted = {pin for pin, direction in master.directions.items() if direction == "input"}
        given = {pin for pin, _ in gate["inputs"]}
        if given != wanted:
            raise Failure(f"gate {gate['name']}: pins {sorted(given)} where {gate['master']} has {sorted(wanted)}")
        patched.add_cell(gate["name"], gate["master"])
        for pin, reference_given in gate["inputs"]:
            kind, net = resolve(*reference_given)
            if (kind == "base" and net not in base_nets) or (kind == "new" and net not in created):
                raise Failure(f"gate {gate['name']}: no {kind} net {net}")
            patched.cells[gate["name"]]["pins"][pin] = net
        patched.cells[gate["name"]]["pins"][gate["output"][0]] = gate["output"][1]
    for (cell, pin), reference_given in patch.rewires.items():
        kind, net = resolve(*reference_given)
        if cell not in base.cells:
            raise Failure(f"rewire: no cell {cell}")
        master = library.get(base.cells[cell]["master"])
        direction = master.directions.get(pin) if master else base.directions.get(base.cells[cell]["master"], {}).get(pin)
        if direction != "input":
            raise Failure(f"rewire: {cell} has no input pin {pin}")
        if (kind == "base" and net not in base_nets) or (kind == "new" and net not in created):
            raise Failure(f"rewire {cell} {pin}: no {kind} net {net}")
        patched.cells[cell]["pins"][pin] = net
    for cell in patch.dead:
        if cell not in base.cells:
            raise Failure(f"dead: no cell {cell}")
    return patched


def live_cells(netlist, library):
    # Back from the output ports and the black boxes' inputs through every cell
    driver = {}
    inputs = {}
    roots = [net for direction, net in netlist.ports.values() if direction != "input"]
    for name, cell in netlist.cells.items():
        master = library.get(cell["master"])
        directions = master.directions if master else netlist.directions.get(cell["master"], {})
        inputs[name] = [net for pin, net in cell["pins"].items() if directions.get(pin) != "output"]
        for pin, net in cell["pins"].items():
            if directions.get(pin) == "output":
                driver[net] = name
        if master is None:
            roots.extend(inputs[name])
    live = set()
    pending = list(roots)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        name = driver.get(net)
        if name is not None and name not in live:
            live.add(name)
            pending.extend(inputs[name])
    return live


def changed_nets(base, patch):
    nets = set()
    for (cell, pin), (_, net) in patch.rewires.items():
        if pin in base.cells[cell]["pins"]:
            nets.add(base.cells[cell]["pins"][pin])
        nets.add(net)
    for gate in patch.gates:
        nets.update(net for _, (_, net) in gate["inputs"])
        nets.add(gate["output"][1])
    return nets


# RECTIFICATION
# Each round takes the base pin whose replacement fixes the most failing points without disturbing any other
# point, and realizes the function that pin needs from base nets, at the fewest new gates.

class Deriver:
    def __init__(self, settings, library, new, comparison, work):
        self.settings = settings
        self.library = library
        self.new = new
        self.comparison = comparison
        self.work = work
        self.genlib = Path(work) / "spare.genlib"
        write_genlib(library, settings.kinds, self.genlib)
        self.new_signatures = signatures(new.values, new.vectors.width)

    def run(self, base_netlist, vectors):
        settings = self.settings
        patch = Patch(settings.prefix)
        working = base_netlist.copy()
        taken = base_netlist.nets() | set(base_netlist.cells)
        self.counter = 0

        def fresh(kind):
            while True:
                self.counter += 1
                name = f"{settings.prefix}{kind}{self.counter}"
                if name not in taken:
                    taken.add(name)
                    return name

        self.fresh = fresh
        self.vectors = vectors
        self.realized = {}

        # SHARED PINS
        # A single pin that fixes several points at once, from a tie, an existing net or its inverse
        while True:
            base, failing = self.model(working)
            if not failing:
                return patch, working
            choice = self.choose(base, failing, patch, minimum_gain=2, cheap_only=True)
            if choice is None:
                break
            self.take(working, patch, choice)

        # MATCHED GATES
        self.match_gates(base, failing, working, patch)

        # SINGLE PINS
        for round_number in range(1, settings.rounds + 1):
            base, failing = self.model(working)
            if not failing:
                return patch, working
            choice = self.choose(base, failing, patch)
            if choice is None:
                raise Failure(f"no base pin can take a substitute for {', '.join(failing[:5])}")
            self.take(working, patch, choice)
        raise Failure(f"still failing after {settings.rounds} rounds")

    def model(self, working):
        base = Model(working, self.library, self.settings.constants, self.vectors, self.settings.spare_prefix)
        base.simulate()
        failing = self.comparison.failing(base, self.new)
        print(f"{len(failing)} failing points")
        return base, failing

    def take(self, working, patch, choice):
        cell, pin, gain, option = choice
        source = self.build(working, patch, option)
        self.rewire(working, patch, cell, pin, source)
        print(f"  {cell}/{pin}: fixes {gain}, {len(option['gates'])} new gates ({option['how']})")

    def rewire(self, working, patch, cell, pin, source):
        patch.rewires[(cell, pin)] = source
        working.cells[cell]["pins"][pin] = source[1]

    def build(self, working, patch, option):
        names = {}
        new_nets = patch.new_nets()

        def resolve(local):
            if local in option["leaves"]:
                net = option["leaves"][local]
                return ("new", net) if net in new_nets else ("base", net)
            if local not in names:
                names[local] = self.fresh("n")
            return ("new", names[local])

        for master_name, pins in option["gates"]:
            master = self.library[master_name]
            gate_name = self.fresh("g")
            inputs, output = [], None
            working.add_cell(gate_name, master_name)
            for gate_pin in sorted(pins):
                kind, net = resolve(pins[gate_pin])
                working.cells[gate_name]["pins"][gate_pin] = net
                if master.directions[gate_pin] == "output":
                    output = (gate_pin, net)
                else:
                    inputs.append((gate_pin, (kind, net)))
            patch.gates.append({"name": gate_name, "master": master_name, "inputs": inputs, "output": output})
            new_nets.add(output[1])
        return resolve(option["output"])

    def match_gates(self, base, failing, working, patch):
        # Walk each failing point down the base and new cones together while the gates compute the same
        # function; a pin whose net differs takes the new netlist's net, then substitutions that cover every
        # load of a buffer or inverter move to its input.
        new = self.new
        mask = base.mask
        context = self.context(base)
        loads = context["loads"]
        substitutions = {}
        visited = set()

        def single_input(model, position):
            function, nets, out, name, pin, arguments, tree = model.entries[position]
            if len(arguments) != 1:
                return None
            if tree == ("var", arguments[0]):
                return "buffer"
            if tree == ("not", ("var", arguments[0])):
                return "inverter"
            return None

        def visit(cell, pin, base_net, new_net, depth):
            while True:
                position = base.entry_of_net.get(base_net)
                if position is None or loads[base_net] != 1 or single_input(base, position) != "buffer":
                    break
                entry = base.entries[position]
                cell, pin, base_net = entry[3], entry[5][0], entry[1][0]
            while True:
                position = new.entry_of_net.get(new_net)
                if position is None or single_input(new, position) != "buffer":
                    break
                new_net = new.entries[position][1][0]
            position = base.entry_of_net.get(base_net)
            new_position = new.entry_of_net.get(new_net)
            if position is not None and new_position is not None and loads[base_net] == 1 and depth < 30:
                base_entry, new_entry = base.entries[position], new.entries[new_position]
                if base_entry[3] not in visited and base_entry[5] == new_entry[5] and repr(base_entry[6]) == repr(new_entry[6]):
                    visited.add(base_entry[3])
                    for argument, base_input, new_input in zip(base_entry[5], base_entry[1], new_entry[1]):
                        if base.values[base_input] != new.values[new_input]:
                            visit(base_entry[3], argument, base_input, new_input, depth + 1)
                    return
                if base_entry[3] not in visited:
                    assignment = self.reassign(base, base_entry, new_entry, new.values[new_net])
                    if assignment is not None:
                        visited.add(base_entry[3])
                        for argument, signal in assignment.items():
                            substitutions[(base_entry[3], argument)] = signal
                        return
            if cell is None:
                raise Failure("an output port differs at its own net")
            substitutions[(cell, pin)] = new_net

        for key in failing:
            tree, nets, arguments, cell = base.points[key]
            new_tree, new_nets, new_arguments, _ = new.points[key]
            if cell is None:
                visit(None, None, nets[0], new_nets[0], 0)
                continue
            pairs = dict(zip(new_arguments, new_nets))
            for argument, net in zip(arguments, nets):
                if argument in pairs and base.values[net] != new.values[pairs[argument]]:
                    visit(cell, argument, net, pairs[argument], 0)

        # LIFTING
        complements = {}
        for net, value in enumerate(new.values):
            complements.setdefault(value ^ mask, net)
        while True:
            by_net = defaultdict(list)
            for (cell, pin), new_net in substitutions.items():
                by_net[base.cell_nets[cell][pin]].append((cell, pin))
            for net, pins in sorted(by_net.items()):
                position = base.entry_of_net.get(net)
                values = {new.values[substitutions[pin]] for pin in pins}
                if position is None or len(pins) != loads[net] or len(values) != 1:
                    continue
                kind = single_input(base, position)
                entry = base.entries[position]
                target = substitutions[pins[0]]
                if kind == "inverter":
                    target = complements.get(new.values[target])
                if kind is None or target is None:
                    continue
                for pin in pins:
                    del substitutions[pin]
                substitutions[(entry[3], entry[5][0])] = target
                break
            else:
                break

        # SIGNALS
        groups = defaultdict(list)
        for (cell, pin), new_net in substitutions.items():
            groups[new.values[new_net]].append((cell, pin, new_net))
        print(f"  matched gates: {len(substitutions)} pins take {len(groups)} signals of the new netlist")
        for value, pins in sorted(groups.items(), key=lambda item: (-len(item[1]), item[1][0][:2])):
            excluded = set()
            for cell, pin, _ in pins:
                excluded |= base.fanout_nets(cell)
            source, how = self.signal(base, context, value, pins[0][2], excluded, working, patch)
            for cell, pin, _ in pins:
                self.rewire(working, patch, cell, pin, source)
            print(f"  signal {new.net_names[pins[0][2]]} ({how}) on {len(pins)} pins")

    def reassign(self, base, base_entry, new_entry, target):
        # A base gate of another function or pin order is kept when moving a few of its pins onto the new
        # gate's inputs makes it give the new value; the fewest moved pins win.
        function, nets, _, _, _, arguments, _ = base_entry
        signals = []
        for net in new_entry[1]:
            if net not in signals:
                signals.append(net)
        if len(arguments) > 6 or (len(signals) + 1) ** len(arguments) > 50000:
            return None
        kept = [base.values[net] for net in nets]
        best = None
        for moved in range(1, len(arguments) + 1):
            for pins in itertools.combinations(range(len(arguments)), moved):
                for choice in itertools.product(signals, repeat=moved):
                    values = list(kept)
                    for index, signal in zip(pins, choice):
                        values[index] = self.new.values[signal]
                    if function(*values) == target:
                        best = {arguments[index]: signal for index, signal in zip(pins, choice)}
                        break
                if best:
                    return best
        return None

    def signal(self, base, context, value, new_net, excluded, working, patch):
        mask = base.mask
        tie = {net for nets in context["ties"].values() for net in nets}
        for wanted, inverted in ((value, False), (value ^ mask, True)):
            nets = [net for net in context["exact"].get(wanted, ()) if net not in excluded
                    and (not context["constant"][net] or net in tie)]
            source = ("base", base.net_names[nets[0]]) if nets else self.realized.get(wanted)
            if source is None:
                continue
            if not inverted:
                return source, "existing net"
            option = {"gates": [(self.settings.inverter, {"A": "s", "Y": "o"})], "output": "o", "leaves": {"s": source[1]}}
            result = self.build(working, patch, option)
            self.realized[value] = result
            return result, "inverse of an existing net"
        cone = self.cone(base, context, new_net, False, excluded)
        if cone is None:
            raise Failure(f"no cone of {self.new.net_names[new_net]} can be built from base nets")
        gates = map_cone(cone, self.genlib, self.work, self.settings.abc)
        result = self.build(working, patch, {"gates": gates, "output": cone["output"], "leaves": cone["leaves"]})
        self.realized[value] = result
        return result, f"{len(gates)} new gates"

    def candidates(self, base, failing, patch):
        gate_names = {gate["name"] for gate in patch.gates}
        nets = set()
        pins = []
        for key in failing:
            tree, point_nets, arguments, cell = base.points[key]
            nets.update(point_nets)
            if cell is not None and cell not in gate_names:
                pins.extend((cell, argument, 0) for argument in arguments)
        cells, _ = base.fanin(nets)
        for cell, depth in cells.items():
            if cell in gate_names:
                continue
            master = self.library[base.netlist.cells[cell]["master"]]
            pins.extend((cell, pin, depth + 1) for pin, direction in sorted(master.directions.items()) if direction == "input")
        unique = {}
        for cell, pin, depth in pins:
            unique.setdefault((cell, pin), depth)
        return unique

    def evaluate(self, base, cell, pin, failing):
        # Points that are right now bind the pin hard; failing points join one by one while they still agree.
        mask = base.mask
        forced = [base.force(cell, pin, value) for value in (0, mask)]
        keys = (forced[0][1] | forced[1][1]) & self.common
        if not keys & failing:
            return None
        right = {}
        for key in sorted(keys):
            right[key] = []
            for value, (changed, _) in zip((0, mask), forced):
                read = lambda net: changed.get(net, base.values[net])
                right[key].append(~(base.point_value(key, read, (cell, pin, value)) ^ self.new.point_values[key]) & mask)
        hold = [mask, mask]
        for key in sorted(keys - failing):
            hold = [hold[0] & right[key][0], hold[1] & right[key][1]]
            if (hold[0] | hold[1]) != mask:
                return None
        fixed = []
        for key in sorted(keys & failing):
            trial = [hold[0] & right[key][0], hold[1] & right[key][1]]
            if (trial[0] | trial[1]) == mask:
                hold = trial
                fixed.append(key)
        if not fixed:
            return None
        return {"gain": len(fixed), "fixed": fixed, "on": hold[1] & ~hold[0] & mask, "off": hold[0] & ~hold[1] & mask}

    def choose(self, base, failing, patch, minimum_gain=1, cheap_only=False):
        started = time.time()
        self.common = set(self.comparison.common)
        failing_set = set(failing)
        pins = self.candidates(base, failing, patch)
        results = []
        for (cell, pin), depth in pins.items():
            result = self.evaluate(base, cell, pin, failing_set)
            if result:
                results.append((cell, pin, depth, result))
        print(f"  {len(pins)} candidate pins, {len(results)} can take a substitute ({time.time() - started:.1f} s)")
        if not results:
            return None
        context = self.context(base)
        for gain in sorted({result["gain"] for *_, result in results}, reverse=True):
            if gain < minimum_gain:
                break
            level = [entry for entry in results if entry[3]["gain"] == gain]
            best = None
            for cell, pin, depth, result in level:
                for option in self.cheap_options(base, context, cell, pin, result):
                    score = (len(option["gates"]), option["far"], -depth, cell, pin)
                    if best is None or score < best[0]:
                        best = (score, cell, pin, option)
            if best is None and not cheap_only:
                cones = []
                for cell, pin, depth, result in level:
                    for cone in self.cones(base, context, cell, pin, result):
                        cones.append((len(cone["gates"]), -depth, cell, pin, cone))
                cones.sort(key=lambda item: item[:4])
                for size, negative_depth, cell, pin, cone in cones[: self.settings.cone_candidates]:
                    gates = map_cone(cone, self.genlib, self.work, self.settings.abc)
                    option = {"how": f"cone of {cone['root']} in the new netlist", "gates": gates,
                              "output": cone["output"], "leaves": cone["leaves"], "far": 0}
                    score = (len(gates), 0, negative_depth, cell, pin)
                    if best is None or score < best[0]:
                        best = (score, cell, pin, option)
            if best is not None:
                _, cell, pin, option = best
                return cell, pin, gain, option
        return None

    def context(self, base):
        base_signatures = signatures(base.values, base.vectors.width)
        full = as_words(base.mask, base.vectors.width)
        constant = np.all(base_signatures == 0, axis=1) | np.all(base_signatures == full, axis=1)
        synthetic = np.array([name.startswith("open:") for name in base.net_names])
        exact = defaultdict(list)
        for net, value in enumerate(base.values):
            if not synthetic[net]:
                exact[value].append(net)
        loads = Counter()
        for name, nets in base.cell_nets.items():
            master = self.library.get(base.netlist.cells[name]["master"])
            for pin, net in nets.items():
                if master is None or master.directions.get(pin) != "output":
                    loads[net] += 1
        for key, (tree, nets, arguments, cell) in base.points.items():
            if cell is None:
                loads[nets[0]] += 1
        return {"signatures": base_signatures, "full": full, "constant": constant, "synthetic": synthetic,
                "exact": exact, "ties": base.tie_nets(), "loads": loads}

    def cheap_options(self, base, context, cell, pin, result):
        on, off = result["on"], result["off"]
        care = on | off
        excluded = base.fanout_nets(cell)
        current = base.cell_nets[cell][pin]
        near_cells, near_nets = base.fanin([net for key, net in base.cell_nets[cell].items()], limit=4)
        options = []
        if on == 0 or off == 0:
            value = 0 if on == 0 else 1
            for net in context["ties"].get(value, []):
                options.append({"how": "tie net", "gates": [], "output": "t", "leaves": {"t": base.net_names[net]}, "far": 0})
                break
            else:
                for net in context["ties"].get(1 - value, []):
                    options.append({"how": "inverted tie net", "gates": [(self.settings.inverter, {"A": "t", "Y": "o"})],
                                    "output": "o", "leaves": {"t": base.net_names[net]}, "far": 0})
                    break
            return options
        target = as_words(on, base.vectors.width)
        mask = as_words(care, base.vectors.width)
        table = context["signatures"]
        usable = ~context["constant"] & ~context["synthetic"]
        for inverted in (False, True):
            wanted = ~target if inverted else target
            match = ~np.any((table ^ wanted) & mask, axis=1) & usable
            found = [int(net) for net in np.nonzero(match)[0] if int(net) not in excluded and int(net) != current]
            if not found:
                continue
            found.sort(key=lambda net: (0 if net in near_nets else 1, near_nets.get(net, 0), base.net_names[net]))
            net = found[0]
            far = 0 if net in near_nets else 1
            if inverted:
                inverter = self.settings.inverter
                options.append({"how": "inverted base net", "gates": [(inverter, {"A": "s", "Y": "o"})],
                                "output": "o", "leaves": {"s": base.net_names[net]}, "far": far})
            else:
                options.append({"how": "base net", "gates": [], "output": "s", "leaves": {"s": base.net_names[net]}, "far": far})
        return options

    def cones(self, base, context, cell, pin, result):
        on, off = result["on"], result["off"]
        excluded = base.fanout_nets(cell)
        target = as_words(on, base.vectors.width)
        mask = as_words(on | off, base.vectors.width)
        found = []
        for inverted in (False, True):
            wanted = ~target if inverted else target
            match = ~np.any((self.new_signatures ^ wanted) & mask, axis=1)
            for net in np.nonzero(match)[0][:20]:
                cone = self.cone(base, context, int(net), inverted, excluded)
                if cone is not None:
                    found.append(cone)
        return found

    def cone(self, base, context, root, inverted, excluded):
        new = self.new
        mask = base.mask
        gates = []
        leaves = {}
        inputs = []
        names = {}
        exact = context["exact"]

        def leaf(value):
            for net in exact.get(value, ()):
                if net not in excluded and not (context["constant"][net] and net not in tie_set):
                    return f"l{net}", base.net_names[net]
            realized = getattr(self, "realized", {}).get(value)
            if realized is not None:
                return "r" + re.sub(r"\W", "_", realized[1]), realized[1]
            return None

        tie_set = {net for nets in context["ties"].values() for net in nets}

        def through(net):
            # Inverters and buffers of the new netlist are walked through when their input is also at hand, so
            # that the mapper can fold the inversion into the gate it feeds.
            position = new.entry_of_net.get(net)
            if position is None or len(new.entries[position][1]) != 1:
                return False
            other = new.entries[position][1][0]
            return leaf(new.values[other]) is not None or leaf(new.values[other] ^ mask) is not None

        def visit(net, depth):
            if net in names:
                return names[net]
            if net != root and not through(net):
                value = new.values[net]
                found = leaf(value)
                if found is not None:
                    name, leaves[found[0]] = found
                    if name not in inputs:
                        inputs.append(name)
                    names[net] = name
                    return name
                found = leaf(value ^ mask)
                if found is not None:
                    name, leaves[found[0]] = found
                    if name not in inputs:
                        inputs.append(name)
                    names[net] = f"x{net}"
                    gates.append((f"x{net}", ("not", ("var", name)), [name]))
                    return names[net]
            position = new.entry_of_net.get(net)
            if position is None or len(gates) >= self.settings.cone_limit or depth > 40:
                return None
            function, nets, out, name, pin, arguments, tree = new.entries[position]
            local_inputs = []
            for other in nets:
                local = visit(other, depth + 1)
                if local is None:
                    return None
                local_inputs.append(local)
            local_tree = substitute(tree, {argument: ("var", local) for argument, local in zip(arguments, local_inputs)})
            names[net] = f"x{net}"
            gates.append((f"x{net}", local_tree, variables(local_tree)))
            return names[net]

        top = visit(root, 0)
        if top is None:
            return None
        output = top
        if inverted:
            output = f"x{root}_inverted"
            gates.append((output, ("not", ("var", top)), [top]))
        return {"root": new.net_names[root], "inputs": inputs, "gates": gates, "output": output, "leaves": leaves}


# PROOF
# Both netlists cut at the same sources and points, read by the open synthesis tool with its own reading of the
# Liberty functions, and a miter with one output per point proved by the AIG prover.

def write_cut(model, module, inputs, outputs, handle):
    ports = list(inputs.values()) + list(outputs.values())
    handle.write(f"module {module}(" + ", ".join(ports) + ");\n")
    for identifier in inputs.values():
        handle.write(f"  input {identifier};\n")
    for identifier in outputs.values():
        handle.write(f"  output {identifier};\n")
    for net in range(len(model.net_names)):
        handle.write(f"  wire n{net};\n")
    for key, net in model.sources.items():
        if net is not None:
            handle.write(f"  assign n{net} = {inputs[key]};\n")
    for net, tree in model.source_trees.items():
        names = {argument: inputs[argument] for argument in variables(tree)}
        handle.write(f"  assign n{net} = {verilog_text(tree, names)};\n")
    for index, (name, kind) in enumerate(model.cell_kind.items()):
        if kind != "comb":
            continue
        master = model.netlist.cells[name]["master"]
        pins = ", ".join(f".{pin}(n{net})" for pin, net in model.cell_nets[name].items())
        handle.write(f"  {master} c{index} ({pins});\n")
    for key, identifier in outputs.items():
        tree, nets, arguments, cell = model.points[key]
        if tree is None:
            text = f"n{nets[0]}"
        else:
            text = verilog_text(tree, {argument: f"n{net}" for argument, net in zip(arguments, nets)})
        handle.write(f"  assign {identifier} = {text};\n")
    handle.write("endmodule\n\n")


def prove(base, new, keys, settings, work):
    if not keys:
        return {"status": "no points", "counterexample": None}
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = {key: f"i{index}" for index, key in enumerate(sorted(set(base.sources) | set(new.sources)))}
    outputs = {key: f"o{index}" for index, key in enumerate(keys)}
    with open(work / "cut.v", "w") as handle:
        write_cut(base, "patched_base", inputs, outputs, handle)
        write_cut(new, "new_netlist", inputs, outputs, handle)
        ports = list(inputs.values()) + [f"d{index}" for index in range(len(keys))]
        handle.write("module miter(" + ", ".join(ports) + ");\n")
        for identifier in inputs.values():
            handle.write(f"  input {identifier};\n")
        for index in range(len(keys)):
            handle.write(f"  output d{index};\n  wire b{index}, g{index};\n")
        for module, prefix in (("patched_base", "b"), ("new_netlist", "g")):
            connections = [f".{identifier}({identifier})" for identifier in inputs.values()]
            connections += [f".o{index}({prefix}{index})" for index in range(len(keys))]
            handle.write(f"  {module} {prefix}_copy (" + ", ".join(connections) + ");\n")
        for index in range(len(keys)):
            handle.write(f"  assign d{index} = b{index} ^ g{index};\n")
        handle.write("endmodule\n")
    script = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch -ignore_miss_dir {path}" for path in settings.liberty]
    script += ["read_verilog cut.v", "hierarchy -check -top miter", "flatten", "techmap", "opt_clean", "aigmap",
               "write_aiger -map miter.map miter.aig"]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    if (work / "miter.aig").exists():
        (work / "miter.aig").unlink()
    try:
        run = subprocess.run([settings.yosys, "-q", "-l", "miter.log", "-s", "miter.ys"], cwd=work, capture_output=True,
                             text=True, timeout=settings.proof_timeout, env=tool_environment())
    except subprocess.TimeoutExpired:
        return {"status": "undecided (AIG writing timed out)", "counterexample": None}
    if run.returncode != 0 or not (work / "miter.aig").exists():
        return {"status": f"not run (synthesis tool exit {run.returncode}: {run.stderr.strip()[-300:]})", "counterexample": None}
    # The outputs are ORed into one first: the prover takes a many-output network as a single-output miter.
    command = "read_aiger miter.aig; orpos; iprove; write_cex -n counterexample.txt"
    if (work / "counterexample.txt").exists():
        (work / "counterexample.txt").unlink()
    try:
        run = subprocess.run([settings.abc, "-c", command], cwd=work, capture_output=True, text=True,
                             timeout=settings.proof_timeout, env=tool_environment())
    except subprocess.TimeoutExpired:
        return {"status": f"undecided (no answer in {settings.proof_timeout} s)", "counterexample": None}
    (work / "prover.log").write_text(run.stdout + run.stderr)
    verdicts = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)", run.stdout, flags=re.M)
    if run.returncode == 0 and verdicts == ["UNSATISFIABLE"]:
        return {"status": "equivalent", "counterexample": None}
    if verdicts != ["SATISFIABLE"]:
        return {"status": f"undecided (prover said: {' '.join(run.stdout.split()[-12:])})", "counterexample": None}
    inputs_map = {}
    for line in (work / "miter.map").read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "input":
            inputs_map[int(words[1])] = words[3]
    counterexample = None
    path = work / "counterexample.txt"
    if path.exists():
        by_identifier = {identifier: key for key, identifier in inputs.items()}
        counterexample = {}
        for line in path.read_text().splitlines():
            match = re.match(r"pi(\d+)@0=([01])", line.strip())
            if match and inputs_map.get(int(match.group(1))) in by_identifier:
                counterexample[by_identifier[inputs_map[int(match.group(1))]]] = int(match.group(2))
    return {"status": "not equivalent", "counterexample": counterexample}


def counterexample_points(patched, new_netlist, library, settings, directions, keys, counterexample):
    vectors = Vectors(64, settings.seed, [counterexample])
    base = Model(patched, library, settings.constants, vectors, settings.spare_prefix)
    new = Model(new_netlist, library, settings.constants, vectors, directions=directions)
    base.simulate()
    new.simulate()
    return [key for key in keys if (base.point_values[key] ^ new.point_values[key]) >> 64]


# CHECK

def check(settings, library, base_netlist, new_netlist, patch, vectors, work, label):
    patched = apply_patch(base_netlist, patch, library, settings.kinds)
    before = live_cells(base_netlist, library)
    after = live_cells(patched, library)
    spare = lambda name: bool(settings.spare_prefix) and plain_name(name).startswith(settings.spare_prefix)
    dead = sorted(name for name in before - after if name in base_netlist.cells and not spare(name))
    faults = []
    if sorted(patch.dead) != dead:
        listed, found = set(patch.dead), set(dead)
        for name in sorted(listed - found):
            faults.append(f"listed dead but still used: {name}")
        for name in sorted(found - listed):
            faults.append(f"unused after the patch but not listed dead: {name}")
    for gate in patch.gates:
        if gate["name"] not in after:
            faults.append(f"new gate {gate['name']} drives nothing used")

    base = Model(patched, library, settings.constants, vectors, settings.spare_prefix)
    new = Model(new_netlist, library, settings.constants, vectors, directions=base_netlist.directions)
    base.simulate()
    new.simulate()
    comparison = Comparison(base, new, settings.ignore)
    failing = comparison.failing(base, new)
    for key in comparison.new_only:
        faults.append(f"point only in the new netlist: {key}")
    print(f"{label}: {len(comparison.common)} points compared, {len(comparison.ignored)} ignored, "
          f"{len(comparison.base_only)} only in the base")
    print(f"{label}: simulation of {vectors.width} vectors: {len(failing)} points differ")
    for key in failing[:10]:
        print(f"  differs: {key}")
    started = time.time()
    proof = prove(base, new, comparison.common, settings, Path(work) / "proof")
    print(f"{label}: proof of {len(comparison.common)} points: {proof['status']} ({time.time() - started:.0f} s)")
    if proof["status"] == "no points":
        faults.append("nothing to compare")
    if proof["counterexample"] is not None:
        disproved = counterexample_points(patched, new_netlist, library, settings, base_netlist.directions,
                                          comparison.common, proof["counterexample"])
        for key in disproved[:10]:
            print(f"  disproved: {key}")
    for fault in faults:
        print(f"{label}: {fault}")
    passed = not failing and proof["status"] == "equivalent" and not faults
    return passed, proof, dead, patched


# REPORT

def figures(base_netlist, patch, changed, compared):
    masters = Counter(gate["master"] for gate in patch.gates)
    nets = changed_nets(base_netlist, patch)
    lines = [f"changed points: {len(changed)} of {compared}"]
    lines += [f"  {key}" for key in changed[:60]]
    if len(changed) > 60:
        lines.append(f"  and {len(changed) - 60} more")
    lines.append(f"new gates: {len(patch.gates)}")
    lines += [f"  {count} {master}" for master, count in sorted(masters.items())]
    lines.append(f"rewired pins: {len(patch.rewires)}")
    lines.append(f"dead cells: {len(patch.dead)}")
    lines.append(f"nets whose pins change: {len(nets)} ({len(patch.new_nets())} new)")
    return lines


# MAIN

def settings_from(args, library):
    kinds = list(args.kinds)
    inverters = [kind for kind in kinds if kind in library and library[kind].combinational
                 and list(library[kind].functions.values()) == [("not", ("var", "A"))]]
    if not inverters:
        raise Failure("the spare kinds hold no inverter")
    args.inverter = inverters[0]
    args.constants = {}
    for text in args.constant:
        name, _, value = text.partition("=")
        if value not in ("0", "1"):
            raise Failure(f"--constant {text}: give PORT=0 or PORT=1")
        args.constants[name] = int(value)
    return args


def main():
    parser = argparse.ArgumentParser(description="functional ECO patch from a routed base netlist to a new synthesized netlist")
    parser.add_argument("--base", type=Path, required=True, help="connectivity dump of the routed base")
    parser.add_argument("--new", type=Path, required=True, help="synthesized Verilog of the new netlist")
    parser.add_argument("--top", help="top module of the new netlist")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--kinds", nargs="+", required=True, help="spare masters that new gates may use")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0|1 held in functional mode")
    parser.add_argument("--ignore", action="append", default=[], help="points left out, as a glob (port:scan_out*)")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--prefix", default="eco2_", help="prefix of new gate and net names")
    parser.add_argument("--keep-out", action="append", default=[],
                        help="cell whose outputs may reach the changed registers only where the function needs them")
    parser.add_argument("--out", type=Path, help="patch file to write")
    parser.add_argument("--check", type=Path, help="patch file to check instead of deriving one")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=40)
    parser.add_argument("--cone-limit", type=int, default=60)
    parser.add_argument("--cone-candidates", type=int, default=3)
    parser.add_argument("--proof-timeout", type=int, default=1800)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()
    if (args.out is None) == (args.check is None):
        parser.error("give either --out or --check")

    started = time.time()
    try:
        library = read_liberty(args.liberty)
        settings = settings_from(args, library)
        args.work.mkdir(parents=True, exist_ok=True)
        base_netlist = read_dump(args.base)
        new_netlist = read_verilog(args.new, args.top)
        print(f"base {args.base}: {len(base_netlist.cells)} cells; new {args.new}: {len(new_netlist.cells)} cells")

        # CHANGED POINTS
        vectors = Vectors(args.vectors, args.seed)
        base = Model(base_netlist, library, settings.constants, vectors, settings.spare_prefix)
        new = Model(new_netlist, library, settings.constants, vectors, directions=base_netlist.directions)
        for fault in polarity_faults(base, new):
            raise Failure(fault)
        base.simulate()
        new.simulate()
        comparison = Comparison(base, new, settings.ignore)
        if comparison.new_only:
            raise Failure(f"points only in the new netlist, which would need new registers or ports: {', '.join(comparison.new_only[:5])}")
        changed = comparison.failing(base, new)
        print(f"{len(comparison.common)} points compared, {len(comparison.ignored)} ignored, {len(comparison.base_only)} only in the base")
        print(f"changed points: {len(changed)}")

        if args.check:
            patch = read_patch(args.check, library)
            passed, proof, dead, _ = check(settings, library, base_netlist, new_netlist, patch, vectors, args.work, "check")
            for line in figures(base_netlist, patch, changed, len(comparison.common)):
                print(line)
            print(f"{'PASS' if passed else 'FAIL'} eco diff check of {args.check} ({time.time() - started:.0f} s)")
            return 0 if passed else 1

        # DERIVATION
        extra = []
        for attempt in range(1, 4):
            vectors = Vectors(args.vectors, args.seed, extra)
            if extra:
                new = Model(new_netlist, library, settings.constants, vectors, directions=base_netlist.directions)
                new.simulate()
            deriver = Deriver(settings, library, new, comparison, args.work)
            patch, patched = deriver.run(base_netlist, vectors)
            merged = merge_equal_gates(patch)
            if merged:
                print(f"{merged} gates equal to another gate of the patch merged into it")
            if args.keep_out:
                cuts = cut_fanout(settings, library, base_netlist, new, comparison, patch, vectors, args.keep_out, changed)
                print(f"keep-out: {cuts} pins tied")
            live_before = live_cells(base_netlist, library)
            live_after = live_cells(patched, library)
            patch.dead = sorted(name for name in live_before - live_after if name in base_netlist.cells
                                and not (settings.spare_prefix and plain_name(name).startswith(settings.spare_prefix)))
            patch.notes = [f"functional ECO patch from {args.base.name} to {args.new.name}"]
            patch.notes += figures(base_netlist, patch, changed, len(comparison.common))
            patch.write(args.out)
            print(f"patch written to {args.out}")
            passed, proof, dead, _ = check(settings, library, base_netlist, new_netlist, read_patch(args.out, library),
                                           vectors, args.work, "check")
            if passed or not proof.get("counterexample"):
                break
            extra.append(proof["counterexample"])
            print(f"attempt {attempt}: counterexample added to the vectors, deriving again")
        for line in figures(base_netlist, patch, changed, len(comparison.common)):
            print(line)
        print(f"{'PASS' if passed else 'FAIL'} eco diff of {args.out} ({time.time() - started:.0f} s)")
        return 0 if passed else 1
    except Failure as error:
        print(f"FAIL eco diff: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
