#!/usr/bin/env python3

import re
import sys

GATE_TYPE = "\\ICGx1_ASAP7_75t_R"
ENABLE = "\\ENA"
TEST_ENABLE = "\\SE"
FLOP_ENABLE = "\\EN"


def read_cells(lines):
    cells = []
    index = 0
    while index < len(lines):
        match = re.match(r"^(\s*)cell (\S+) (\S+)$", lines[index])
        if match:
            start = index
            while lines[index].strip() != "end":
                index += 1
            body = lines[start + 1:index]
            connects = {}
            for line in body:
                connect = re.match(r"^\s*connect (\\\S+) (.+)$", line)
                if connect:
                    connects[connect.group(1)] = connect.group(2).strip()
            cells.append({"type": match.group(2), "name": match.group(3), "start": start, "end": index, "connects": connects})
        index += 1
    return cells


# The solver steps every flip-flop on one global clock, so a flip-flop on a
# gated clock would load in every cycle. Each gate cell is replaced by the OR
# of its enable and test enable, which becomes the load enable of the
# flip-flops that it clocks, and they move to the gate's own clock. Anything
# else on a gated clock stops the script, since it would need another model.
def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.read().split("\n")

    # The gate cells' own port lists stay behind as empty black boxes.
    cells = read_cells(lines)
    starts = [number for number, line in enumerate(lines) if line.startswith("module ")]
    modules = sorted({max(start for start in starts if start < cell["start"]) for cell in cells})
    if len(modules) != 1:
        sys.exit(f"error: expected one flattened module with cells, found {len(modules)}")
    gates = {}
    for cell in cells:
        if cell["type"] == GATE_TYPE:
            clock = cell["connects"]["\\GCLK"]
            if clock in gates:
                sys.exit(f"error: two gates drive {clock}")
            gates[clock] = cell

    # Names joined to a gated clock by whole-wire connections
    aliases = {clock: clock for clock in gates}
    changed = True
    while changed:
        changed = False
        for line in lines:
            words = line.split()
            if not line.startswith("  connect ") or not set(words) & set(aliases):
                continue
            if len(words) != 3:
                sys.exit(f"error: gated clock in a part-wire connection: {line.strip()}")
            for name in words[1:]:
                if name not in aliases:
                    aliases[name] = aliases[words[1]] if words[1] in aliases else aliases[words[2]]
                    changed = True

    # Every use of a gated clock must be the clock pin of a flip-flop.
    users = {clock: [] for clock in gates}
    for cell in cells:
        if cell["type"] == GATE_TYPE:
            continue
        for port, signal in cell["connects"].items():
            if signal in aliases:
                if port != "\\CLK" or cell["type"] not in ("$dff", "$dffe"):
                    sys.exit(f"error: {signal} drives {port} of {cell['type']} {cell['name']}")
                users[aliases[signal]].append(cell)

    edits = {}
    new_wires = []
    new_cells = []
    for number, (clock, gate) in enumerate(sorted(gates.items())):
        enable = f"$gate_enable${number}"
        new_wires.append(f"  wire {enable}")
        new_cells += [
            f"  cell $or $gate_or${number}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_SIGNED 0",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A {gate['connects'][ENABLE]}",
            f"    connect \\B {gate['connects'][TEST_ENABLE]}",
            f"    connect \\Y {enable}",
            "  end",
        ]
        edits[gate["start"]] = None
        for flop in users[clock]:
            flop_enable = enable
            if flop["type"] == "$dffe":
                flop_enable = f"$gate_and${number}${len(new_wires)}"
                new_wires.append(f"  wire {flop_enable}")
                new_cells += [
                    f"  cell $and $gate_and${number}${len(new_wires)}",
                    "    parameter \\A_SIGNED 0",
                    "    parameter \\A_WIDTH 1",
                    "    parameter \\B_SIGNED 0",
                    "    parameter \\B_WIDTH 1",
                    "    parameter \\Y_WIDTH 1",
                    f"    connect \\A {enable}",
                    f"    connect \\B {flop['connects'][FLOP_ENABLE]}",
                    f"    connect \\Y {flop_enable}",
                    "  end",
                ]
            edits[flop["start"]] = (flop, gate["connects"]["\\CLK"], flop_enable)

    output = []
    skip_until = -1
    for number, line in enumerate(lines):
        if number <= skip_until:
            continue
        if number in edits:
            edit = edits[number]
            end = next(cell["end"] for cell in cells if cell["start"] == number)
            if edit is None:
                skip_until = end
                continue
            flop, clock, enable = edit
            output.append(f"  cell $dffe {flop['name']}")
            for body in lines[number + 1:end]:
                if re.match(r"^\s*parameter \\EN_POLARITY", body) or re.match(r"^\s*connect \\(CLK|EN) ", body):
                    continue
                output.append(body)
            output.append("    parameter \\EN_POLARITY 1")
            output.append(f"    connect \\CLK {clock}")
            output.append(f"    connect \\EN {enable}")
            output.append("  end")
            skip_until = end
            continue
        output.append(line)
        if number == modules[0]:
            output += new_wires
        if line == "end" and number > modules[0] and new_cells:
            output[-1:-1] = new_cells
            new_cells = []

    with open(target, "w") as handle:
        handle.write("\n".join(output))

    flops = sum(len(flops) for flops in users.values())
    print(f"gates_to_enables: {len(gates)} clock gates, {flops} flip-flops now load on their gate's enable")


if __name__ == "__main__":
    main()
