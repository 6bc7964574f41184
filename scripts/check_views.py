#!/usr/bin/env python3
import argparse
import re
import sys


# With several corners loaded in one session, the fast view gets the slow clock to output and hides hold
# misses at the top. Every clock-to-output and latency table must rise from fast through typical to slow at
# each point of the slow view's axes, each view read on its own axes and held at their ends.
ARC_TYPES = ("rising_edge", "falling_edge", "min_clock_tree_path", "max_clock_tree_path")
TABLES = ("cell_rise", "cell_fall")


def numbers(text, what):
    try:
        return [float(n) for n in re.sub(r'["\\\s]', "", text).split(",")]
    except ValueError:
        raise ValueError(f"unreadable numbers in {what}")


def read_templates(path, text):
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        axes = []
        for n in (1, 2, 3):
            variable = re.search(rf'variable_{n}\s*:\s*(\w+)', body)
            index = re.search(rf'index_{n}\s*\((.*?)\)\s*;', body, re.S)
            if bool(variable) != bool(index):
                raise ValueError(f"{path}: template {match.group(1)}: variable_{n} and index_{n} unpaired")
            if variable:
                name = variable.group(1)
                kind = "transition" if "transition" in name else "capacitance" if "capacitance" in name else name
                axes.append((kind, numbers(index.group(1), f"{path} template {match.group(1)}")))
        templates[match.group(1)] = axes
    return templates


def interpolate(axis, x):
    if len(axis) == 1 or x <= axis[0]:
        return 0, 0.0
    for i in range(len(axis) - 1):
        if x <= axis[i + 1]:
            return i, (x - axis[i]) / (axis[i + 1] - axis[i])
    return len(axis) - 2, 1.0


def value_at(table, point):
    axes, values = table
    if len(axes) == 1:
        i, a = interpolate(axes[0][1], point[axes[0][0]])
        i1 = min(i + 1, len(values) - 1)
        return values[i] + a * (values[i1] - values[i])
    (kind1, index1), (kind2, index2) = axes
    columns = len(index2)
    i, a = interpolate(index1, point[kind1])
    j, b = interpolate(index2, point[kind2])
    i1, j1 = min(i + 1, len(index1) - 1), min(j + 1, columns - 1)
    low = values[i * columns + j] + b * (values[i * columns + j1] - values[i * columns + j])
    high = values[i1 * columns + j] + b * (values[i1 * columns + j1] - values[i1 * columns + j])
    return low + a * (high - low)


def read_arcs(path):
    with open(path) as handle:
        text = handle.read()
    templates = read_templates(path, text)
    arcs = {}
    pins = list(re.finditer(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M))
    if not pins:
        raise ValueError(f"{path}: no pin groups")
    for index, pin in enumerate(pins):
        end = pins[index + 1].start() if index + 1 < len(pins) else len(text)
        body = text[pin.end():end]
        seen = {}
        starts = [timing.end() for timing in re.finditer(r'\btiming\s*\(\s*\)\s*\{', body)]
        for start, end in zip(starts, starts[1:] + [len(body)]):
            block = body[start:end]
            kind = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', block)
            if not kind or kind.group(1) not in ARC_TYPES:
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            if not related and kind.group(1).endswith("edge"):
                raise ValueError(f"{path}: pin {pin.group(1)}: {kind.group(1)} arc without related_pin")
            key = (pin.group(1), related.group(1) if related else "", kind.group(1))
            seen[key] = seen.get(key, 0) + 1
            found = 0
            for table in TABLES:
                match = re.search(table + r'\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}', block, re.S)
                if not match:
                    continue
                where = f"{path}: pin {pin.group(1)} {table}"
                if match.group(1) not in templates or re.search(r'index_\d', match.group(2)):
                    raise ValueError(f"{where}: table without a known template")
                axes = templates[match.group(1)]
                if not 1 <= len(axes) <= 2 or any(kind not in ("transition", "capacitance") for kind, _ in axes):
                    raise ValueError(f"{where}: template {match.group(1)} has axes other than transition and load")
                values = re.search(r'values\s*\((.*?)\)\s*;', match.group(2), re.S)
                if not values:
                    raise ValueError(f"{where}: no values")
                values = numbers(values.group(1), where)
                if len(values) != len(axes[0][1]) * (len(axes[1][1]) if len(axes) > 1 else 1):
                    raise ValueError(f"{where}: {len(values)} values do not fit the template")
                arcs[key + (seen[key], table)] = (axes, values)
                found += 1
            if not found:
                raise ValueError(f"{path}: pin {pin.group(1)}: {kind.group(1)} arc without cell_rise or cell_fall")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fast")
    parser.add_argument("typical")
    parser.add_argument("slow")
    args = parser.parse_args()
    names = ("fast", "typical", "slow")
    try:
        views = [read_arcs(path) for path in (args.fast, args.typical, args.slow)]
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    failures = []
    if not views[0]:
        failures.append("the fast view holds no clock-to-output or latency arc")
    for name, view in zip(names[1:], views[1:]):
        if set(view) != set(views[0]):
            failures.append(f"the {name} view's arcs differ from the fast view's "
                            f"({len(set(view) ^ set(views[0]))} arcs in one only)")
    compared = 0
    for key in sorted(set(views[0]) & set(views[1]) & set(views[2])):
        tables = [view[key] for view in views]
        kinds = [sorted(kind for kind, _ in axes) for axes, _ in tables]
        if not kinds[0] == kinds[1] == kinds[2]:
            failures.append(f"{'/'.join(map(str, key))}: tables over different axes")
            continue
        compared += 1
        grid = [[]]
        for kind, index in tables[2][0]:
            grid = [point + [(kind, x)] for point in grid for x in index]
        for point in map(dict, grid):
            f, t, s = (value_at(table, point) for table in tables)
            if not f < t < s:
                where = ", ".join(f"{kind} {x:g}" for kind, x in sorted(point.items()))
                failures.append(f"{'/'.join(map(str, key))} at {where}: fast {f:.2f} typical {t:.2f} slow {s:.2f}")
                break
    for line in failures[:20]:
        print("FAIL:", line)
    if len(failures) > 20:
        print(f"FAIL: ... {len(failures) - 20} more")
    print(f"check_views: {compared} arc tables compared, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
