#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdf")
parser.add_argument("out")
parser.add_argument("--drop", nargs="*", default=[], help="cell types whose entries are left out")
arguments = parser.parse_args()

# The kit's models are of the regular flavour alone, and the netlist takes
# their names, so every entry is renamed to match while keeping its delays.
FLAVOUR = re.compile(r'(CELLTYPE "\w+_ASAP7_75t_)(L|SL)"')
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]+)"\)')

kept = dropped = 0
try:
    source = open(arguments.sdf)
except OSError as error:
    sys.exit(f"FAIL sdf: cannot read {arguments.sdf}: {error.strerror}")
with source, open(arguments.out, "w") as target:
    block = None
    for line in source:
        if line.rstrip() == " (CELL":
            block = [line]
            skip = False
            continue
        if block is None:
            target.write(line)
            continue
        block.append(line)
        if len(block) == 2:
            match = CELLTYPE.search(line)
            skip = bool(match) and match.group(1) in arguments.drop
        if line.rstrip() == " )":
            if not skip:
                block[1] = FLAVOUR.sub(r'\1R"', block[1])
                target.writelines(block)
                kept += 1
            else:
                dropped += 1
            block = None
print(f"sdf: {kept} cells kept, {dropped} left out ({', '.join(arguments.drop) or 'none'})")
if kept == 0:
    sys.exit(f"FAIL sdf: no cell entry read in {arguments.sdf}")
