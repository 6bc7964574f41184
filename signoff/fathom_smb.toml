include = ["signoff/fathom_smb.limits.toml", "signoff/fathom_smb.common.toml"]
design = "design.json"

[vars]
pair_views = "build/pair/views"
top_layout = "build/top"
top_layout_lef = "build/top/pair_lef/smb_lane_pair.lef"

# LAYOUT
[files]
synth = "build/top/synth/synth.v"
def = "$top_layout/route.def"
gds = "$top_layout/fathom_smb.gds"
