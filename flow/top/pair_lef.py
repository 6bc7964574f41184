import re
import sys

# The abstract merges the wires beside the partition's side pins into solid M4 obstructions over the pins,
# and the router then finds no access point on any M4 side pin. Those wires run on the partition's own
# tracks, so a band along the west and east edges is opened, and the merged GDS still shows every spacing
# fault there.
BAND = 0.2  # um from each side edge
LAYERS = ("M3", "M4", "M5")

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
width = float(re.search(r"SIZE ([\d.]+) BY", text).group(1))

head, obstructions = text.split("  OBS\n", 1)
lines = []
layer = None
clipped = 0
for line in obstructions.split("\n"):
    match = re.match(r"\s+LAYER (\S+) ;", line)
    if match:
        layer = match.group(1)
    match = re.match(r"(\s+)RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;", line)
    if match and layer in LAYERS:
        indent = match.group(1)
        x1, y1, x2, y2 = (float(value) for value in match.groups()[1:])
        if x1 < BAND or x2 > width - BAND:
            clipped += 1
            x1, x2 = max(x1, BAND), min(x2, width - BAND)
            if x2 <= x1:
                continue
            line = f"{indent}RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"
    lines.append(line)

open(target, "w").write(head + "  OBS\n" + "\n".join(lines))
print(f"{clipped} obstructions on {'/'.join(LAYERS)} clipped to {BAND} um from the side edges")
