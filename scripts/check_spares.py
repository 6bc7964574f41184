#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

CLOCK_PIN = "CLK"
OUTPUT_PINS = {"Y", "QN", "H", "L"}


def read_plan(path):
    groups = {}
    cells = {}
    group = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group" and len(words) == 6:
            group = words[1]
            groups[group] = {"x": float(words[2]), "y": float(words[3]), "pitch": float(words[4]), "clock": words[5]}
        elif words[0] == "cell" and len(words) == 3 and group:
            cells[words[1]] = {"master": words[2], "group": group}
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    return groups, cells


def read_connectivity(path):
    masters = {}
    pins = defaultdict(dict)
    loads = defaultdict(int)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "cell" and len(words) == 3:
            masters[words[1]] = words[2]
        elif words[0] == "pin" and len(words) == 5:
            pins[words[1]][words[2]] = (words[3], words[4])
            if words[3] == "INPUT" and words[4] != "-":
                loads[words[4]] += 1
        elif words[0] == "port" and len(words) == 4:
            if words[2] == "OUTPUT" and words[3] != "-":
                loads[words[3]] += 1
        else:
            raise ValueError(f"{path}: line not understood: {line}")
    return masters, pins, loads


def read_def_cells(path):
    """Locations in um of every placed cell that is not fill, tap or spare."""
    units = None
    points = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    for line in Path(path).read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if not match:
                continue
            name, master, x, y = match.groups()
            if name.startswith("spare_") or master.startswith(("FILLER", "TAPCELL", "DECAP")) or master in ("smb_lane_pair", "smb_pll"):
                continue
            points.append((int(x) / units, int(y) / units))
    if units is None:
        raise ValueError(f"{path}: no UNITS line")
    return points


def main():
    parser = argparse.ArgumentParser(description="spare cells of a routed top against their plan")
    parser.add_argument("connectivity", help="connectivity dump of the routed database")
    parser.add_argument("plan", help="spares.txt written by the placement")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the cells' places")
    parser.add_argument("--used", help="ECO record: spares named on its 'spare' lines may be connected")
    parser.add_argument("--placed", required=True, help="placed DEF: every top cell in it must be near a group")
    parser.add_argument("--reach", type=float, default=30.0, help="um from any placed top cell to its nearest group")
    args = parser.parse_args()

    try:
        groups, planned = read_plan(args.plan)
        masters, pins, loads = read_connectivity(args.connectivity)
        cells = read_def_cells(args.placed)
        routed = read_def_cells(args.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL spares: {error}")
        return 1
    used = set()
    if args.used:
        for line in Path(args.used).read_text().splitlines():
            if line.startswith("spare "):
                used.add(line.split()[1])
    faults = []
    if not groups or not planned:
        faults.append("the plan holds no spare")

    # CELLS
    for name, cell in sorted(planned.items()):
        group = cell["group"]
        if name not in masters:
            faults.append(f"{name} is missing")
            continue
        if masters[name] != cell["master"]:
            faults.append(f"{name} is {masters[name]}, planned {cell['master']}")
        if name in used:
            continue
        for pin, (direction, net) in sorted(pins[name].items()):
            if direction == "OUTPUT" or pin in OUTPUT_PINS:
                if name.endswith(("_tiehigh", "_tielow")):
                    level = "high" if name.endswith("_tiehigh") else "low"
                    if net != f"spare_{group}_{level}":
                        faults.append(f"{name}/{pin} drives {net}, not spare_{group}_{level}")
                elif net != "-":
                    faults.append(f"{name}/{pin} drives {net}, not left open")
            elif pin == CLOCK_PIN:
                if net == "-" or net.startswith("spare_"):
                    faults.append(f"{name}/{pin} is not on a clock net ({net})")
            elif net not in (f"spare_{group}_high", f"spare_{group}_low"):
                faults.append(f"{name}/{pin} is on {net}, not on its group's tie nets")
    extra = sorted(name for name in masters if name.startswith("spare_") and name not in planned)
    if extra:
        faults.append(f"{len(extra)} spare cells not in the plan, such as {extra[0]}")

    # REACH
    # Every cell of the top has a group near it.
    worst = 0.0
    worst_point = None
    points = [(group["x"], group["y"]) for group in groups.values()]
    for x, y in cells:
        distance = min(math.hypot(x - gx, y - gy) for gx, gy in points) if points else math.inf
        if distance > worst:
            worst = distance
            worst_point = (x, y)
    far = sum(1 for x, y in cells if points and min(math.hypot(x - gx, y - gy) for gx, gy in points) > args.reach)
    if far:
        faults.append(f"{far} of {len(cells)} top cells lie over {args.reach:.0f} um from a spare group, "
                      f"the farthest {worst:.1f} um at ({worst_point[0]:.1f}, {worst_point[1]:.1f}) um")

    # Cells that the tree and repair added after the spares were placed are reported, not judged.
    late = max((min(math.hypot(x - gx, y - gy) for gx, gy in points) for x, y in routed), default=0.0) if points else math.inf

    counts = defaultdict(int)
    for cell in planned.values():
        counts[cell["master"]] += 1
    clocks = defaultdict(int)
    for group in groups.values():
        clocks[group["clock"]] += 1
    print(f"spares: {len(groups)} groups ({', '.join(f'{n} {c}' for c, n in sorted(clocks.items()))}), {len(planned)} cells, "
          f"{len(used)} used by the ECO")
    for master, count in sorted(counts.items()):
        print(f"  {master:24s} {count}")
    print(f"spares: {len(cells)} placed top cells, the farthest {worst:.1f} um from a group (bound {args.reach:.0f} um); "
          f"of {len(routed)} routed top cells the farthest is {late:.1f} um from a group")
    if "axi_clk" not in clocks:
        faults.append("no group is on the AXI4-Lite clock")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"FAIL spares: {len(faults)} faults")
        return 1
    print("PASS spares: every planned spare is in place, tied and open, and every placed top cell is near a group")
    return 0


if __name__ == "__main__":
    sys.exit(main())
