#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+\S+\s+(\S+)")
STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--name", required=True)
parser.add_argument("--limit", type=float, default=32.0)
arguments = parser.parse_args()

# COUNT COMPONENTS
# Taps, fill and decaps carry no logic and are left out. Tie cells stay in,
# since the netlist needs them. Macros, the PLL and partitions are not
# standard cells.
try:
    lines = open(arguments.def_file)
except OSError as error:
    print(f"FAIL SLVT share {arguments.name}: cannot read {arguments.def_file}: {error.strerror}")
    sys.exit(1)

cells = 0
slvt = 0
inside = False
with lines:
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(1)
            if not STANDARD.search(master) or PHYSICAL.match(master):
                continue
            cells += 1
            slvt += master.endswith("_SL")

if cells == 0:
    print(f"FAIL SLVT share {arguments.name}: no standard cells in {arguments.def_file}")
    sys.exit(1)

share = 100.0 * slvt / cells
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"{verdict} SLVT share {arguments.name}: {share:.2f}% ({slvt} of {cells} cells without taps, fill and decaps)"
      f" against at most {arguments.limit:g}% in {arguments.def_file}")
sys.exit(0 if verdict == "PASS" else 1)
