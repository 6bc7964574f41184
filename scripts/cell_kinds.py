#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# KINDS
# Cells that the flow adds carry the name of the step that made them.
KINDS = [
    ("clock buffers", re.compile(r"^(clkbuf|clkload)")),
    ("hold cells", re.compile(r"^hold\d")),
    ("repeaters", re.compile(r"^(rebuffer|load_slew|max_length|split|wire)\d")),
    ("port buffers", re.compile(r"^(input|output)\d")),
]
SKIPPED = re.compile(r"^(FILLER|DECAP|TAP|PHY_EDGE_ROW)")
MACROS = re.compile(r"^(fakeram|fakeregfile|smb_lane_pair|smb_pll)")


def count(path):
    kinds = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside or not line.lstrip().startswith("- "):
                continue
            fields = line.split()
            name, master = fields[1], fields[2]
            if SKIPPED.match(name) or SKIPPED.match(master):
                continue
            if MACROS.match(master):
                kinds["macros"] += 1
                continue
            kind = next((label for label, pattern in KINDS if pattern.match(name)), "logic")
            kinds[kind] += 1
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="placed cells by kind at each stage of a layout")
    parser.add_argument("defs", nargs="+", type=Path, help="stage DEF files, in flow order")
    args = parser.parse_args()
    columns = ["logic", "port buffers", "repeaters", "clock buffers", "hold cells"]
    print(f"{'stage':<12}" + "".join(f"{c:>15}" for c in columns) + f"{'placed':>10}{'macros':>8}")
    for path in args.defs:
        if not path.is_file():
            print(f"FAIL cell kinds: missing {path}")
            return 1
        try:
            kinds = count(path)
        except ValueError as error:
            print(f"FAIL cell kinds: {error}")
            return 1
        placed = sum(kinds[c] for c in columns)
        print(f"{path.stem:<12}" + "".join(f"{kinds[c]:>15,}" for c in columns) + f"{placed:>10,}{kinds['macros']:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
