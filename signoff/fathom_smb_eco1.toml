include = ["signoff/fathom_smb.limits.toml", "signoff/fathom_smb.common.toml", "signoff/fathom_smb_eco1.except.toml"]
design = "$eco_src/design.json"

[vars]
eco_src = "build/eco/src"
pair_views = "build/pair/views"
top_layout = "build/eco"
top_layout_lef = "build/top/pair_lef/smb_lane_pair.lef"

# LAYOUT
[files]
synth = "build/eco/synth/synth.v"
def = "$top_layout/route.def"
gds = "$top_layout/fathom_smb.gds"

# ECO
# The released routed top is the start. Only the drop counters' input logic changes, so its ports, pins,
# outline, clock tree and every start cell's place stay.
[frozen]
start = "build/top/route.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is a functional ECO of the released top: the fan-in cone of the sixteen drop counters is replaced, and nothing else may change"

# GOALS
# Set from the synthesized change. The patched netlist's cone into the sixteen counters has 1,189 cells,
# which drive 1,189 new nets and read 287 start nets. Repair may add a tenth as many buffers again, and the
# router may move as many neighbouring nets aside as the change routes anew.
[[goal]]
figure = "cells_added"
max = 1308

[[goal]]
figure = "nets_rerouted"
max = 2952
