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
lef = "views/smb_pll.lef"
lib = { slow = "views/smb_pll_ss.lib", typical = "views/smb_pll_tt.lib", fast = "views/smb_pll_ff.lib" }
model = ["models/smb_pll.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location during placement, so the RTL and the synthesized netlist have no chains"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["chain_out_data[21]", "chain_out_data[22]", "chain_out_data[23]", "chain_out_data[24]", "chain_out_data[25]", "chain_out_data[26]", "chain_out_data[27]", "chain_out_data[28]", "chain_out_data[29]", "chain_out_data[30]", "chain_out_data[31]", "chain_out_data[85]", "chain_out_data[86]", "chain_out_data[87]", "chain_out_data[88]", "chain_out_data[89]", "chain_out_data[90]", "chain_out_data[91]", "chain_out_data[92]", "chain_out_data[93]", "chain_out_data[94]", "chain_out_data[95]", "chain_out_data[149]", "chain_out_data[150]", "chain_out_data[151]", "chain_out_data[152]", "chain_out_data[153]", "chain_out_data[154]", "chain_out_data[155]", "chain_out_data[156]", "chain_out_data[157]", "chain_out_data[158]", "chain_out_data[159]", "chain_out_data[213]", "chain_out_data[214]", "chain_out_data[215]", "chain_out_data[216]", "chain_out_data[217]", "chain_out_data[218]", "chain_out_data[219]", "chain_out_data[220]", "chain_out_data[221]", "chain_out_data[222]", "chain_out_data[223]", "chain_out_empty[1]", "chain_out_empty[2]", "chain_out_empty[3]", "chain_out_empty[4]", "chain_out_empty[5]", "chain_out_empty[6]", "chain_out_empty[7]"]
reason = "each 64-bit pair carries 11 zero bits between column and value, and a stage sends at most one empty group a beat, so bits 7 to 1 of the empty count are zero"

[[allow]]
what = "unread_input"
names = ["chain_in_data[21]", "chain_in_data[22]", "chain_in_data[23]", "chain_in_data[24]", "chain_in_data[25]", "chain_in_data[26]", "chain_in_data[27]", "chain_in_data[28]", "chain_in_data[29]", "chain_in_data[30]", "chain_in_data[31]", "chain_in_data[85]", "chain_in_data[86]", "chain_in_data[87]", "chain_in_data[88]", "chain_in_data[89]", "chain_in_data[90]", "chain_in_data[91]", "chain_in_data[92]", "chain_in_data[93]", "chain_in_data[94]", "chain_in_data[95]", "chain_in_data[149]", "chain_in_data[150]", "chain_in_data[151]", "chain_in_data[152]", "chain_in_data[153]", "chain_in_data[154]", "chain_in_data[155]", "chain_in_data[156]", "chain_in_data[157]", "chain_in_data[158]", "chain_in_data[159]", "chain_in_data[213]", "chain_in_data[214]", "chain_in_data[215]", "chain_in_data[216]", "chain_in_data[217]", "chain_in_data[218]", "chain_in_data[219]", "chain_in_data[220]", "chain_in_data[221]", "chain_in_data[222]", "chain_in_data[223]"]
reason = "the 11 zero bits between column and value in each upstream pair are passed on as constants and never read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stages"]
reason = "asserted at once and released through the partition's own two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["pair_index"]
reason = "tied to a constant at the top, so it never switches"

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
def = "build/pair/route.def"
gds = "build/pair/smb_lane_pair.gds"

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
