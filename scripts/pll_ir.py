#!/usr/bin/env python3
import argparse
import csv
import itertools
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
ORIENTATIONS = ("N", "S", "FN", "FS")
GRID = 10000  # node coordinates in units of 0.1 nm
EDGE = 2  # 0.2 nm slack on the pin shapes' borders


class CheckError(Exception):
    pass


def plain(name):
    # The report escapes brackets and dots in instance names, and a hierarchy may be written with '/'.
    return name.replace("\\", "").replace("/", ".")


def point(x, y):
    return round(float(x) * GRID), round(float(y) * GRID)


def open_csv(path, columns):
    if not path.is_file():
        raise CheckError(f"missing {path}")
    handle = open(path, newline="")
    reader = csv.reader(handle)
    header = next(reader, None)
    if header != columns:
        handle.close()
        raise CheckError(f"{path} has columns {header}, not {', '.join(columns)}")
    return handle, reader


# PLACEMENT AND PIN SHAPES

def placement(def_path, instance):
    if not def_path.is_file():
        raise CheckError(f"missing {def_path}")
    units = None
    inside = False
    with open(def_path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and inside:
                break
            elif inside and words[0] == "-" and plain(words[1]) == instance:
                match = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if not match or units is None:
                    raise CheckError(f"cannot read the placement of {instance} in {def_path}")
                x, y, orientation = int(match.group(1)), int(match.group(2)), match.group(3)
                return words[2], x / units, y / units, orientation
    raise CheckError(f"no component {instance} in {def_path}")


def pin_shapes(lef_path, master, pin, layer):
    if not lef_path.is_file():
        raise CheckError(f"missing {lef_path}")
    size = None
    rects = []
    macro = current_pin = current_layer = None
    with open(lef_path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != master:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                current_pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == current_pin:
                current_pin = None
            elif words[0] == "LAYER":
                current_layer = words[1]
            elif words[0] == "RECT" and current_pin == pin and current_layer == layer:
                rects.append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                break
    if size is None:
        raise CheckError(f"no macro {master} in {lef_path}")
    if not rects:
        raise CheckError(f"no {layer} shape of pin {pin} of {master} in {lef_path}")
    return size, rects


def placed_rects(size, rects, x0, y0, orientation):
    if orientation not in ORIENTATIONS:
        raise CheckError(f"orientation {orientation} is not one of {', '.join(ORIENTATIONS)}")
    width, height = size
    placed = []
    for left, bottom, right, top in rects:
        if orientation in ("S", "FN"):
            left, right = width - right, width - left
        if orientation in ("S", "FS"):
            bottom, top = height - top, height - bottom
        placed.append((x0 + left, y0 + bottom, x0 + right, y0 + top))
    return placed


# SOLVER INPUTS

def solver_settings(script_path, instance, layer):
    # The ir check's own script holds the power it gave each instance and the
    # sheet resistance it gave each layer, so the same figures are used here.
    if not script_path.is_file():
        raise CheckError(f"missing {script_path}")
    text = script_path.read_text()
    volts = re.search(r'set ::so::volts "([^"]+)"', text)
    watts = re.search(r"set ::so::watts \[list (.*)\]", text)
    ohms = re.search(r"set ::so::ohms \[list (.*)\]", text)
    if not (volts and watts and ohms):
        raise CheckError(f"cannot read the supply, power or resistance in {script_path}")
    power = dict(zip(*[iter(re.findall(r'"([^"]*)"', watts.group(1)))] * 2))
    sheet = dict(zip(*[iter(re.findall(r'"([^"]*)"', ohms.group(1)))] * 2))
    power = {plain(name): value for name, value in power.items()}
    if instance not in power:
        raise CheckError(f"no power of {instance} in {script_path}")
    if layer not in sheet:
        raise CheckError(f"no resistance of {layer} in {script_path}")
    try:
        return float(power[instance]) / float(volts.group(1)), float(sheet[layer])
    except ValueError:
        raise CheckError(f"cannot read the supply, power or resistance in {script_path}")


def terminal_voltages(path, instance, terminal):
    handle, reader = open_csv(path, VOLTAGE_COLUMNS)
    found = []
    with handle:
        for row in reader:
            try:
                if len(row) != 6:
                    raise ValueError
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CheckError(f"{path} line {reader.line_num} cannot be read: {','.join(row)}")
            if plain(row[0]) == instance and row[1] == terminal:
                found.append((voltage, x, y, row[2]))
    if not found:
        raise CheckError(f"no {terminal} row of {instance} in {path}")
    return found


def rounding(text):
    # Half a unit in the last printed digit, which bounds the rounding of a current.
    value = Decimal(text)
    if value == 0:
        return 0.0
    exponent = value.as_tuple().exponent
    return 0.5 * 10.0 ** exponent


def segments(path, layer, box):
    handle, reader = open_csv(path, CURRENT_COLUMNS)
    left, bottom, right, top = box
    edges = []
    with handle:
        for row in reader:
            try:
                if len(row) != 7:
                    raise ValueError
                first = point(row[1], row[2])
                second = point(row[4], row[5])
                current = float(row[6])
                error = rounding(row[6])
            except (ValueError, InvalidOperation):
                raise CheckError(f"{path} line {reader.line_num} cannot be read: {','.join(row)}")
            for node_layer, (x, y) in ((row[0], first), (row[3], second)):
                if node_layer == layer and left <= x <= right and bottom <= y <= top:
                    edges.append(((row[0], first), (row[3], second), current, error))
                    break
    return edges


# DROP ALONG EACH PIN SHAPE

def describe(node):
    return f"{node[1][0] / GRID:.4f},{node[1][1] / GRID:.4f}"


def balances(flows, slack):
    # Sign choices of the free currents for which the node's currents sum to zero.
    free = [index for index, (_, sign) in enumerate(flows) if sign == 0]
    if len(free) > 12:
        raise CheckError("too many free currents at one node")
    fixed = sum(current * sign for current, sign in flows if sign != 0)
    for signs in itertools.product((1, -1), repeat=len(free)):
        total = fixed + sum(flows[index][0] * sign for index, sign in zip(free, signs))
        if abs(total) <= slack:
            yield dict(zip(free, signs))


def shape_drops(shape, edges, layer, sheet, anchor_drop):
    # Currents are written without sign, so their directions are recovered from
    # the balance at each node, outward from the node where the solver draws
    # the PLL's current. Flow is counted toward the larger drop on both rails.
    left, bottom, right, top = (round(value * GRID) for value in shape)
    left, bottom, right, top = left - EDGE, bottom - EDGE, right + EDGE, top + EDGE

    def inside(node):
        node_layer, (x, y) = node
        return node_layer == layer and left <= x <= right and bottom <= y <= top

    vertical = (top - bottom) >= (right - left)
    width = ((right - left) if vertical else (top - bottom)) - 2 * EDGE
    along = (lambda node: node[1][1]) if vertical else (lambda node: node[1][0])

    nodes = sorted({node for first, second, _, _ in edges for node in (first, second) if inside(node)}, key=along)
    if not nodes:
        raise CheckError(f"no {layer} node on the pin shape {tuple(shape)}")
    position = {node: index for index, node in enumerate(nodes)}
    incident = {node: [] for node in nodes}
    strap = {}
    for first, second, current, error in edges:
        for node, other in ((first, second), (second, first)):
            if node in incident:
                incident[node].append((other, current, error))
        if inside(first) and inside(second):
            low, high = sorted((position[first], position[second]))
            if high != low + 1:
                raise CheckError(f"the {layer} nodes of the pin shape {tuple(shape)} do not form one line")
            strap[low] = (current, error, abs(along(nodes[high]) - along(nodes[low])) / GRID)

    def slack(node):
        return sum(error for _, _, error in incident[node]) + 1e-12

    def unbalanced(node):
        flows = [(current, 0) for _, current, _ in incident[node]]
        return not any(True for _ in balances(flows, slack(node)))

    sinks = [node for node in nodes if unbalanced(node)]
    if len(sinks) != 1:
        raise CheckError(f"{len(sinks)} nodes draw current on the pin shape {tuple(shape)}, not one")
    sink = sinks[0]
    drawn = sum(current for _, current, _ in incident[sink])
    drawn_error = slack(sink)

    drops = {sink: anchor_drop}
    start = position[sink]
    for step in (1, -1):
        # 1 toward the sink, -1 away from it, 0 within rounding and taken as the worse
        flow = 1
        index = start
        while 0 <= index + step < len(nodes):
            segment = min(index, index + step)
            if segment not in strap:
                raise CheckError(f"the {layer} nodes of the pin shape {tuple(shape)} are not joined at {nodes[index + step]}")
            current, error, length = strap[segment]
            step_drop = current * sheet * length / (width / GRID)
            previous, node = nodes[index], nodes[index + step]
            drops[node] = drops[previous] - step_drop if flow == 1 else drops[previous] + step_drop

            # Balance this node with the segment just walked fixed, to learn the next one's direction.
            flows = []
            ahead = None
            for other, other_current, _ in incident[node]:
                if other == previous:
                    flows.append((other_current, 0 if current <= error else -flow))
                    continue
                if 0 <= index + 2 * step < len(nodes) and other == nodes[index + 2 * step]:
                    ahead = len(flows)
                flows.append((other_current, 0))
            choices = list(balances(flows, slack(node)))
            if not choices:
                raise CheckError(f"the currents at {layer} node {describe(node)} do not balance")
            if ahead is None:
                break
            directions = {choice[ahead] for choice in choices}
            ahead_current, ahead_error, _ = strap[min(index + step, index + 2 * step)]
            if len(directions) == 1:
                flow = directions.pop()
            elif ahead_current <= ahead_error:
                flow = 0
            else:
                raise CheckError(f"the current direction at {layer} node {describe(node)} is not decided")
            index += step
    if len(drops) != len(nodes):
        raise CheckError(f"{len(nodes) - len(drops)} {layer} nodes of the pin shape {tuple(shape)} are not reached from the sink")
    return drops, drawn, drawn_error


def rail(args, net, is_ground, instance):
    ir = args.run / "ir"
    master, x0, y0, orientation = placement(args.run / "layout" / "final.def", instance)
    size, rects = pin_shapes(args.lef, master, net, args.layer)
    shapes = placed_rects(size, rects, x0, y0, orientation)
    pll_current, sheet = solver_settings(ir / f"{net}.tcl", instance, args.layer)

    terminals = terminal_voltages(ir / f"{net}.voltage.csv", instance, net)
    terminal = max(voltage for voltage, *_ in terminals) if is_ground else min(voltage for voltage, *_ in terminals)
    terminal_drop = terminal if is_ground else args.supply - terminal

    box = (round(min(shape[0] for shape in shapes) * GRID) - EDGE, round(min(shape[1] for shape in shapes) * GRID) - EDGE,
           round(max(shape[2] for shape in shapes) * GRID) + EDGE, round(max(shape[3] for shape in shapes) * GRID) + EDGE)
    edges = segments(ir / f"{net}.current.csv", args.layer, box)

    # The solver writes the terminal as one node at the middle of the pins' bounding
    # box, labelled with the lowest layer, and ties it to one node on each pin shape
    # through 1 mOhm (tests/cases/pll_terminal.tcl). Those nodes are the anchors.
    drops = {}
    drawn = drawn_error = 0.0
    for shape in shapes:
        shape_drop, shape_drawn, shape_error = shape_drops(shape, edges, args.layer, sheet, terminal_drop)
        drops.update(shape_drop)
        drawn += shape_drawn
        drawn_error += shape_error
    # The walk takes every current at a sink node as flowing into it, which holds
    # only if they add up to the PLL's own current.
    if abs(drawn - pll_current) > drawn_error + 1e-9:
        raise CheckError(f"{net} pins draw {1000 * drawn:.4f} mA, the solver gave {instance} {1000 * pll_current:.4f} mA")

    worst = max(drops, key=drops.get)
    return {
        "drop": drops[worst],
        "nodes": len(drops),
        "shapes": len(shapes),
        "where": (worst[1][0] / GRID, worst[1][1] / GRID),
        "terminal": terminal_drop,
        "current": pll_current,
    }


def main():
    parser = argparse.ArgumentParser(description="static IR drop on the PLL's supply pin shapes")
    parser.add_argument("run", type=Path, help="sign-off output folder that holds ir/ and layout/")
    parser.add_argument("--lef", type=Path, default=Path("views/smb_pll.lef"))
    parser.add_argument("--instance", default="u_pll.u_pll")
    parser.add_argument("--layer", default="M7")
    parser.add_argument("--supply", type=float, default=0.7, help="volts")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    args = parser.parse_args()

    instance = plain(args.instance)
    results = []
    faults = []
    for net, is_ground in ((args.power, False), (args.ground, True)):
        try:
            figures = rail(args, net, is_ground, instance)
        except CheckError as error:
            faults.append(str(error))
            continue
        percent = 100.0 * figures["drop"] / args.supply
        results.append(
            f"{net} {percent:.3f}% ({1000 * figures['drop']:.2f} mV, worst of {figures['nodes']} nodes on "
            f"{figures['shapes']} {args.layer} shapes at {figures['where'][0]:.3f},{figures['where'][1]:.3f}; "
            f"terminal node {100.0 * figures['terminal'] / args.supply:.3f}%, {1000 * figures['current']:.2f} mA)")
        if percent > args.limit:
            faults.append(f"{net} drop {percent:.3f}% over {args.limit}%")

    summary = f"pll ir {instance} pins in {args.run}" + (": " + ", ".join(results) if results else "")
    if faults:
        print(f"FAIL {summary}; {'; '.join(faults)}")
        return 1
    print(f"PASS {summary}, limit {args.limit}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
