include = ["signoff/fathom_smb.limits.toml", "signoff/fathom_smb.common.toml"]
design = "$eco_src/design.json"

[vars]
eco_src = "build/eco/src"
pair_views = "build/pair/views"
top_layout = "build/spare"
top_layout_lef = "build/spare/pair_lef/smb_lane_pair.lef"

# LAYOUT
[files]
synth = "build/spare/synth/synth.v"
def = "$top_layout/route.def"
gds = "$top_layout/fathom_smb.gds"

# ABSTRACT
# The spare-cell base is laid out anew, with release 1.1's function, so only what chip integration's abstract
# of the block shows must stay as released.
[frozen]
start = "build/top/route.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the spare-cell base replaces the top's layout under the released abstract: its ports, pin shapes, pin order and outline stay"
