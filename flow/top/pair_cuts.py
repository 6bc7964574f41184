# Cut shapes of the routed partition near its boundary, for the top's abstract of the partition.
#
# The abstract writer gives the partition's metal but none of its cuts, and the top's router then put vias
# too close to the partition's own (V4 and V5 spacing faults in the deck). This lists every V2 to V6 cut of
# the partition's GDS within BAND um of its boundary, and every V1 cut within 0.3 um of it (the rails' vias,
# under metal that the abstract closes anyway), one line a cut: layer and rectangle in um.
#
# Run with the layout viewer's batch mode: klayout -zz -rd gds=IN.gds -rd out=OUT.txt -rd band=2.0 -r pair_cuts.py
import sys

import pya

CUTS = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55, "V6": 65}

layout = pya.Layout()
layout.read(gds)  # noqa: F821 (given with -rd)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"FAIL pair cuts: {gds} has {len(tops)} top cells")  # noqa: F821
    sys.exit(1)
top = tops[0]
dbu = layout.dbu
box = top.bbox()
# The abstract counts from the partition's lower left corner; a GDS drawn elsewhere would shift every cut.
if box.left != 0 or box.bottom != 0:
    print(f"FAIL pair cuts: {top.name} starts at ({box.left * dbu}, {box.bottom * dbu}) um, not at the origin")
    sys.exit(1)


def ring(width):
    inset = int(round(width / dbu))
    return pya.Region(box) - pya.Region(box.enlarged(-inset, -inset))


count = 0
with open(out, "w") as handle:  # noqa: F821
    for name, number in CUTS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        shapes = pya.Region(top.begin_shapes_rec(index)) & ring(0.3 if name == "V1" else float(band))  # noqa: F821
        for polygon in shapes.each():
            b = polygon.bbox()
            handle.write(f"{name} {b.left * dbu:.4f} {b.bottom * dbu:.4f} {b.right * dbu:.4f} {b.top * dbu:.4f}\n")
            count += 1
if count == 0:
    print(f"FAIL pair cuts: no cut within {band} um of the boundary of {top.name}")  # noqa: F821
    sys.exit(1)
print(f"pair cuts: {count} cuts of {top.name} within {band} um of its boundary ({box.width() * dbu} x {box.height() * dbu} um)")  # noqa: F821
