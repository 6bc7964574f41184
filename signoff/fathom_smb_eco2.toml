include = ["signoff/fathom_smb.limits.toml", "signoff/fathom_smb.common.toml"]
design = "$eco_src/design.json"

[vars]
eco_src = "build/eco2/src"
pair_views = "build/pair/views"
top_layout = "build/eco2"
top_layout_lef = "build/spare/pair_lef/smb_lane_pair.lef"

# LAYOUT
# The routed netlist is proved against release 1.2's RTL, synthesized afresh.
[files]
synth = "build/eco2/synth/synth.v"
def = "$top_layout/route.def"
gds = "$top_layout/fathom_smb.gds"

# ECO
# The routed spare-cell base is the start. Only metal and vias change: spares are rewired from their ties,
# cells that no longer serve are tied in place, and the changed nets are routed again.
[frozen]
start = "build/spare/route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
reason = "release 1.2 is a metal-only ECO of the spare-cell base: every cell and its place stay, fill included"

# GOALS
# Metal only: no cell is added, removed, resized or moved.
# Nets rerouted, set from the derived patch before the first layout trial: 91 nets change pins in the patch
# (40 new, 51 of the base, dead cells' inputs among them). Each of the 40 spares leaves at most two tie nets
# of its group, 80 more, and the 7 dead cells' inputs join at most 7 tie nets, for at most 178 nets with
# changed pins. The router may move as many neighbouring nets aside, so the bound is twice that.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 356
