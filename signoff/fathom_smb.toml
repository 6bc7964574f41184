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
pair_views = "build/pair/views"
top_layout = "build/top"
top_layout_lef = "build/top/pair_lef/smb_lane_pair.lef"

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
lef = "$top_layout_lef"
gds = "build/pair/smb_lane_pair.gds"
lib = { slow = "$pair_views/smb_lane_pair_slow.lib", typical = "$pair_views/smb_lane_pair_typical.lib", fast = "$pair_views/smb_lane_pair_fast.lib" }

# LAYOUT
[files]
synth = "build/top/synth/synth.v"
def = "$top_layout/route.def"
gds = "$top_layout/fathom_smb.gds"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "axi_rst_n"]
reason = "asynchronous resets, released through the reset synchronizers"
modes = ["func"]

# POWER
# Bumps on M9, 40 um apart for each rail and the rails 20 um apart: VDD at
# x = 5 + 40i and VSS at x = 25 + 40i, every 40 um in y, each as four points
# on its strap under an 8 um pad.
[power]
sources.VDD = [["M9", 5.0, 15.0], ["M9", 5.0, 17.0], ["M9", 5.0, 19.0], ["M9", 5.0, 21.0], ["M9", 5.0, 55.0], ["M9", 5.0, 57.0], ["M9", 5.0, 59.0], ["M9", 5.0, 61.0], ["M9", 5.0, 95.0], ["M9", 5.0, 97.0], ["M9", 5.0, 99.0], ["M9", 5.0, 101.0], ["M9", 5.0, 135.0], ["M9", 5.0, 137.0], ["M9", 5.0, 139.0], ["M9", 5.0, 141.0], ["M9", 5.0, 175.0], ["M9", 5.0, 177.0], ["M9", 5.0, 179.0], ["M9", 5.0, 181.0], ["M9", 5.0, 215.0], ["M9", 5.0, 217.0], ["M9", 5.0, 219.0], ["M9", 5.0, 221.0], ["M9", 5.0, 255.0], ["M9", 5.0, 257.0], ["M9", 5.0, 259.0], ["M9", 5.0, 261.0], ["M9", 5.0, 295.0], ["M9", 5.0, 297.0], ["M9", 5.0, 299.0], ["M9", 5.0, 301.0], ["M9", 45.0, 15.0], ["M9", 45.0, 17.0], ["M9", 45.0, 19.0], ["M9", 45.0, 21.0], ["M9", 45.0, 55.0], ["M9", 45.0, 57.0], ["M9", 45.0, 59.0], ["M9", 45.0, 61.0], ["M9", 45.0, 95.0], ["M9", 45.0, 97.0], ["M9", 45.0, 99.0], ["M9", 45.0, 101.0], ["M9", 45.0, 135.0], ["M9", 45.0, 137.0], ["M9", 45.0, 139.0], ["M9", 45.0, 141.0], ["M9", 45.0, 175.0], ["M9", 45.0, 177.0], ["M9", 45.0, 179.0], ["M9", 45.0, 181.0], ["M9", 45.0, 215.0], ["M9", 45.0, 217.0], ["M9", 45.0, 219.0], ["M9", 45.0, 221.0], ["M9", 45.0, 255.0], ["M9", 45.0, 257.0], ["M9", 45.0, 259.0], ["M9", 45.0, 261.0], ["M9", 45.0, 295.0], ["M9", 45.0, 297.0], ["M9", 45.0, 299.0], ["M9", 45.0, 301.0], ["M9", 85.0, 15.0], ["M9", 85.0, 17.0], ["M9", 85.0, 19.0], ["M9", 85.0, 21.0], ["M9", 85.0, 55.0], ["M9", 85.0, 57.0], ["M9", 85.0, 59.0], ["M9", 85.0, 61.0], ["M9", 85.0, 95.0], ["M9", 85.0, 97.0], ["M9", 85.0, 99.0], ["M9", 85.0, 101.0], ["M9", 85.0, 135.0], ["M9", 85.0, 137.0], ["M9", 85.0, 139.0], ["M9", 85.0, 141.0], ["M9", 85.0, 175.0], ["M9", 85.0, 177.0], ["M9", 85.0, 179.0], ["M9", 85.0, 181.0], ["M9", 85.0, 215.0], ["M9", 85.0, 217.0], ["M9", 85.0, 219.0], ["M9", 85.0, 221.0], ["M9", 85.0, 255.0], ["M9", 85.0, 257.0], ["M9", 85.0, 259.0], ["M9", 85.0, 261.0], ["M9", 85.0, 295.0], ["M9", 85.0, 297.0], ["M9", 85.0, 299.0], ["M9", 85.0, 301.0], ["M9", 125.0, 15.0], ["M9", 125.0, 17.0], ["M9", 125.0, 19.0], ["M9", 125.0, 21.0], ["M9", 125.0, 55.0], ["M9", 125.0, 57.0], ["M9", 125.0, 59.0], ["M9", 125.0, 61.0], ["M9", 125.0, 95.0], ["M9", 125.0, 97.0], ["M9", 125.0, 99.0], ["M9", 125.0, 101.0], ["M9", 125.0, 135.0], ["M9", 125.0, 137.0], ["M9", 125.0, 139.0], ["M9", 125.0, 141.0], ["M9", 125.0, 175.0], ["M9", 125.0, 177.0], ["M9", 125.0, 179.0], ["M9", 125.0, 181.0], ["M9", 125.0, 215.0], ["M9", 125.0, 217.0], ["M9", 125.0, 219.0], ["M9", 125.0, 221.0], ["M9", 125.0, 255.0], ["M9", 125.0, 257.0], ["M9", 125.0, 259.0], ["M9", 125.0, 261.0], ["M9", 125.0, 295.0], ["M9", 125.0, 297.0], ["M9", 125.0, 299.0], ["M9", 125.0, 301.0], ["M9", 165.0, 15.0], ["M9", 165.0, 17.0], ["M9", 165.0, 19.0], ["M9", 165.0, 21.0], ["M9", 165.0, 55.0], ["M9", 165.0, 57.0], ["M9", 165.0, 59.0], ["M9", 165.0, 61.0], ["M9", 165.0, 95.0], ["M9", 165.0, 97.0], ["M9", 165.0, 99.0], ["M9", 165.0, 101.0], ["M9", 165.0, 135.0], ["M9", 165.0, 137.0], ["M9", 165.0, 139.0], ["M9", 165.0, 141.0], ["M9", 165.0, 175.0], ["M9", 165.0, 177.0], ["M9", 165.0, 179.0], ["M9", 165.0, 181.0], ["M9", 165.0, 215.0], ["M9", 165.0, 217.0], ["M9", 165.0, 219.0], ["M9", 165.0, 221.0], ["M9", 165.0, 255.0], ["M9", 165.0, 257.0], ["M9", 165.0, 259.0], ["M9", 165.0, 261.0], ["M9", 165.0, 295.0], ["M9", 165.0, 297.0], ["M9", 165.0, 299.0], ["M9", 165.0, 301.0], ["M9", 205.0, 15.0], ["M9", 205.0, 17.0], ["M9", 205.0, 19.0], ["M9", 205.0, 21.0], ["M9", 205.0, 55.0], ["M9", 205.0, 57.0], ["M9", 205.0, 59.0], ["M9", 205.0, 61.0], ["M9", 205.0, 95.0], ["M9", 205.0, 97.0], ["M9", 205.0, 99.0], ["M9", 205.0, 101.0], ["M9", 205.0, 135.0], ["M9", 205.0, 137.0], ["M9", 205.0, 139.0], ["M9", 205.0, 141.0], ["M9", 205.0, 175.0], ["M9", 205.0, 177.0], ["M9", 205.0, 179.0], ["M9", 205.0, 181.0], ["M9", 205.0, 215.0], ["M9", 205.0, 217.0], ["M9", 205.0, 219.0], ["M9", 205.0, 221.0], ["M9", 205.0, 255.0], ["M9", 205.0, 257.0], ["M9", 205.0, 259.0], ["M9", 205.0, 261.0], ["M9", 205.0, 295.0], ["M9", 205.0, 297.0], ["M9", 205.0, 299.0], ["M9", 205.0, 301.0], ["M9", 245.0, 15.0], ["M9", 245.0, 17.0], ["M9", 245.0, 19.0], ["M9", 245.0, 21.0], ["M9", 245.0, 55.0], ["M9", 245.0, 57.0], ["M9", 245.0, 59.0], ["M9", 245.0, 61.0], ["M9", 245.0, 95.0], ["M9", 245.0, 97.0], ["M9", 245.0, 99.0], ["M9", 245.0, 101.0], ["M9", 245.0, 135.0], ["M9", 245.0, 137.0], ["M9", 245.0, 139.0], ["M9", 245.0, 141.0], ["M9", 245.0, 175.0], ["M9", 245.0, 177.0], ["M9", 245.0, 179.0], ["M9", 245.0, 181.0], ["M9", 245.0, 215.0], ["M9", 245.0, 217.0], ["M9", 245.0, 219.0], ["M9", 245.0, 221.0], ["M9", 245.0, 255.0], ["M9", 245.0, 257.0], ["M9", 245.0, 259.0], ["M9", 245.0, 261.0], ["M9", 245.0, 295.0], ["M9", 245.0, 297.0], ["M9", 245.0, 299.0], ["M9", 245.0, 301.0], ["M9", 285.0, 15.0], ["M9", 285.0, 17.0], ["M9", 285.0, 19.0], ["M9", 285.0, 21.0], ["M9", 285.0, 55.0], ["M9", 285.0, 57.0], ["M9", 285.0, 59.0], ["M9", 285.0, 61.0], ["M9", 285.0, 95.0], ["M9", 285.0, 97.0], ["M9", 285.0, 99.0], ["M9", 285.0, 101.0], ["M9", 285.0, 135.0], ["M9", 285.0, 137.0], ["M9", 285.0, 139.0], ["M9", 285.0, 141.0], ["M9", 285.0, 175.0], ["M9", 285.0, 177.0], ["M9", 285.0, 179.0], ["M9", 285.0, 181.0], ["M9", 285.0, 215.0], ["M9", 285.0, 217.0], ["M9", 285.0, 219.0], ["M9", 285.0, 221.0], ["M9", 285.0, 255.0], ["M9", 285.0, 257.0], ["M9", 285.0, 259.0], ["M9", 285.0, 261.0], ["M9", 285.0, 295.0], ["M9", 285.0, 297.0], ["M9", 285.0, 299.0], ["M9", 285.0, 301.0], ["M9", 325.0, 15.0], ["M9", 325.0, 17.0], ["M9", 325.0, 19.0], ["M9", 325.0, 21.0], ["M9", 325.0, 55.0], ["M9", 325.0, 57.0], ["M9", 325.0, 59.0], ["M9", 325.0, 61.0], ["M9", 325.0, 95.0], ["M9", 325.0, 97.0], ["M9", 325.0, 99.0], ["M9", 325.0, 101.0], ["M9", 325.0, 135.0], ["M9", 325.0, 137.0], ["M9", 325.0, 139.0], ["M9", 325.0, 141.0], ["M9", 325.0, 175.0], ["M9", 325.0, 177.0], ["M9", 325.0, 179.0], ["M9", 325.0, 181.0], ["M9", 325.0, 215.0], ["M9", 325.0, 217.0], ["M9", 325.0, 219.0], ["M9", 325.0, 221.0], ["M9", 325.0, 255.0], ["M9", 325.0, 257.0], ["M9", 325.0, 259.0], ["M9", 325.0, 261.0], ["M9", 325.0, 295.0], ["M9", 325.0, 297.0], ["M9", 325.0, 299.0], ["M9", 325.0, 301.0], ["M9", 365.0, 15.0], ["M9", 365.0, 17.0], ["M9", 365.0, 19.0], ["M9", 365.0, 21.0], ["M9", 365.0, 55.0], ["M9", 365.0, 57.0], ["M9", 365.0, 59.0], ["M9", 365.0, 61.0], ["M9", 365.0, 95.0], ["M9", 365.0, 97.0], ["M9", 365.0, 99.0], ["M9", 365.0, 101.0], ["M9", 365.0, 135.0], ["M9", 365.0, 137.0], ["M9", 365.0, 139.0], ["M9", 365.0, 141.0], ["M9", 365.0, 175.0], ["M9", 365.0, 177.0], ["M9", 365.0, 179.0], ["M9", 365.0, 181.0], ["M9", 365.0, 215.0], ["M9", 365.0, 217.0], ["M9", 365.0, 219.0], ["M9", 365.0, 221.0], ["M9", 365.0, 255.0], ["M9", 365.0, 257.0], ["M9", 365.0, 259.0], ["M9", 365.0, 261.0], ["M9", 365.0, 295.0], ["M9", 365.0, 297.0], ["M9", 365.0, 299.0], ["M9", 365.0, 301.0], ["M9", 405.0, 15.0], ["M9", 405.0, 17.0], ["M9", 405.0, 19.0], ["M9", 405.0, 21.0], ["M9", 405.0, 55.0], ["M9", 405.0, 57.0], ["M9", 405.0, 59.0], ["M9", 405.0, 61.0], ["M9", 405.0, 95.0], ["M9", 405.0, 97.0], ["M9", 405.0, 99.0], ["M9", 405.0, 101.0], ["M9", 405.0, 135.0], ["M9", 405.0, 137.0], ["M9", 405.0, 139.0], ["M9", 405.0, 141.0], ["M9", 405.0, 175.0], ["M9", 405.0, 177.0], ["M9", 405.0, 179.0], ["M9", 405.0, 181.0], ["M9", 405.0, 215.0], ["M9", 405.0, 217.0], ["M9", 405.0, 219.0], ["M9", 405.0, 221.0], ["M9", 405.0, 255.0], ["M9", 405.0, 257.0], ["M9", 405.0, 259.0], ["M9", 405.0, 261.0], ["M9", 405.0, 295.0], ["M9", 405.0, 297.0], ["M9", 405.0, 299.0], ["M9", 405.0, 301.0], ["M9", 445.0, 15.0], ["M9", 445.0, 17.0], ["M9", 445.0, 19.0], ["M9", 445.0, 21.0], ["M9", 445.0, 55.0], ["M9", 445.0, 57.0], ["M9", 445.0, 59.0], ["M9", 445.0, 61.0], ["M9", 445.0, 95.0], ["M9", 445.0, 97.0], ["M9", 445.0, 99.0], ["M9", 445.0, 101.0], ["M9", 445.0, 135.0], ["M9", 445.0, 137.0], ["M9", 445.0, 139.0], ["M9", 445.0, 141.0], ["M9", 445.0, 175.0], ["M9", 445.0, 177.0], ["M9", 445.0, 179.0], ["M9", 445.0, 181.0], ["M9", 445.0, 215.0], ["M9", 445.0, 217.0], ["M9", 445.0, 219.0], ["M9", 445.0, 221.0], ["M9", 445.0, 255.0], ["M9", 445.0, 257.0], ["M9", 445.0, 259.0], ["M9", 445.0, 261.0], ["M9", 445.0, 295.0], ["M9", 445.0, 297.0], ["M9", 445.0, 299.0], ["M9", 445.0, 301.0], ["M9", 485.0, 15.0], ["M9", 485.0, 17.0], ["M9", 485.0, 19.0], ["M9", 485.0, 21.0], ["M9", 485.0, 55.0], ["M9", 485.0, 57.0], ["M9", 485.0, 59.0], ["M9", 485.0, 61.0], ["M9", 485.0, 95.0], ["M9", 485.0, 97.0], ["M9", 485.0, 99.0], ["M9", 485.0, 101.0], ["M9", 485.0, 135.0], ["M9", 485.0, 137.0], ["M9", 485.0, 139.0], ["M9", 485.0, 141.0], ["M9", 485.0, 175.0], ["M9", 485.0, 177.0], ["M9", 485.0, 179.0], ["M9", 485.0, 181.0], ["M9", 485.0, 215.0], ["M9", 485.0, 217.0], ["M9", 485.0, 219.0], ["M9", 485.0, 221.0], ["M9", 485.0, 255.0], ["M9", 485.0, 257.0], ["M9", 485.0, 259.0], ["M9", 485.0, 261.0], ["M9", 485.0, 295.0], ["M9", 485.0, 297.0], ["M9", 485.0, 299.0], ["M9", 485.0, 301.0], ["M9", 525.0, 15.0], ["M9", 525.0, 17.0], ["M9", 525.0, 19.0], ["M9", 525.0, 21.0], ["M9", 525.0, 55.0], ["M9", 525.0, 57.0], ["M9", 525.0, 59.0], ["M9", 525.0, 61.0], ["M9", 525.0, 95.0], ["M9", 525.0, 97.0], ["M9", 525.0, 99.0], ["M9", 525.0, 101.0], ["M9", 525.0, 135.0], ["M9", 525.0, 137.0], ["M9", 525.0, 139.0], ["M9", 525.0, 141.0], ["M9", 525.0, 175.0], ["M9", 525.0, 177.0], ["M9", 525.0, 179.0], ["M9", 525.0, 181.0], ["M9", 525.0, 215.0], ["M9", 525.0, 217.0], ["M9", 525.0, 219.0], ["M9", 525.0, 221.0], ["M9", 525.0, 255.0], ["M9", 525.0, 257.0], ["M9", 525.0, 259.0], ["M9", 525.0, 261.0], ["M9", 525.0, 295.0], ["M9", 525.0, 297.0], ["M9", 525.0, 299.0], ["M9", 525.0, 301.0], ["M9", 565.0, 15.0], ["M9", 565.0, 17.0], ["M9", 565.0, 19.0], ["M9", 565.0, 21.0], ["M9", 565.0, 55.0], ["M9", 565.0, 57.0], ["M9", 565.0, 59.0], ["M9", 565.0, 61.0], ["M9", 565.0, 95.0], ["M9", 565.0, 97.0], ["M9", 565.0, 99.0], ["M9", 565.0, 101.0], ["M9", 565.0, 135.0], ["M9", 565.0, 137.0], ["M9", 565.0, 139.0], ["M9", 565.0, 141.0], ["M9", 565.0, 175.0], ["M9", 565.0, 177.0], ["M9", 565.0, 179.0], ["M9", 565.0, 181.0], ["M9", 565.0, 215.0], ["M9", 565.0, 217.0], ["M9", 565.0, 219.0], ["M9", 565.0, 221.0], ["M9", 565.0, 255.0], ["M9", 565.0, 257.0], ["M9", 565.0, 259.0], ["M9", 565.0, 261.0], ["M9", 565.0, 295.0], ["M9", 565.0, 297.0], ["M9", 565.0, 299.0], ["M9", 565.0, 301.0], ["M9", 605.0, 15.0], ["M9", 605.0, 17.0], ["M9", 605.0, 19.0], ["M9", 605.0, 21.0], ["M9", 605.0, 55.0], ["M9", 605.0, 57.0], ["M9", 605.0, 59.0], ["M9", 605.0, 61.0], ["M9", 605.0, 95.0], ["M9", 605.0, 97.0], ["M9", 605.0, 99.0], ["M9", 605.0, 101.0], ["M9", 605.0, 135.0], ["M9", 605.0, 137.0], ["M9", 605.0, 139.0], ["M9", 605.0, 141.0], ["M9", 605.0, 175.0], ["M9", 605.0, 177.0], ["M9", 605.0, 179.0], ["M9", 605.0, 181.0], ["M9", 605.0, 215.0], ["M9", 605.0, 217.0], ["M9", 605.0, 219.0], ["M9", 605.0, 221.0], ["M9", 605.0, 255.0], ["M9", 605.0, 257.0], ["M9", 605.0, 259.0], ["M9", 605.0, 261.0], ["M9", 605.0, 295.0], ["M9", 605.0, 297.0], ["M9", 605.0, 299.0], ["M9", 605.0, 301.0], ["M9", 645.0, 15.0], ["M9", 645.0, 17.0], ["M9", 645.0, 19.0], ["M9", 645.0, 21.0], ["M9", 645.0, 55.0], ["M9", 645.0, 57.0], ["M9", 645.0, 59.0], ["M9", 645.0, 61.0], ["M9", 645.0, 95.0], ["M9", 645.0, 97.0], ["M9", 645.0, 99.0], ["M9", 645.0, 101.0], ["M9", 645.0, 135.0], ["M9", 645.0, 137.0], ["M9", 645.0, 139.0], ["M9", 645.0, 141.0], ["M9", 645.0, 175.0], ["M9", 645.0, 177.0], ["M9", 645.0, 179.0], ["M9", 645.0, 181.0], ["M9", 645.0, 215.0], ["M9", 645.0, 217.0], ["M9", 645.0, 219.0], ["M9", 645.0, 221.0], ["M9", 645.0, 255.0], ["M9", 645.0, 257.0], ["M9", 645.0, 259.0], ["M9", 645.0, 261.0], ["M9", 645.0, 295.0], ["M9", 645.0, 297.0], ["M9", 645.0, 299.0], ["M9", 645.0, 301.0]]
sources.VSS = [["M9", 25.0, 15.0], ["M9", 25.0, 17.0], ["M9", 25.0, 19.0], ["M9", 25.0, 21.0], ["M9", 25.0, 55.0], ["M9", 25.0, 57.0], ["M9", 25.0, 59.0], ["M9", 25.0, 61.0], ["M9", 25.0, 95.0], ["M9", 25.0, 97.0], ["M9", 25.0, 99.0], ["M9", 25.0, 101.0], ["M9", 25.0, 135.0], ["M9", 25.0, 137.0], ["M9", 25.0, 139.0], ["M9", 25.0, 141.0], ["M9", 25.0, 175.0], ["M9", 25.0, 177.0], ["M9", 25.0, 179.0], ["M9", 25.0, 181.0], ["M9", 25.0, 215.0], ["M9", 25.0, 217.0], ["M9", 25.0, 219.0], ["M9", 25.0, 221.0], ["M9", 25.0, 255.0], ["M9", 25.0, 257.0], ["M9", 25.0, 259.0], ["M9", 25.0, 261.0], ["M9", 25.0, 295.0], ["M9", 25.0, 297.0], ["M9", 25.0, 299.0], ["M9", 25.0, 301.0], ["M9", 65.0, 15.0], ["M9", 65.0, 17.0], ["M9", 65.0, 19.0], ["M9", 65.0, 21.0], ["M9", 65.0, 55.0], ["M9", 65.0, 57.0], ["M9", 65.0, 59.0], ["M9", 65.0, 61.0], ["M9", 65.0, 95.0], ["M9", 65.0, 97.0], ["M9", 65.0, 99.0], ["M9", 65.0, 101.0], ["M9", 65.0, 135.0], ["M9", 65.0, 137.0], ["M9", 65.0, 139.0], ["M9", 65.0, 141.0], ["M9", 65.0, 175.0], ["M9", 65.0, 177.0], ["M9", 65.0, 179.0], ["M9", 65.0, 181.0], ["M9", 65.0, 215.0], ["M9", 65.0, 217.0], ["M9", 65.0, 219.0], ["M9", 65.0, 221.0], ["M9", 65.0, 255.0], ["M9", 65.0, 257.0], ["M9", 65.0, 259.0], ["M9", 65.0, 261.0], ["M9", 65.0, 295.0], ["M9", 65.0, 297.0], ["M9", 65.0, 299.0], ["M9", 65.0, 301.0], ["M9", 105.0, 15.0], ["M9", 105.0, 17.0], ["M9", 105.0, 19.0], ["M9", 105.0, 21.0], ["M9", 105.0, 55.0], ["M9", 105.0, 57.0], ["M9", 105.0, 59.0], ["M9", 105.0, 61.0], ["M9", 105.0, 95.0], ["M9", 105.0, 97.0], ["M9", 105.0, 99.0], ["M9", 105.0, 101.0], ["M9", 105.0, 135.0], ["M9", 105.0, 137.0], ["M9", 105.0, 139.0], ["M9", 105.0, 141.0], ["M9", 105.0, 175.0], ["M9", 105.0, 177.0], ["M9", 105.0, 179.0], ["M9", 105.0, 181.0], ["M9", 105.0, 215.0], ["M9", 105.0, 217.0], ["M9", 105.0, 219.0], ["M9", 105.0, 221.0], ["M9", 105.0, 255.0], ["M9", 105.0, 257.0], ["M9", 105.0, 259.0], ["M9", 105.0, 261.0], ["M9", 105.0, 295.0], ["M9", 105.0, 297.0], ["M9", 105.0, 299.0], ["M9", 105.0, 301.0], ["M9", 145.0, 15.0], ["M9", 145.0, 17.0], ["M9", 145.0, 19.0], ["M9", 145.0, 21.0], ["M9", 145.0, 55.0], ["M9", 145.0, 57.0], ["M9", 145.0, 59.0], ["M9", 145.0, 61.0], ["M9", 145.0, 95.0], ["M9", 145.0, 97.0], ["M9", 145.0, 99.0], ["M9", 145.0, 101.0], ["M9", 145.0, 135.0], ["M9", 145.0, 137.0], ["M9", 145.0, 139.0], ["M9", 145.0, 141.0], ["M9", 145.0, 175.0], ["M9", 145.0, 177.0], ["M9", 145.0, 179.0], ["M9", 145.0, 181.0], ["M9", 145.0, 215.0], ["M9", 145.0, 217.0], ["M9", 145.0, 219.0], ["M9", 145.0, 221.0], ["M9", 145.0, 255.0], ["M9", 145.0, 257.0], ["M9", 145.0, 259.0], ["M9", 145.0, 261.0], ["M9", 145.0, 295.0], ["M9", 145.0, 297.0], ["M9", 145.0, 299.0], ["M9", 145.0, 301.0], ["M9", 185.0, 15.0], ["M9", 185.0, 17.0], ["M9", 185.0, 19.0], ["M9", 185.0, 21.0], ["M9", 185.0, 55.0], ["M9", 185.0, 57.0], ["M9", 185.0, 59.0], ["M9", 185.0, 61.0], ["M9", 185.0, 95.0], ["M9", 185.0, 97.0], ["M9", 185.0, 99.0], ["M9", 185.0, 101.0], ["M9", 185.0, 135.0], ["M9", 185.0, 137.0], ["M9", 185.0, 139.0], ["M9", 185.0, 141.0], ["M9", 185.0, 175.0], ["M9", 185.0, 177.0], ["M9", 185.0, 179.0], ["M9", 185.0, 181.0], ["M9", 185.0, 215.0], ["M9", 185.0, 217.0], ["M9", 185.0, 219.0], ["M9", 185.0, 221.0], ["M9", 185.0, 255.0], ["M9", 185.0, 257.0], ["M9", 185.0, 259.0], ["M9", 185.0, 261.0], ["M9", 185.0, 295.0], ["M9", 185.0, 297.0], ["M9", 185.0, 299.0], ["M9", 185.0, 301.0], ["M9", 225.0, 15.0], ["M9", 225.0, 17.0], ["M9", 225.0, 19.0], ["M9", 225.0, 21.0], ["M9", 225.0, 55.0], ["M9", 225.0, 57.0], ["M9", 225.0, 59.0], ["M9", 225.0, 61.0], ["M9", 225.0, 95.0], ["M9", 225.0, 97.0], ["M9", 225.0, 99.0], ["M9", 225.0, 101.0], ["M9", 225.0, 135.0], ["M9", 225.0, 137.0], ["M9", 225.0, 139.0], ["M9", 225.0, 141.0], ["M9", 225.0, 175.0], ["M9", 225.0, 177.0], ["M9", 225.0, 179.0], ["M9", 225.0, 181.0], ["M9", 225.0, 215.0], ["M9", 225.0, 217.0], ["M9", 225.0, 219.0], ["M9", 225.0, 221.0], ["M9", 225.0, 255.0], ["M9", 225.0, 257.0], ["M9", 225.0, 259.0], ["M9", 225.0, 261.0], ["M9", 225.0, 295.0], ["M9", 225.0, 297.0], ["M9", 225.0, 299.0], ["M9", 225.0, 301.0], ["M9", 265.0, 15.0], ["M9", 265.0, 17.0], ["M9", 265.0, 19.0], ["M9", 265.0, 21.0], ["M9", 265.0, 55.0], ["M9", 265.0, 57.0], ["M9", 265.0, 59.0], ["M9", 265.0, 61.0], ["M9", 265.0, 95.0], ["M9", 265.0, 97.0], ["M9", 265.0, 99.0], ["M9", 265.0, 101.0], ["M9", 265.0, 135.0], ["M9", 265.0, 137.0], ["M9", 265.0, 139.0], ["M9", 265.0, 141.0], ["M9", 265.0, 175.0], ["M9", 265.0, 177.0], ["M9", 265.0, 179.0], ["M9", 265.0, 181.0], ["M9", 265.0, 215.0], ["M9", 265.0, 217.0], ["M9", 265.0, 219.0], ["M9", 265.0, 221.0], ["M9", 265.0, 255.0], ["M9", 265.0, 257.0], ["M9", 265.0, 259.0], ["M9", 265.0, 261.0], ["M9", 265.0, 295.0], ["M9", 265.0, 297.0], ["M9", 265.0, 299.0], ["M9", 265.0, 301.0], ["M9", 305.0, 15.0], ["M9", 305.0, 17.0], ["M9", 305.0, 19.0], ["M9", 305.0, 21.0], ["M9", 305.0, 55.0], ["M9", 305.0, 57.0], ["M9", 305.0, 59.0], ["M9", 305.0, 61.0], ["M9", 305.0, 95.0], ["M9", 305.0, 97.0], ["M9", 305.0, 99.0], ["M9", 305.0, 101.0], ["M9", 305.0, 135.0], ["M9", 305.0, 137.0], ["M9", 305.0, 139.0], ["M9", 305.0, 141.0], ["M9", 305.0, 175.0], ["M9", 305.0, 177.0], ["M9", 305.0, 179.0], ["M9", 305.0, 181.0], ["M9", 305.0, 215.0], ["M9", 305.0, 217.0], ["M9", 305.0, 219.0], ["M9", 305.0, 221.0], ["M9", 305.0, 255.0], ["M9", 305.0, 257.0], ["M9", 305.0, 259.0], ["M9", 305.0, 261.0], ["M9", 305.0, 295.0], ["M9", 305.0, 297.0], ["M9", 305.0, 299.0], ["M9", 305.0, 301.0], ["M9", 345.0, 15.0], ["M9", 345.0, 17.0], ["M9", 345.0, 19.0], ["M9", 345.0, 21.0], ["M9", 345.0, 55.0], ["M9", 345.0, 57.0], ["M9", 345.0, 59.0], ["M9", 345.0, 61.0], ["M9", 345.0, 95.0], ["M9", 345.0, 97.0], ["M9", 345.0, 99.0], ["M9", 345.0, 101.0], ["M9", 345.0, 135.0], ["M9", 345.0, 137.0], ["M9", 345.0, 139.0], ["M9", 345.0, 141.0], ["M9", 345.0, 175.0], ["M9", 345.0, 177.0], ["M9", 345.0, 179.0], ["M9", 345.0, 181.0], ["M9", 345.0, 215.0], ["M9", 345.0, 217.0], ["M9", 345.0, 219.0], ["M9", 345.0, 221.0], ["M9", 345.0, 255.0], ["M9", 345.0, 257.0], ["M9", 345.0, 259.0], ["M9", 345.0, 261.0], ["M9", 345.0, 295.0], ["M9", 345.0, 297.0], ["M9", 345.0, 299.0], ["M9", 345.0, 301.0], ["M9", 385.0, 15.0], ["M9", 385.0, 17.0], ["M9", 385.0, 19.0], ["M9", 385.0, 21.0], ["M9", 385.0, 55.0], ["M9", 385.0, 57.0], ["M9", 385.0, 59.0], ["M9", 385.0, 61.0], ["M9", 385.0, 95.0], ["M9", 385.0, 97.0], ["M9", 385.0, 99.0], ["M9", 385.0, 101.0], ["M9", 385.0, 135.0], ["M9", 385.0, 137.0], ["M9", 385.0, 139.0], ["M9", 385.0, 141.0], ["M9", 385.0, 175.0], ["M9", 385.0, 177.0], ["M9", 385.0, 179.0], ["M9", 385.0, 181.0], ["M9", 385.0, 215.0], ["M9", 385.0, 217.0], ["M9", 385.0, 219.0], ["M9", 385.0, 221.0], ["M9", 385.0, 255.0], ["M9", 385.0, 257.0], ["M9", 385.0, 259.0], ["M9", 385.0, 261.0], ["M9", 385.0, 295.0], ["M9", 385.0, 297.0], ["M9", 385.0, 299.0], ["M9", 385.0, 301.0], ["M9", 425.0, 15.0], ["M9", 425.0, 17.0], ["M9", 425.0, 19.0], ["M9", 425.0, 21.0], ["M9", 425.0, 55.0], ["M9", 425.0, 57.0], ["M9", 425.0, 59.0], ["M9", 425.0, 61.0], ["M9", 425.0, 95.0], ["M9", 425.0, 97.0], ["M9", 425.0, 99.0], ["M9", 425.0, 101.0], ["M9", 425.0, 135.0], ["M9", 425.0, 137.0], ["M9", 425.0, 139.0], ["M9", 425.0, 141.0], ["M9", 425.0, 175.0], ["M9", 425.0, 177.0], ["M9", 425.0, 179.0], ["M9", 425.0, 181.0], ["M9", 425.0, 215.0], ["M9", 425.0, 217.0], ["M9", 425.0, 219.0], ["M9", 425.0, 221.0], ["M9", 425.0, 255.0], ["M9", 425.0, 257.0], ["M9", 425.0, 259.0], ["M9", 425.0, 261.0], ["M9", 425.0, 295.0], ["M9", 425.0, 297.0], ["M9", 425.0, 299.0], ["M9", 425.0, 301.0], ["M9", 465.0, 15.0], ["M9", 465.0, 17.0], ["M9", 465.0, 19.0], ["M9", 465.0, 21.0], ["M9", 465.0, 55.0], ["M9", 465.0, 57.0], ["M9", 465.0, 59.0], ["M9", 465.0, 61.0], ["M9", 465.0, 95.0], ["M9", 465.0, 97.0], ["M9", 465.0, 99.0], ["M9", 465.0, 101.0], ["M9", 465.0, 135.0], ["M9", 465.0, 137.0], ["M9", 465.0, 139.0], ["M9", 465.0, 141.0], ["M9", 465.0, 175.0], ["M9", 465.0, 177.0], ["M9", 465.0, 179.0], ["M9", 465.0, 181.0], ["M9", 465.0, 215.0], ["M9", 465.0, 217.0], ["M9", 465.0, 219.0], ["M9", 465.0, 221.0], ["M9", 465.0, 255.0], ["M9", 465.0, 257.0], ["M9", 465.0, 259.0], ["M9", 465.0, 261.0], ["M9", 465.0, 295.0], ["M9", 465.0, 297.0], ["M9", 465.0, 299.0], ["M9", 465.0, 301.0], ["M9", 505.0, 15.0], ["M9", 505.0, 17.0], ["M9", 505.0, 19.0], ["M9", 505.0, 21.0], ["M9", 505.0, 55.0], ["M9", 505.0, 57.0], ["M9", 505.0, 59.0], ["M9", 505.0, 61.0], ["M9", 505.0, 95.0], ["M9", 505.0, 97.0], ["M9", 505.0, 99.0], ["M9", 505.0, 101.0], ["M9", 505.0, 135.0], ["M9", 505.0, 137.0], ["M9", 505.0, 139.0], ["M9", 505.0, 141.0], ["M9", 505.0, 175.0], ["M9", 505.0, 177.0], ["M9", 505.0, 179.0], ["M9", 505.0, 181.0], ["M9", 505.0, 215.0], ["M9", 505.0, 217.0], ["M9", 505.0, 219.0], ["M9", 505.0, 221.0], ["M9", 505.0, 255.0], ["M9", 505.0, 257.0], ["M9", 505.0, 259.0], ["M9", 505.0, 261.0], ["M9", 505.0, 295.0], ["M9", 505.0, 297.0], ["M9", 505.0, 299.0], ["M9", 505.0, 301.0], ["M9", 545.0, 15.0], ["M9", 545.0, 17.0], ["M9", 545.0, 19.0], ["M9", 545.0, 21.0], ["M9", 545.0, 55.0], ["M9", 545.0, 57.0], ["M9", 545.0, 59.0], ["M9", 545.0, 61.0], ["M9", 545.0, 95.0], ["M9", 545.0, 97.0], ["M9", 545.0, 99.0], ["M9", 545.0, 101.0], ["M9", 545.0, 135.0], ["M9", 545.0, 137.0], ["M9", 545.0, 139.0], ["M9", 545.0, 141.0], ["M9", 545.0, 175.0], ["M9", 545.0, 177.0], ["M9", 545.0, 179.0], ["M9", 545.0, 181.0], ["M9", 545.0, 215.0], ["M9", 545.0, 217.0], ["M9", 545.0, 219.0], ["M9", 545.0, 221.0], ["M9", 545.0, 255.0], ["M9", 545.0, 257.0], ["M9", 545.0, 259.0], ["M9", 545.0, 261.0], ["M9", 545.0, 295.0], ["M9", 545.0, 297.0], ["M9", 545.0, 299.0], ["M9", 545.0, 301.0], ["M9", 585.0, 15.0], ["M9", 585.0, 17.0], ["M9", 585.0, 19.0], ["M9", 585.0, 21.0], ["M9", 585.0, 55.0], ["M9", 585.0, 57.0], ["M9", 585.0, 59.0], ["M9", 585.0, 61.0], ["M9", 585.0, 95.0], ["M9", 585.0, 97.0], ["M9", 585.0, 99.0], ["M9", 585.0, 101.0], ["M9", 585.0, 135.0], ["M9", 585.0, 137.0], ["M9", 585.0, 139.0], ["M9", 585.0, 141.0], ["M9", 585.0, 175.0], ["M9", 585.0, 177.0], ["M9", 585.0, 179.0], ["M9", 585.0, 181.0], ["M9", 585.0, 215.0], ["M9", 585.0, 217.0], ["M9", 585.0, 219.0], ["M9", 585.0, 221.0], ["M9", 585.0, 255.0], ["M9", 585.0, 257.0], ["M9", 585.0, 259.0], ["M9", 585.0, 261.0], ["M9", 585.0, 295.0], ["M9", 585.0, 297.0], ["M9", 585.0, 299.0], ["M9", 585.0, 301.0], ["M9", 625.0, 15.0], ["M9", 625.0, 17.0], ["M9", 625.0, 19.0], ["M9", 625.0, 21.0], ["M9", 625.0, 55.0], ["M9", 625.0, 57.0], ["M9", 625.0, 59.0], ["M9", 625.0, 61.0], ["M9", 625.0, 95.0], ["M9", 625.0, 97.0], ["M9", 625.0, 99.0], ["M9", 625.0, 101.0], ["M9", 625.0, 135.0], ["M9", 625.0, 137.0], ["M9", 625.0, 139.0], ["M9", 625.0, 141.0], ["M9", 625.0, 175.0], ["M9", 625.0, 177.0], ["M9", 625.0, 179.0], ["M9", 625.0, 181.0], ["M9", 625.0, 215.0], ["M9", 625.0, 217.0], ["M9", 625.0, 219.0], ["M9", 625.0, 221.0], ["M9", 625.0, 255.0], ["M9", 625.0, 257.0], ["M9", 625.0, 259.0], ["M9", 625.0, 261.0], ["M9", 625.0, 295.0], ["M9", 625.0, 297.0], ["M9", 625.0, 299.0], ["M9", 625.0, 301.0]]
