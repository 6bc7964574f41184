include = ["signoff/fathom_smb.limits.toml", "signoff/fathom_smb.common.toml"]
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
