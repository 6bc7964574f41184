#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

NAME = "reset enables"


class CheckError(Exception):
    pass


# CELL LIBRARIES
LIBERTY_TOKEN = re.compile(
    r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bpin\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|\bdirection\s*:\s*"?(\w+)'
    r'|\b(clock|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)\s*:\s*"?true'
    r'|\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = pin = None
        for match in LIBERTY_TOKEN.finditer(text):
            cell_name, pin_name, direction, flag, group = match.groups()
            if cell_name:
                cell = cells.setdefault(cell_name, {"pins": {}, "clock": set(), "enable": set(), "gated": set(),
                                                    "sequential": False})
                pin = None
            elif cell is None:
                continue
            elif pin_name:
                pin = pin_name
            elif direction and pin:
                if direction in ("input", "output", "inout"):
                    cell["pins"][pin] = direction
            elif flag and pin:
                if flag == "clock":
                    cell["clock"].add(pin)
                elif flag == "clock_gate_out_pin":
                    cell["gated"].add(pin)
                else:
                    cell["enable"].add(pin)
            elif group:
                cell["sequential"] = True
    for cell in cells.values():
        cell["sequential"] = cell["sequential"] or bool(cell["clock"])
    if not cells:
        raise CheckError(f"no cells in the Liberty files {' '.join(map(str, paths))}")
    return cells


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {})
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro is not None and pin:
                macro[pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and pin == words[1]:
                pin = None
    return macros


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][\w?]+|\d+|[^\s\w]")


def identifier(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    def __init__(self, path, top):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.cells = []
        self.modules = set()
        self.top = None
        while self.position < len(self.tokens):
            if self.take() == "module":
                name = identifier(self.take())
                self.modules.add(name)
                if top is None or name == top:
                    if self.top is not None:
                        raise CheckError(f"{path}: more than one module; name the top")
                    self.top = name
                    self.read_module()
                else:
                    self.skip_module()
        if self.top is None:
            raise CheckError(f"{path}: module {top} not found")
        nested = sorted({cell["master"] for cell in self.cells} & self.modules)
        if nested:
            raise CheckError(f"{path}: hierarchical netlist, {', '.join(nested)} is defined here and not flattened")

    def take(self, expected=None):
        token = self.tokens[self.position]
        self.position += 1
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}', found '{token}' near token {self.position}")
        return token

    def peek(self):
        return self.tokens[self.position]

    def skip_module(self):
        while self.take() != "endmodule":
            pass

    def read_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_declaration(self, kind):
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        bits = self.read_range()
        while True:
            name = identifier(self.take())
            if bits:
                self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() == ";":
                return

    def expand(self, name, select=None):
        if select is not None:
            high, low = select
        elif name in self.ranges:
            high, low = self.ranges[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def read_expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.read_expression()
                if self.take() == "}":
                    return bits
        if "'" in token:
            match = re.fullmatch(r"(\d*)'[sS]?[bBoOdDhH].*", token)
            return [None] * int(match.group(1) or 1)
        if token.isdigit():
            return [None]
        name = identifier(token)
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
            self.take("]")
            return self.expand(name, (high, low))
        return self.expand(name)

    def read_module(self):
        # HEADER
        # Either a list of names declared below, or ANSI declarations
        self.take("(")
        direction = bits = None
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                direction = token
                if self.peek() in ("wire", "logic", "reg"):
                    self.take()
                bits = self.read_range()
            elif token != "," and direction:
                self.ports[identifier(token)] = direction
                if bits:
                    self.ranges[identifier(token)] = bits
        self.take(")")
        self.take(";")

        # BODY
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "tri"):
                self.read_declaration(token)
            elif token in ("supply0", "supply1"):
                while self.take() != ";":
                    pass
            elif token == "assign":
                targets = self.read_expression()
                self.take("=")
                sources = self.read_expression()
                self.take(";")
                if len(targets) != len(sources):
                    raise CheckError(f"netlist: assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    self.cells.append({"name": f"assign {target}", "master": "assign",
                                       "pins": [("A", source), ("Y", target)]})
            else:
                self.read_instance(identifier(token))

    def read_instance(self, master):
        if self.peek() == "#":
            raise CheckError(f"netlist: parameters on an instance of {master}")
        name = identifier(self.take())
        self.take("(")
        pins = []
        while self.peek() != ")":
            if self.take() != ".":
                raise CheckError(f"netlist: {name} connects its pins by position")
            pin = identifier(self.take())
            self.take("(")
            bits = [] if self.peek() == ")" else self.read_expression()
            self.take(")")
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins.append((f"{pin}[{index}]", bit))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells.append({"name": name, "master": master, "pins": pins})


# CONNECTIVITY
class Design:
    def __init__(self, netlist, library, black_boxes):
        self.netlist = netlist
        self.library = library
        self.cells = netlist.cells
        self.kind = {}
        self.directions = []
        self.black_box_masters = set()
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)

        for port, direction in netlist.ports.items():
            for bit in netlist.expand(port):
                if direction == "input":
                    self.drivers[bit].append(("port", bit))

        # Standard cells and LEF black boxes first, so that the usage of an unknown master can be read after.
        unknown = []
        for index, cell in enumerate(self.cells):
            master = cell["master"]
            if master == "assign":
                directions = {"A": "input", "Y": "output"}
                self.kind[index] = "logic"
            elif master in library:
                directions = library[master]["pins"]
                self.kind[index] = "sequential" if library[master]["sequential"] else "logic"
            elif master in black_boxes:
                lef = black_boxes[master]
                directions = {pin: lef.get(pin, lef.get(re.sub(r"\[\d+\]$", "", pin), "unknown"))
                              for pin, _ in cell["pins"]}
                self.kind[index] = "black box"
                self.black_box_masters.add(master)
            else:
                unknown.append(index)
                self.directions.append(None)
                continue
            for pin, net in cell["pins"]:
                if pin not in directions:
                    raise CheckError(f"{cell['name']}: {master} has no pin {pin}")
            self.directions.append(directions)
            self.connect(index)

        # UNKNOWN MASTERS
        # A pin whose net has another driver is an input, else the cell drives it.
        # Fill and tap cells connect nothing and are left out.
        for index in unknown:
            cell = self.cells[index]
            self.directions[index] = {pin: "input" if net is None or self.drivers.get(net) else "output"
                                      for pin, net in cell["pins"]}
            self.kind[index] = "black box"
            if cell["pins"]:
                self.black_box_masters.add(cell["master"])
        for index in unknown:
            self.connect(index)

        for port, direction in netlist.ports.items():
            for bit in netlist.expand(port):
                if direction != "input":
                    self.loads[bit].append(("port", bit))

    def connect(self, index):
        for pin, net in self.cells[index]["pins"]:
            if net is None:
                continue
            direction = self.directions[index][pin]
            if direction in ("output", "inout"):
                self.drivers[net].append((index, pin))
            if direction in ("input", "inout", "unknown"):
                self.loads[net].append((index, pin))

    def pin_net(self, index, pin):
        for name, net in self.cells[index]["pins"]:
            if name == pin:
                return net
        return None

    def outputs(self, index):
        return [net for pin, net in self.cells[index]["pins"]
                if net is not None and self.directions[index][pin] in ("output", "inout")]

    def through(self, index, pin):
        # A logic cell passes any input to its outputs. A clock gate passes its enable and test pins to the gated
        # clock, because they decide whether the registers on that clock load.
        kind = self.kind[index]
        if kind == "logic":
            return self.outputs(index)
        if kind == "sequential":
            entry = self.library.get(self.cells[index]["master"])
            if entry and entry["gated"] and pin in entry["enable"]:
                return [self.pin_net(index, out) for out in entry["gated"] if self.pin_net(index, out)]
        return []

    def fan_out(self, start_nets):
        # Breadth first, so every net gets the least number of cells from the start and one path back.
        distance = {}
        previous = {}
        reached = []
        queue = deque()
        for net in start_nets:
            distance[net] = 0
            previous[net] = None
            queue.append(net)
        while queue:
            net = queue.popleft()
            for index, pin in self.loads.get(net, []):
                reached.append((index, pin, net))
                if index == "port":
                    continue
                for out in self.through(index, pin):
                    if out not in distance:
                        distance[out] = distance[net] + 1
                        previous[out] = (index, pin, net)
                        queue.append(out)
        return reached, distance, previous

    def path(self, previous, net):
        steps = []
        while previous.get(net):
            index, pin, net = previous[net]
            steps.append(self.cells[index]["name"])
        return list(reversed(steps))


# CHECK
def main():
    parser = argparse.ArgumentParser(
        description="fails if a load enable of the named registers lies in a reset synchronizer's fan-out")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", help="module to check; the only one by default")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="standard cell Liberty files")
    parser.add_argument("--lef", type=Path, nargs="*", default=[], help="LEF views of black boxes")
    parser.add_argument("--synchronizer", default="u_reset_axi", help="instance of the reset synchronizer")
    parser.add_argument("--reset-port", default="axi_rst_n", help="port that the synchronizer asserts from")
    parser.add_argument("--request", default=r"^u_regs\.request(\$|_reg|$)")
    parser.add_argument("--hold", default=r"^u_regs\.(write|address|write_data)(\[\d+\])?(\$|_reg|$)")
    parser.add_argument("--min-hold", type=int, default=40)
    parser.add_argument("--scan-in", nargs="*", default=["SI"],
                        help="scan data pins, which the register ignores in functional mode")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        black_boxes = read_lef(args.lef)
        netlist = Netlist(args.netlist, args.top)
        design = Design(netlist, library, black_boxes)
        return check(args, design)
    except (CheckError, OSError) as error:
        print(f"FAIL {NAME}: {error}")
        return 1


def check(args, design):
    cells = design.cells
    by_name = {cell["name"]: index for index, cell in enumerate(cells)}
    print(f"{NAME}: {args.netlist}, module {design.netlist.top}, {len(cells)} cells, "
          f"black boxes {', '.join(sorted(design.black_box_masters)) or 'none'}")

    # SYNCHRONIZER
    prefix = args.synchronizer + "."
    stages = [index for index, cell in enumerate(cells)
              if cell["name"].startswith(prefix) and design.kind[index] == "sequential"]
    if len(stages) < 2:
        raise CheckError(f"{len(stages)} registers in {args.synchronizer}, a synchronizer needs two or more")
    port_reached, _, _ = design.fan_out([args.reset_port])
    from_port = {index for index, _, _ in port_reached}
    if not set(stages) <= from_port:
        missing = [cells[index]["name"] for index in stages if index not in from_port]
        raise CheckError(f"{args.reset_port} does not reach {', '.join(missing)}")

    # Each stage feeds the data pin of the next, and the last feeds none.
    feeds = {}
    for index in stages:
        reached, _, _ = design.fan_out(design.outputs(index))
        feeds[index] = {target for target, pin, _ in reached if target in stages and target != index
                        and pin not in library_clocks(design, target)}
    last = [index for index in stages if not feeds[index]]
    chain = []
    if len(last) == 1:
        chain = [last[0]]
        while len(chain) < len(stages):
            before = [index for index in stages if chain[0] in feeds[index] and index not in chain]
            if len(before) != 1:
                break
            chain.insert(0, before[0])
    if len(chain) != len(stages):
        raise CheckError(f"the registers of {args.synchronizer} form no chain of stages")
    output = chain[-1]
    start_nets = design.outputs(output)
    if not start_nets:
        raise CheckError(f"{cells[output]['name']} drives no net")
    print(f"{NAME}: synchronizer {' > '.join(cells[index]['name'] for index in chain)}, "
          f"output {', '.join(start_nets)}")

    # REGISTERS
    requests = [index for index, cell in enumerate(cells) if re.search(args.request, cell["name"])]
    holds = [index for index, cell in enumerate(cells) if re.search(args.hold, cell["name"])]
    for index in requests + holds:
        if design.kind[index] != "sequential":
            raise CheckError(f"{cells[index]['name']} ({cells[index]['master']}) is not a register")
    if len(requests) != 1:
        raise CheckError(f"{len(requests)} request registers match {args.request}, expected one")
    if len(holds) < args.min_hold:
        raise CheckError(f"{len(holds)} hold registers match {args.hold}, expected {args.min_hold} or more")
    targets = {index: "request" for index in requests}
    targets.update({index: "hold" for index in holds})

    # FAN-OUT
    reached, distance, previous = design.fan_out(start_nets)
    registers = {(index, pin) for index, pin, _ in reached if index != "port" and design.kind[index] == "sequential"}
    ports = {pin for index, pin, _ in reached if index == "port"}
    boxes = {(index, pin) for index, pin, _ in reached if index != "port" and design.kind[index] == "black box"}
    print(f"{NAME}: fan-out {len(distance)} nets, {len({index for index, _ in registers})} registers, "
          f"{len(ports)} ports, {len(boxes)} black-box pins")
    if not registers:
        raise CheckError("the synchronizer output reaches no register, so the trace cannot be right")

    hits = {}
    notes = []
    requests_seen = set()
    for index, pin, net in reached:
        if index not in targets:
            continue
        if targets[index] == "request" and index not in requests_seen:
            # The start that sets the request keeps the reset, so that nothing starts while the reset is held
            # (design review L23). The hold registers must then never part from it.
            requests_seen.add(index)
            print(f"  note: request {cells[index]['name']} {pin} after {distance[net]} cells (its start is gated by the reset)")
            continue
        if targets[index] == "request":
            continue
        if pin in args.scan_in:
            notes.append((index, pin, net))
            continue
        if index not in hits or distance[net] < hits[index][2]:
            hits[index] = (pin, net, distance[net])
    for index, pin, net in notes:
        print(f"  note: {cells[index]['name']} {pin} (scan data, not taken in functional mode) "
              f"after {distance[net]} cells")
    for index, (pin, net, length) in sorted(hits.items(), key=lambda item: (item[1][2], cells[item[0]]["name"])):
        steps = design.path(previous, net)
        print(f"  reached {targets[index]} {cells[index]['name']} {pin} after {length} cells: "
              f"{' > '.join(steps) or 'direct'}")

    if hits:
        print(f"FAIL {NAME}: {len(hits)} of {len(holds)} hold registers load from the fan-out of {cells[output]['name']}")
        return 1
    print(f"PASS {NAME}: none of {len(holds)} hold registers loads from the fan-out of {cells[output]['name']}")
    return 0


def library_clocks(design, index):
    entry = design.library.get(design.cells[index]["master"])
    return entry["clock"] if entry else set()


if __name__ == "__main__":
    sys.exit(main())
