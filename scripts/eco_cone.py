#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\(([^()]*)\),?\s*$")


def lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    cells = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if current is None:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                current = plain(match.group(2))
                cells[current] = {"master": match.group(1), "pins": {}}
            elif line.strip().startswith("assign"):
                raise ValueError(f"{path}: assign statements are not handled: {line.strip()}")
            continue
        match = CONNECTION.match(line)
        if match:
            net = match.group(2).strip()
            if "'" in net or ":" in net:
                raise ValueError(f"{path}: constant or part-select on {current}/{match.group(1)}: {net}")
            if net.startswith("{"):
                # A bus pin takes a concatenation, its most significant bit first.
                bits = [plain(bit.strip()) for bit in net.strip("{} ").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    cells[current]["pins"][f"{match.group(1)}[{index}]"] = bit
            elif net:
                cells[current]["pins"][match.group(1)] = plain(net)
        elif line.strip() == ");":
            current = None
        else:
            raise ValueError(f"{path}: line not read in {current}: {line.strip()}")
    return cells


def main():
    parser = argparse.ArgumentParser(description="fan-in cone of registers in a synthesized netlist, as an ECO patch")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give each master's pin directions")
    parser.add_argument("--registers", required=True, help="regular expression for the registers whose D cone is taken")
    parser.add_argument("--data-pin", default="D")
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    directions = lef_directions(args.lef)
    cells = read_netlist(args.netlist)

    # DRIVERS
    driver = {}
    for name, cell in cells.items():
        pins = directions.get(cell["master"])
        if pins is None:
            raise SystemExit(f"FAIL eco cone: no LEF for {cell['master']} ({name})")
        for pin, net in cell["pins"].items():
            if pin not in pins:
                raise SystemExit(f"FAIL eco cone: {cell['master']} has no pin {pin} ({name})")
            if pins[pin] == "output":
                if net in driver:
                    raise SystemExit(f"FAIL eco cone: net {net} has two drivers")
                driver[net] = (name, pin)

    registers = sorted(name for name in cells if re.search(args.registers, name))
    if not registers:
        raise SystemExit(f"FAIL eco cone: no register matches {args.registers}")
    for name in registers:
        if not SEQUENTIAL.match(cells[name]["master"]) or args.data_pin not in cells[name]["pins"]:
            raise SystemExit(f"FAIL eco cone: {name} is not a register with pin {args.data_pin}")

    # CONE
    # Back from each register's data pin through combinational cells, up to registers, macros and ports.
    cone = set()
    boundary = {}
    pending = [cells[name]["pins"][args.data_pin] for name in registers]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None:
            boundary[net] = ("port", net)
            continue
        name, pin = source
        master = cells[name]["master"]
        if SEQUENTIAL.match(master) or master not in directions or not master.endswith(("_L", "_R", "_SL")):
            boundary[net] = ("pin", f"{name}/{pin}")
            continue
        cone.add(name)
        for input_pin, input_net in cells[name]["pins"].items():
            if directions[master][input_pin] == "input":
                pending.append(input_net)

    # PATCH
    def new_net(net):
        return net if net in boundary else args.prefix + net.strip("_")

    lines = []
    for name in sorted(cone):
        lines.append(f"cell {args.prefix}{name.strip('_')} {cells[name]['master']}")
    for name in sorted(cone):
        for pin, net in sorted(cells[name]["pins"].items()):
            if net in boundary:
                kind, reference = boundary[net]
                lines.append(f"connect {args.prefix}{name.strip('_')} {pin} {kind} {reference}")
            else:
                lines.append(f"connect {args.prefix}{name.strip('_')} {pin} new {new_net(net)}")
    for name in registers:
        net = cells[name]["pins"][args.data_pin]
        if net in boundary:
            kind, reference = boundary[net]
            lines.append(f"register {name} {args.data_pin} {kind} {reference}")
        else:
            lines.append(f"register {name} {args.data_pin} new {new_net(net)}")
    args.out.write_text("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in cone:
        masters[cells[name]["master"]] += 1
    print(f"eco cone: {len(registers)} registers, {len(cone)} cells, {len(boundary)} boundary nets")
    for net, (kind, reference) in sorted(boundary.items(), key=lambda item: item[1]):
        print(f"  boundary {kind} {reference}")
    for master, count in sorted(masters.items(), key=lambda item: -item[1]):
        print(f"  {count:5d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
