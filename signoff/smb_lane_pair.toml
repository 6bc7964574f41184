include = "signoff/smb_lane_pair.limits.toml"
design = "designs/smb_lane_pair.json"

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["models/fakeregfile_64x64.v"]

# The PLL is in the top's RTL, which the partition's bench builds around it.
[[macro]]
name = "smb_pll"
model = ["models/smb_pll.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location during placement, so the RTL and the synthesized netlist have no chains"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/smb_lane_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/smb_lane_pair_shift.sdc"]

# LAYOUT
[files]
synth = "build/pair/synth/synth.v"
def = "build/pair/place.def"

# PORT BUDGETS
# Shares of the top's cycle, derived in the partition flow note.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.891]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

[[timing.port]]
name = "ins_*"
input_ns = [0.0, 0.33]

[[timing.port]]
name = "chain_in_*"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "cnt_in_*"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "chain_out_ready"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "cnt_out_ready"
input_ns = [0.0, 0.26]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
