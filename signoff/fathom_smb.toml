include = "signoff/fathom_smb.limits.toml"
design = "design.json"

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

[vars]
pair_views = "build/top/pair_views"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fathom_smb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fathom_smb_shift.sdc"]

# PARTITION
[[macro]]
name = "smb_lane_pair"
lef = "$pair_views/smb_lane_pair.lef"
lib = { slow = "$pair_views/smb_lane_pair_slow.lib", typical = "$pair_views/smb_lane_pair_typical.lib", fast = "$pair_views/smb_lane_pair_fast.lib" }

# LAYOUT
[files]
def = "build/top/place.def"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "axi_rst_n"]
reason = "asynchronous resets, released through the reset synchronizers"
modes = ["func"]
