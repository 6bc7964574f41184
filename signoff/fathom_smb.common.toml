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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_nz_tdata[21]", "m_axis_nz_tdata[22]", "m_axis_nz_tdata[23]", "m_axis_nz_tdata[24]", "m_axis_nz_tdata[25]", "m_axis_nz_tdata[26]", "m_axis_nz_tdata[27]", "m_axis_nz_tdata[28]", "m_axis_nz_tdata[29]", "m_axis_nz_tdata[30]", "m_axis_nz_tdata[31]", "m_axis_nz_tdata[85]", "m_axis_nz_tdata[86]", "m_axis_nz_tdata[87]", "m_axis_nz_tdata[88]", "m_axis_nz_tdata[89]", "m_axis_nz_tdata[90]", "m_axis_nz_tdata[91]", "m_axis_nz_tdata[92]", "m_axis_nz_tdata[93]", "m_axis_nz_tdata[94]", "m_axis_nz_tdata[95]", "m_axis_nz_tdata[149]", "m_axis_nz_tdata[150]", "m_axis_nz_tdata[151]", "m_axis_nz_tdata[152]", "m_axis_nz_tdata[153]", "m_axis_nz_tdata[154]", "m_axis_nz_tdata[155]", "m_axis_nz_tdata[156]", "m_axis_nz_tdata[157]", "m_axis_nz_tdata[158]", "m_axis_nz_tdata[159]", "m_axis_nz_tdata[213]", "m_axis_nz_tdata[214]", "m_axis_nz_tdata[215]", "m_axis_nz_tdata[216]", "m_axis_nz_tdata[217]", "m_axis_nz_tdata[218]", "m_axis_nz_tdata[219]", "m_axis_nz_tdata[220]", "m_axis_nz_tdata[221]", "m_axis_nz_tdata[222]", "m_axis_nz_tdata[223]"]
reason = "each 64-bit pair carries 11 zero bits between column and value, as the output format places them"

[[allow]]
what = "constant_output"
names = ["m_axis_offset_tdata[15]", "m_axis_offset_tdata[16]", "m_axis_offset_tdata[17]", "m_axis_offset_tdata[18]", "m_axis_offset_tdata[19]", "m_axis_offset_tdata[20]", "m_axis_offset_tdata[21]", "m_axis_offset_tdata[22]", "m_axis_offset_tdata[23]", "m_axis_offset_tdata[24]", "m_axis_offset_tdata[25]", "m_axis_offset_tdata[26]", "m_axis_offset_tdata[27]", "m_axis_offset_tdata[28]", "m_axis_offset_tdata[29]", "m_axis_offset_tdata[30]", "m_axis_offset_tdata[31]", "m_axis_offset_tdata[47]", "m_axis_offset_tdata[48]", "m_axis_offset_tdata[49]", "m_axis_offset_tdata[50]", "m_axis_offset_tdata[51]", "m_axis_offset_tdata[52]", "m_axis_offset_tdata[53]", "m_axis_offset_tdata[54]", "m_axis_offset_tdata[55]", "m_axis_offset_tdata[56]", "m_axis_offset_tdata[57]", "m_axis_offset_tdata[58]", "m_axis_offset_tdata[59]", "m_axis_offset_tdata[60]", "m_axis_offset_tdata[61]", "m_axis_offset_tdata[62]", "m_axis_offset_tdata[63]"]
reason = "a window admits at most 16,384 records (four entries in each of 256 chunks in each of 16 lanes), so the running sum has 15 bits and bits 31 to 15 of each offset are zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of both responses is zero"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every access is a whole 32-bit word, so the byte offset in address bits 1 and 0 is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot", "s_axil_wstrb"]
reason = "the register block does not use the protection bits and ignores the write strobes, since every write takes the whole word"

# CROSSINGS
# The two status synchronizers come before the reset entry, which would take them too.
[[crossing]]
scheme = "synchroniser"
from = ["sys_rst_n"]
to = ["u_regs.u_sync_sys_rst.first_stage", "u_regs.u_sync_pll_reset.first_stage"]
reason = "the AXI4-Lite side reads the system reset as a level through two-flop synchronizers, alone for the register that releases the PLL and closes PLL_CFG one edge before, and joined with that register for the pll_reset bit of PLL_STATUS"

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "axi_rst_n"]
reason = "asynchronous resets, released through the reset synchronizers"
modes = ["func"]

[[crossing]]
scheme = "reset"
from = ["sys_rst_n", "axi_rst_n"]
to = ["u_reset_core.stages", "u_reset_axi.stages"]
modes = ["shift"]
reason = "in shift mode both resets still assert their reset synchronizers at once, and test_mode holds the synchronizer outputs inactive"

[[crossing]]
scheme = "reset"
from = ["u_pll.u_pll.lock"]
to = ["u_reset_core.stages"]
reason = "the lock joins sys_rst_n in the core reset, so a loss of lock resets the core without a clock edge, and the release passes the two-stage synchronizer u_reset_core and then the 32-cycle count"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stages[1]", "core_reset_count[5]"]
to = ["u_regs.u_sync_core_reset.stages"]
reason = "the core reset clears the AXI4-Lite side's synchronizer u_sync_core_reset at once, so a waiting core access ends with SLVERR, and its release passes two axi_clk edges. The count is cleared while the core synchronizer output is low and rises only while it is high, so the AND of the two flops never releases falsely"

[[crossing]]
scheme = "reset"
from = ["u_reset_top.stages[1]"]
to = ["u_regs.u_sync_acknowledge.first_stage"]
reason = "the core registers' reset gates the acknowledge low at once and reaches the AXI4-Lite side only through the acknowledge synchronizer u_sync_acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.u_pll.lock"]
to = ["u_regs.u_sync_lock.first_stage"]
reason = "the lock is read as a level for bit 0 of PLL_STATUS through the two-flop synchronizer u_sync_lock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
to = ["u_core_regs.u_sync_request.first_stage"]
reason = "the register request is a level from one AXI4-Lite flop, held high until the synchronized acknowledge returns, and enters the core through the two-flop synchronizer u_sync_request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge_reg"]
to = ["u_regs.u_sync_acknowledge.first_stage"]
gated_by = ["u_reset_top.stages[1]"]
reason = "the acknowledge is a level from one core flop that follows the synchronized request, and returns through the two-flop synchronizer u_sync_acknowledge. The core reset gates it low at once, since the core clock can stop in reset, and the flop is cleared before that reset ends, so the gate never raises it"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write", "u_regs.address", "u_regs.write_data"]
reason = "hold registers that load only while the port is idle (busy, request and synchronized acknowledge all low), following the port in that state. Outside a core reset they hold the access at the edge that raises the request and stay still until the synchronized acknowledge has fallen again. The core takes them only in the first cycle that the synchronized request is high, one core cycle or more after they settled. A core reset clears the request without an acknowledge, and they can then move while the core's synchronized request is still high. Only the answer registers can load in that window, and the AXI4-Lite side ignores them until a later access reloads them"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.read_data", "u_core_regs.error"]
reason = "answer registers that load in the one core cycle that raises the acknowledge and hold until the next request, which the AXI4-Lite side raises only after the acknowledge has fallen. The AXI4-Lite side takes them only once the synchronized acknowledge is high"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_pair*.scan_in"]
modes = ["func"]
reason = "each partition chain input reaches only the scan input of its first scan flop, and the function mode holds scan_en at 0, so that flop takes its functional input and the idle chain is never captured"

[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["scan_out[34]"]
modes = ["func"]
reason = "the layout stitches the AXI4-Lite flops into the chain that ends at scan_out[34]. With scan_en at 0 in function mode the port carries no data, and the core_clk bound that the function constraints put on every scan output only limits its wire"

# POWER
# Bumps on M9, 40 um apart for each rail and the rails 20 um apart: VDD at
# x = 5 + 40i and VSS at x = 25 + 40i, every 40 um in y, each as four points
# on its strap under an 8 um pad.
[power]
sources.VDD = [["M9", 5.0, 15.0], ["M9", 5.0, 17.0], ["M9", 5.0, 19.0], ["M9", 5.0, 21.0], ["M9", 5.0, 55.0], ["M9", 5.0, 57.0], ["M9", 5.0, 59.0], ["M9", 5.0, 61.0], ["M9", 5.0, 95.0], ["M9", 5.0, 97.0], ["M9", 5.0, 99.0], ["M9", 5.0, 101.0], ["M9", 5.0, 135.0], ["M9", 5.0, 137.0], ["M9", 5.0, 139.0], ["M9", 5.0, 141.0], ["M9", 5.0, 175.0], ["M9", 5.0, 177.0], ["M9", 5.0, 179.0], ["M9", 5.0, 181.0], ["M9", 5.0, 215.0], ["M9", 5.0, 217.0], ["M9", 5.0, 219.0], ["M9", 5.0, 221.0], ["M9", 5.0, 255.0], ["M9", 5.0, 257.0], ["M9", 5.0, 259.0], ["M9", 5.0, 261.0], ["M9", 5.0, 295.0], ["M9", 5.0, 297.0], ["M9", 5.0, 299.0], ["M9", 5.0, 301.0], ["M9", 45.0, 15.0], ["M9", 45.0, 17.0], ["M9", 45.0, 19.0], ["M9", 45.0, 21.0], ["M9", 45.0, 55.0], ["M9", 45.0, 57.0], ["M9", 45.0, 59.0], ["M9", 45.0, 61.0], ["M9", 45.0, 95.0], ["M9", 45.0, 97.0], ["M9", 45.0, 99.0], ["M9", 45.0, 101.0], ["M9", 45.0, 135.0], ["M9", 45.0, 137.0], ["M9", 45.0, 139.0], ["M9", 45.0, 141.0], ["M9", 45.0, 175.0], ["M9", 45.0, 177.0], ["M9", 45.0, 179.0], ["M9", 45.0, 181.0], ["M9", 45.0, 215.0], ["M9", 45.0, 217.0], ["M9", 45.0, 219.0], ["M9", 45.0, 221.0], ["M9", 45.0, 255.0], ["M9", 45.0, 257.0], ["M9", 45.0, 259.0], ["M9", 45.0, 261.0], ["M9", 45.0, 295.0], ["M9", 45.0, 297.0], ["M9", 45.0, 299.0], ["M9", 45.0, 301.0], ["M9", 85.0, 15.0], ["M9", 85.0, 17.0], ["M9", 85.0, 19.0], ["M9", 85.0, 21.0], ["M9", 85.0, 55.0], ["M9", 85.0, 57.0], ["M9", 85.0, 59.0], ["M9", 85.0, 61.0], ["M9", 85.0, 95.0], ["M9", 85.0, 97.0], ["M9", 85.0, 99.0], ["M9", 85.0, 101.0], ["M9", 85.0, 135.0], ["M9", 85.0, 137.0], ["M9", 85.0, 139.0], ["M9", 85.0, 141.0], ["M9", 85.0, 175.0], ["M9", 85.0, 177.0], ["M9", 85.0, 179.0], ["M9", 85.0, 181.0], ["M9", 85.0, 215.0], ["M9", 85.0, 217.0], ["M9", 85.0, 219.0], ["M9", 85.0, 221.0], ["M9", 85.0, 255.0], ["M9", 85.0, 257.0], ["M9", 85.0, 259.0], ["M9", 85.0, 261.0], ["M9", 85.0, 295.0], ["M9", 85.0, 297.0], ["M9", 85.0, 299.0], ["M9", 85.0, 301.0], ["M9", 125.0, 15.0], ["M9", 125.0, 17.0], ["M9", 125.0, 19.0], ["M9", 125.0, 21.0], ["M9", 125.0, 55.0], ["M9", 125.0, 57.0], ["M9", 125.0, 59.0], ["M9", 125.0, 61.0], ["M9", 125.0, 95.0], ["M9", 125.0, 97.0], ["M9", 125.0, 99.0], ["M9", 125.0, 101.0], ["M9", 125.0, 135.0], ["M9", 125.0, 137.0], ["M9", 125.0, 139.0], ["M9", 125.0, 141.0], ["M9", 125.0, 175.0], ["M9", 125.0, 177.0], ["M9", 125.0, 179.0], ["M9", 125.0, 181.0], ["M9", 125.0, 215.0], ["M9", 125.0, 217.0], ["M9", 125.0, 219.0], ["M9", 125.0, 221.0], ["M9", 125.0, 255.0], ["M9", 125.0, 257.0], ["M9", 125.0, 259.0], ["M9", 125.0, 261.0], ["M9", 125.0, 295.0], ["M9", 125.0, 297.0], ["M9", 125.0, 299.0], ["M9", 125.0, 301.0], ["M9", 165.0, 15.0], ["M9", 165.0, 17.0], ["M9", 165.0, 19.0], ["M9", 165.0, 21.0], ["M9", 165.0, 55.0], ["M9", 165.0, 57.0], ["M9", 165.0, 59.0], ["M9", 165.0, 61.0], ["M9", 165.0, 95.0], ["M9", 165.0, 97.0], ["M9", 165.0, 99.0], ["M9", 165.0, 101.0], ["M9", 165.0, 135.0], ["M9", 165.0, 137.0], ["M9", 165.0, 139.0], ["M9", 165.0, 141.0], ["M9", 165.0, 175.0], ["M9", 165.0, 177.0], ["M9", 165.0, 179.0], ["M9", 165.0, 181.0], ["M9", 165.0, 215.0], ["M9", 165.0, 217.0], ["M9", 165.0, 219.0], ["M9", 165.0, 221.0], ["M9", 165.0, 255.0], ["M9", 165.0, 257.0], ["M9", 165.0, 259.0], ["M9", 165.0, 261.0], ["M9", 165.0, 295.0], ["M9", 165.0, 297.0], ["M9", 165.0, 299.0], ["M9", 165.0, 301.0], ["M9", 205.0, 15.0], ["M9", 205.0, 17.0], ["M9", 205.0, 19.0], ["M9", 205.0, 21.0], ["M9", 205.0, 55.0], ["M9", 205.0, 57.0], ["M9", 205.0, 59.0], ["M9", 205.0, 61.0], ["M9", 205.0, 95.0], ["M9", 205.0, 97.0], ["M9", 205.0, 99.0], ["M9", 205.0, 101.0], ["M9", 205.0, 135.0], ["M9", 205.0, 137.0], ["M9", 205.0, 139.0], ["M9", 205.0, 141.0], ["M9", 205.0, 175.0], ["M9", 205.0, 177.0], ["M9", 205.0, 179.0], ["M9", 205.0, 181.0], ["M9", 205.0, 215.0], ["M9", 205.0, 217.0], ["M9", 205.0, 219.0], ["M9", 205.0, 221.0], ["M9", 205.0, 255.0], ["M9", 205.0, 257.0], ["M9", 205.0, 259.0], ["M9", 205.0, 261.0], ["M9", 205.0, 295.0], ["M9", 205.0, 297.0], ["M9", 205.0, 299.0], ["M9", 205.0, 301.0], ["M9", 245.0, 15.0], ["M9", 245.0, 17.0], ["M9", 245.0, 19.0], ["M9", 245.0, 21.0], ["M9", 245.0, 55.0], ["M9", 245.0, 57.0], ["M9", 245.0, 59.0], ["M9", 245.0, 61.0], ["M9", 245.0, 95.0], ["M9", 245.0, 97.0], ["M9", 245.0, 99.0], ["M9", 245.0, 101.0], ["M9", 245.0, 135.0], ["M9", 245.0, 137.0], ["M9", 245.0, 139.0], ["M9", 245.0, 141.0], ["M9", 245.0, 175.0], ["M9", 245.0, 177.0], ["M9", 245.0, 179.0], ["M9", 245.0, 181.0], ["M9", 245.0, 215.0], ["M9", 245.0, 217.0], ["M9", 245.0, 219.0], ["M9", 245.0, 221.0], ["M9", 245.0, 255.0], ["M9", 245.0, 257.0], ["M9", 245.0, 259.0], ["M9", 245.0, 261.0], ["M9", 245.0, 295.0], ["M9", 245.0, 297.0], ["M9", 245.0, 299.0], ["M9", 245.0, 301.0], ["M9", 285.0, 15.0], ["M9", 285.0, 17.0], ["M9", 285.0, 19.0], ["M9", 285.0, 21.0], ["M9", 285.0, 55.0], ["M9", 285.0, 57.0], ["M9", 285.0, 59.0], ["M9", 285.0, 61.0], ["M9", 285.0, 95.0], ["M9", 285.0, 97.0], ["M9", 285.0, 99.0], ["M9", 285.0, 101.0], ["M9", 285.0, 135.0], ["M9", 285.0, 137.0], ["M9", 285.0, 139.0], ["M9", 285.0, 141.0], ["M9", 285.0, 175.0], ["M9", 285.0, 177.0], ["M9", 285.0, 179.0], ["M9", 285.0, 181.0], ["M9", 285.0, 215.0], ["M9", 285.0, 217.0], ["M9", 285.0, 219.0], ["M9", 285.0, 221.0], ["M9", 285.0, 255.0], ["M9", 285.0, 257.0], ["M9", 285.0, 259.0], ["M9", 285.0, 261.0], ["M9", 285.0, 295.0], ["M9", 285.0, 297.0], ["M9", 285.0, 299.0], ["M9", 285.0, 301.0], ["M9", 325.0, 15.0], ["M9", 325.0, 17.0], ["M9", 325.0, 19.0], ["M9", 325.0, 21.0], ["M9", 325.0, 55.0], ["M9", 325.0, 57.0], ["M9", 325.0, 59.0], ["M9", 325.0, 61.0], ["M9", 325.0, 95.0], ["M9", 325.0, 97.0], ["M9", 325.0, 99.0], ["M9", 325.0, 101.0], ["M9", 325.0, 135.0], ["M9", 325.0, 137.0], ["M9", 325.0, 139.0], ["M9", 325.0, 141.0], ["M9", 325.0, 175.0], ["M9", 325.0, 177.0], ["M9", 325.0, 179.0], ["M9", 325.0, 181.0], ["M9", 325.0, 215.0], ["M9", 325.0, 217.0], ["M9", 325.0, 219.0], ["M9", 325.0, 221.0], ["M9", 325.0, 255.0], ["M9", 325.0, 257.0], ["M9", 325.0, 259.0], ["M9", 325.0, 261.0], ["M9", 325.0, 295.0], ["M9", 325.0, 297.0], ["M9", 325.0, 299.0], ["M9", 325.0, 301.0], ["M9", 365.0, 15.0], ["M9", 365.0, 17.0], ["M9", 365.0, 19.0], ["M9", 365.0, 21.0], ["M9", 365.0, 55.0], ["M9", 365.0, 57.0], ["M9", 365.0, 59.0], ["M9", 365.0, 61.0], ["M9", 365.0, 95.0], ["M9", 365.0, 97.0], ["M9", 365.0, 99.0], ["M9", 365.0, 101.0], ["M9", 365.0, 135.0], ["M9", 365.0, 137.0], ["M9", 365.0, 139.0], ["M9", 365.0, 141.0], ["M9", 365.0, 175.0], ["M9", 365.0, 177.0], ["M9", 365.0, 179.0], ["M9", 365.0, 181.0], ["M9", 365.0, 215.0], ["M9", 365.0, 217.0], ["M9", 365.0, 219.0], ["M9", 365.0, 221.0], ["M9", 365.0, 255.0], ["M9", 365.0, 257.0], ["M9", 365.0, 259.0], ["M9", 365.0, 261.0], ["M9", 365.0, 295.0], ["M9", 365.0, 297.0], ["M9", 365.0, 299.0], ["M9", 365.0, 301.0], ["M9", 405.0, 15.0], ["M9", 405.0, 17.0], ["M9", 405.0, 19.0], ["M9", 405.0, 21.0], ["M9", 405.0, 55.0], ["M9", 405.0, 57.0], ["M9", 405.0, 59.0], ["M9", 405.0, 61.0], ["M9", 405.0, 95.0], ["M9", 405.0, 97.0], ["M9", 405.0, 99.0], ["M9", 405.0, 101.0], ["M9", 405.0, 135.0], ["M9", 405.0, 137.0], ["M9", 405.0, 139.0], ["M9", 405.0, 141.0], ["M9", 405.0, 175.0], ["M9", 405.0, 177.0], ["M9", 405.0, 179.0], ["M9", 405.0, 181.0], ["M9", 405.0, 215.0], ["M9", 405.0, 217.0], ["M9", 405.0, 219.0], ["M9", 405.0, 221.0], ["M9", 405.0, 255.0], ["M9", 405.0, 257.0], ["M9", 405.0, 259.0], ["M9", 405.0, 261.0], ["M9", 405.0, 295.0], ["M9", 405.0, 297.0], ["M9", 405.0, 299.0], ["M9", 405.0, 301.0], ["M9", 445.0, 15.0], ["M9", 445.0, 17.0], ["M9", 445.0, 19.0], ["M9", 445.0, 21.0], ["M9", 445.0, 55.0], ["M9", 445.0, 57.0], ["M9", 445.0, 59.0], ["M9", 445.0, 61.0], ["M9", 445.0, 95.0], ["M9", 445.0, 97.0], ["M9", 445.0, 99.0], ["M9", 445.0, 101.0], ["M9", 445.0, 135.0], ["M9", 445.0, 137.0], ["M9", 445.0, 139.0], ["M9", 445.0, 141.0], ["M9", 445.0, 175.0], ["M9", 445.0, 177.0], ["M9", 445.0, 179.0], ["M9", 445.0, 181.0], ["M9", 445.0, 215.0], ["M9", 445.0, 217.0], ["M9", 445.0, 219.0], ["M9", 445.0, 221.0], ["M9", 445.0, 255.0], ["M9", 445.0, 257.0], ["M9", 445.0, 259.0], ["M9", 445.0, 261.0], ["M9", 445.0, 295.0], ["M9", 445.0, 297.0], ["M9", 445.0, 299.0], ["M9", 445.0, 301.0], ["M9", 485.0, 15.0], ["M9", 485.0, 17.0], ["M9", 485.0, 19.0], ["M9", 485.0, 21.0], ["M9", 485.0, 55.0], ["M9", 485.0, 57.0], ["M9", 485.0, 59.0], ["M9", 485.0, 61.0], ["M9", 485.0, 95.0], ["M9", 485.0, 97.0], ["M9", 485.0, 99.0], ["M9", 485.0, 101.0], ["M9", 485.0, 135.0], ["M9", 485.0, 137.0], ["M9", 485.0, 139.0], ["M9", 485.0, 141.0], ["M9", 485.0, 175.0], ["M9", 485.0, 177.0], ["M9", 485.0, 179.0], ["M9", 485.0, 181.0], ["M9", 485.0, 215.0], ["M9", 485.0, 217.0], ["M9", 485.0, 219.0], ["M9", 485.0, 221.0], ["M9", 485.0, 255.0], ["M9", 485.0, 257.0], ["M9", 485.0, 259.0], ["M9", 485.0, 261.0], ["M9", 485.0, 295.0], ["M9", 485.0, 297.0], ["M9", 485.0, 299.0], ["M9", 485.0, 301.0], ["M9", 525.0, 15.0], ["M9", 525.0, 17.0], ["M9", 525.0, 19.0], ["M9", 525.0, 21.0], ["M9", 525.0, 55.0], ["M9", 525.0, 57.0], ["M9", 525.0, 59.0], ["M9", 525.0, 61.0], ["M9", 525.0, 95.0], ["M9", 525.0, 97.0], ["M9", 525.0, 99.0], ["M9", 525.0, 101.0], ["M9", 525.0, 135.0], ["M9", 525.0, 137.0], ["M9", 525.0, 139.0], ["M9", 525.0, 141.0], ["M9", 525.0, 175.0], ["M9", 525.0, 177.0], ["M9", 525.0, 179.0], ["M9", 525.0, 181.0], ["M9", 525.0, 215.0], ["M9", 525.0, 217.0], ["M9", 525.0, 219.0], ["M9", 525.0, 221.0], ["M9", 525.0, 255.0], ["M9", 525.0, 257.0], ["M9", 525.0, 259.0], ["M9", 525.0, 261.0], ["M9", 525.0, 295.0], ["M9", 525.0, 297.0], ["M9", 525.0, 299.0], ["M9", 525.0, 301.0], ["M9", 565.0, 15.0], ["M9", 565.0, 17.0], ["M9", 565.0, 19.0], ["M9", 565.0, 21.0], ["M9", 565.0, 55.0], ["M9", 565.0, 57.0], ["M9", 565.0, 59.0], ["M9", 565.0, 61.0], ["M9", 565.0, 95.0], ["M9", 565.0, 97.0], ["M9", 565.0, 99.0], ["M9", 565.0, 101.0], ["M9", 565.0, 135.0], ["M9", 565.0, 137.0], ["M9", 565.0, 139.0], ["M9", 565.0, 141.0], ["M9", 565.0, 175.0], ["M9", 565.0, 177.0], ["M9", 565.0, 179.0], ["M9", 565.0, 181.0], ["M9", 565.0, 215.0], ["M9", 565.0, 217.0], ["M9", 565.0, 219.0], ["M9", 565.0, 221.0], ["M9", 565.0, 255.0], ["M9", 565.0, 257.0], ["M9", 565.0, 259.0], ["M9", 565.0, 261.0], ["M9", 565.0, 295.0], ["M9", 565.0, 297.0], ["M9", 565.0, 299.0], ["M9", 565.0, 301.0], ["M9", 605.0, 15.0], ["M9", 605.0, 17.0], ["M9", 605.0, 19.0], ["M9", 605.0, 21.0], ["M9", 605.0, 55.0], ["M9", 605.0, 57.0], ["M9", 605.0, 59.0], ["M9", 605.0, 61.0], ["M9", 605.0, 95.0], ["M9", 605.0, 97.0], ["M9", 605.0, 99.0], ["M9", 605.0, 101.0], ["M9", 605.0, 135.0], ["M9", 605.0, 137.0], ["M9", 605.0, 139.0], ["M9", 605.0, 141.0], ["M9", 605.0, 175.0], ["M9", 605.0, 177.0], ["M9", 605.0, 179.0], ["M9", 605.0, 181.0], ["M9", 605.0, 215.0], ["M9", 605.0, 217.0], ["M9", 605.0, 219.0], ["M9", 605.0, 221.0], ["M9", 605.0, 255.0], ["M9", 605.0, 257.0], ["M9", 605.0, 259.0], ["M9", 605.0, 261.0], ["M9", 605.0, 295.0], ["M9", 605.0, 297.0], ["M9", 605.0, 299.0], ["M9", 605.0, 301.0]]
sources.VSS = [["M9", 25.0, 15.0], ["M9", 25.0, 17.0], ["M9", 25.0, 19.0], ["M9", 25.0, 21.0], ["M9", 25.0, 55.0], ["M9", 25.0, 57.0], ["M9", 25.0, 59.0], ["M9", 25.0, 61.0], ["M9", 25.0, 95.0], ["M9", 25.0, 97.0], ["M9", 25.0, 99.0], ["M9", 25.0, 101.0], ["M9", 25.0, 135.0], ["M9", 25.0, 137.0], ["M9", 25.0, 139.0], ["M9", 25.0, 141.0], ["M9", 25.0, 175.0], ["M9", 25.0, 177.0], ["M9", 25.0, 179.0], ["M9", 25.0, 181.0], ["M9", 25.0, 215.0], ["M9", 25.0, 217.0], ["M9", 25.0, 219.0], ["M9", 25.0, 221.0], ["M9", 25.0, 255.0], ["M9", 25.0, 257.0], ["M9", 25.0, 259.0], ["M9", 25.0, 261.0], ["M9", 25.0, 295.0], ["M9", 25.0, 297.0], ["M9", 25.0, 299.0], ["M9", 25.0, 301.0], ["M9", 65.0, 15.0], ["M9", 65.0, 17.0], ["M9", 65.0, 19.0], ["M9", 65.0, 21.0], ["M9", 65.0, 55.0], ["M9", 65.0, 57.0], ["M9", 65.0, 59.0], ["M9", 65.0, 61.0], ["M9", 65.0, 95.0], ["M9", 65.0, 97.0], ["M9", 65.0, 99.0], ["M9", 65.0, 101.0], ["M9", 65.0, 135.0], ["M9", 65.0, 137.0], ["M9", 65.0, 139.0], ["M9", 65.0, 141.0], ["M9", 65.0, 175.0], ["M9", 65.0, 177.0], ["M9", 65.0, 179.0], ["M9", 65.0, 181.0], ["M9", 65.0, 215.0], ["M9", 65.0, 217.0], ["M9", 65.0, 219.0], ["M9", 65.0, 221.0], ["M9", 65.0, 255.0], ["M9", 65.0, 257.0], ["M9", 65.0, 259.0], ["M9", 65.0, 261.0], ["M9", 65.0, 295.0], ["M9", 65.0, 297.0], ["M9", 65.0, 299.0], ["M9", 65.0, 301.0], ["M9", 105.0, 15.0], ["M9", 105.0, 17.0], ["M9", 105.0, 19.0], ["M9", 105.0, 21.0], ["M9", 105.0, 55.0], ["M9", 105.0, 57.0], ["M9", 105.0, 59.0], ["M9", 105.0, 61.0], ["M9", 105.0, 95.0], ["M9", 105.0, 97.0], ["M9", 105.0, 99.0], ["M9", 105.0, 101.0], ["M9", 105.0, 135.0], ["M9", 105.0, 137.0], ["M9", 105.0, 139.0], ["M9", 105.0, 141.0], ["M9", 105.0, 175.0], ["M9", 105.0, 177.0], ["M9", 105.0, 179.0], ["M9", 105.0, 181.0], ["M9", 105.0, 215.0], ["M9", 105.0, 217.0], ["M9", 105.0, 219.0], ["M9", 105.0, 221.0], ["M9", 105.0, 255.0], ["M9", 105.0, 257.0], ["M9", 105.0, 259.0], ["M9", 105.0, 261.0], ["M9", 105.0, 295.0], ["M9", 105.0, 297.0], ["M9", 105.0, 299.0], ["M9", 105.0, 301.0], ["M9", 145.0, 15.0], ["M9", 145.0, 17.0], ["M9", 145.0, 19.0], ["M9", 145.0, 21.0], ["M9", 145.0, 55.0], ["M9", 145.0, 57.0], ["M9", 145.0, 59.0], ["M9", 145.0, 61.0], ["M9", 145.0, 95.0], ["M9", 145.0, 97.0], ["M9", 145.0, 99.0], ["M9", 145.0, 101.0], ["M9", 145.0, 135.0], ["M9", 145.0, 137.0], ["M9", 145.0, 139.0], ["M9", 145.0, 141.0], ["M9", 145.0, 175.0], ["M9", 145.0, 177.0], ["M9", 145.0, 179.0], ["M9", 145.0, 181.0], ["M9", 145.0, 215.0], ["M9", 145.0, 217.0], ["M9", 145.0, 219.0], ["M9", 145.0, 221.0], ["M9", 145.0, 255.0], ["M9", 145.0, 257.0], ["M9", 145.0, 259.0], ["M9", 145.0, 261.0], ["M9", 145.0, 295.0], ["M9", 145.0, 297.0], ["M9", 145.0, 299.0], ["M9", 145.0, 301.0], ["M9", 185.0, 15.0], ["M9", 185.0, 17.0], ["M9", 185.0, 19.0], ["M9", 185.0, 21.0], ["M9", 185.0, 55.0], ["M9", 185.0, 57.0], ["M9", 185.0, 59.0], ["M9", 185.0, 61.0], ["M9", 185.0, 95.0], ["M9", 185.0, 97.0], ["M9", 185.0, 99.0], ["M9", 185.0, 101.0], ["M9", 185.0, 135.0], ["M9", 185.0, 137.0], ["M9", 185.0, 139.0], ["M9", 185.0, 141.0], ["M9", 185.0, 175.0], ["M9", 185.0, 177.0], ["M9", 185.0, 179.0], ["M9", 185.0, 181.0], ["M9", 185.0, 215.0], ["M9", 185.0, 217.0], ["M9", 185.0, 219.0], ["M9", 185.0, 221.0], ["M9", 185.0, 255.0], ["M9", 185.0, 257.0], ["M9", 185.0, 259.0], ["M9", 185.0, 261.0], ["M9", 185.0, 295.0], ["M9", 185.0, 297.0], ["M9", 185.0, 299.0], ["M9", 185.0, 301.0], ["M9", 225.0, 15.0], ["M9", 225.0, 17.0], ["M9", 225.0, 19.0], ["M9", 225.0, 21.0], ["M9", 225.0, 55.0], ["M9", 225.0, 57.0], ["M9", 225.0, 59.0], ["M9", 225.0, 61.0], ["M9", 225.0, 95.0], ["M9", 225.0, 97.0], ["M9", 225.0, 99.0], ["M9", 225.0, 101.0], ["M9", 225.0, 135.0], ["M9", 225.0, 137.0], ["M9", 225.0, 139.0], ["M9", 225.0, 141.0], ["M9", 225.0, 175.0], ["M9", 225.0, 177.0], ["M9", 225.0, 179.0], ["M9", 225.0, 181.0], ["M9", 225.0, 215.0], ["M9", 225.0, 217.0], ["M9", 225.0, 219.0], ["M9", 225.0, 221.0], ["M9", 225.0, 255.0], ["M9", 225.0, 257.0], ["M9", 225.0, 259.0], ["M9", 225.0, 261.0], ["M9", 225.0, 295.0], ["M9", 225.0, 297.0], ["M9", 225.0, 299.0], ["M9", 225.0, 301.0], ["M9", 265.0, 15.0], ["M9", 265.0, 17.0], ["M9", 265.0, 19.0], ["M9", 265.0, 21.0], ["M9", 265.0, 55.0], ["M9", 265.0, 57.0], ["M9", 265.0, 59.0], ["M9", 265.0, 61.0], ["M9", 265.0, 95.0], ["M9", 265.0, 97.0], ["M9", 265.0, 99.0], ["M9", 265.0, 101.0], ["M9", 265.0, 135.0], ["M9", 265.0, 137.0], ["M9", 265.0, 139.0], ["M9", 265.0, 141.0], ["M9", 265.0, 175.0], ["M9", 265.0, 177.0], ["M9", 265.0, 179.0], ["M9", 265.0, 181.0], ["M9", 265.0, 215.0], ["M9", 265.0, 217.0], ["M9", 265.0, 219.0], ["M9", 265.0, 221.0], ["M9", 265.0, 255.0], ["M9", 265.0, 257.0], ["M9", 265.0, 259.0], ["M9", 265.0, 261.0], ["M9", 265.0, 295.0], ["M9", 265.0, 297.0], ["M9", 265.0, 299.0], ["M9", 265.0, 301.0], ["M9", 305.0, 15.0], ["M9", 305.0, 17.0], ["M9", 305.0, 19.0], ["M9", 305.0, 21.0], ["M9", 305.0, 55.0], ["M9", 305.0, 57.0], ["M9", 305.0, 59.0], ["M9", 305.0, 61.0], ["M9", 305.0, 95.0], ["M9", 305.0, 97.0], ["M9", 305.0, 99.0], ["M9", 305.0, 101.0], ["M9", 305.0, 135.0], ["M9", 305.0, 137.0], ["M9", 305.0, 139.0], ["M9", 305.0, 141.0], ["M9", 305.0, 175.0], ["M9", 305.0, 177.0], ["M9", 305.0, 179.0], ["M9", 305.0, 181.0], ["M9", 305.0, 215.0], ["M9", 305.0, 217.0], ["M9", 305.0, 219.0], ["M9", 305.0, 221.0], ["M9", 305.0, 255.0], ["M9", 305.0, 257.0], ["M9", 305.0, 259.0], ["M9", 305.0, 261.0], ["M9", 305.0, 295.0], ["M9", 305.0, 297.0], ["M9", 305.0, 299.0], ["M9", 305.0, 301.0], ["M9", 345.0, 15.0], ["M9", 345.0, 17.0], ["M9", 345.0, 19.0], ["M9", 345.0, 21.0], ["M9", 345.0, 55.0], ["M9", 345.0, 57.0], ["M9", 345.0, 59.0], ["M9", 345.0, 61.0], ["M9", 345.0, 95.0], ["M9", 345.0, 97.0], ["M9", 345.0, 99.0], ["M9", 345.0, 101.0], ["M9", 345.0, 135.0], ["M9", 345.0, 137.0], ["M9", 345.0, 139.0], ["M9", 345.0, 141.0], ["M9", 345.0, 175.0], ["M9", 345.0, 177.0], ["M9", 345.0, 179.0], ["M9", 345.0, 181.0], ["M9", 345.0, 215.0], ["M9", 345.0, 217.0], ["M9", 345.0, 219.0], ["M9", 345.0, 221.0], ["M9", 345.0, 255.0], ["M9", 345.0, 257.0], ["M9", 345.0, 259.0], ["M9", 345.0, 261.0], ["M9", 345.0, 295.0], ["M9", 345.0, 297.0], ["M9", 345.0, 299.0], ["M9", 345.0, 301.0], ["M9", 385.0, 15.0], ["M9", 385.0, 17.0], ["M9", 385.0, 19.0], ["M9", 385.0, 21.0], ["M9", 385.0, 55.0], ["M9", 385.0, 57.0], ["M9", 385.0, 59.0], ["M9", 385.0, 61.0], ["M9", 385.0, 95.0], ["M9", 385.0, 97.0], ["M9", 385.0, 99.0], ["M9", 385.0, 101.0], ["M9", 385.0, 135.0], ["M9", 385.0, 137.0], ["M9", 385.0, 139.0], ["M9", 385.0, 141.0], ["M9", 385.0, 175.0], ["M9", 385.0, 177.0], ["M9", 385.0, 179.0], ["M9", 385.0, 181.0], ["M9", 385.0, 215.0], ["M9", 385.0, 217.0], ["M9", 385.0, 219.0], ["M9", 385.0, 221.0], ["M9", 385.0, 255.0], ["M9", 385.0, 257.0], ["M9", 385.0, 259.0], ["M9", 385.0, 261.0], ["M9", 385.0, 295.0], ["M9", 385.0, 297.0], ["M9", 385.0, 299.0], ["M9", 385.0, 301.0], ["M9", 425.0, 15.0], ["M9", 425.0, 17.0], ["M9", 425.0, 19.0], ["M9", 425.0, 21.0], ["M9", 425.0, 55.0], ["M9", 425.0, 57.0], ["M9", 425.0, 59.0], ["M9", 425.0, 61.0], ["M9", 425.0, 95.0], ["M9", 425.0, 97.0], ["M9", 425.0, 99.0], ["M9", 425.0, 101.0], ["M9", 425.0, 135.0], ["M9", 425.0, 137.0], ["M9", 425.0, 139.0], ["M9", 425.0, 141.0], ["M9", 425.0, 175.0], ["M9", 425.0, 177.0], ["M9", 425.0, 179.0], ["M9", 425.0, 181.0], ["M9", 425.0, 215.0], ["M9", 425.0, 217.0], ["M9", 425.0, 219.0], ["M9", 425.0, 221.0], ["M9", 425.0, 255.0], ["M9", 425.0, 257.0], ["M9", 425.0, 259.0], ["M9", 425.0, 261.0], ["M9", 425.0, 295.0], ["M9", 425.0, 297.0], ["M9", 425.0, 299.0], ["M9", 425.0, 301.0], ["M9", 465.0, 15.0], ["M9", 465.0, 17.0], ["M9", 465.0, 19.0], ["M9", 465.0, 21.0], ["M9", 465.0, 55.0], ["M9", 465.0, 57.0], ["M9", 465.0, 59.0], ["M9", 465.0, 61.0], ["M9", 465.0, 95.0], ["M9", 465.0, 97.0], ["M9", 465.0, 99.0], ["M9", 465.0, 101.0], ["M9", 465.0, 135.0], ["M9", 465.0, 137.0], ["M9", 465.0, 139.0], ["M9", 465.0, 141.0], ["M9", 465.0, 175.0], ["M9", 465.0, 177.0], ["M9", 465.0, 179.0], ["M9", 465.0, 181.0], ["M9", 465.0, 215.0], ["M9", 465.0, 217.0], ["M9", 465.0, 219.0], ["M9", 465.0, 221.0], ["M9", 465.0, 255.0], ["M9", 465.0, 257.0], ["M9", 465.0, 259.0], ["M9", 465.0, 261.0], ["M9", 465.0, 295.0], ["M9", 465.0, 297.0], ["M9", 465.0, 299.0], ["M9", 465.0, 301.0], ["M9", 505.0, 15.0], ["M9", 505.0, 17.0], ["M9", 505.0, 19.0], ["M9", 505.0, 21.0], ["M9", 505.0, 55.0], ["M9", 505.0, 57.0], ["M9", 505.0, 59.0], ["M9", 505.0, 61.0], ["M9", 505.0, 95.0], ["M9", 505.0, 97.0], ["M9", 505.0, 99.0], ["M9", 505.0, 101.0], ["M9", 505.0, 135.0], ["M9", 505.0, 137.0], ["M9", 505.0, 139.0], ["M9", 505.0, 141.0], ["M9", 505.0, 175.0], ["M9", 505.0, 177.0], ["M9", 505.0, 179.0], ["M9", 505.0, 181.0], ["M9", 505.0, 215.0], ["M9", 505.0, 217.0], ["M9", 505.0, 219.0], ["M9", 505.0, 221.0], ["M9", 505.0, 255.0], ["M9", 505.0, 257.0], ["M9", 505.0, 259.0], ["M9", 505.0, 261.0], ["M9", 505.0, 295.0], ["M9", 505.0, 297.0], ["M9", 505.0, 299.0], ["M9", 505.0, 301.0], ["M9", 545.0, 15.0], ["M9", 545.0, 17.0], ["M9", 545.0, 19.0], ["M9", 545.0, 21.0], ["M9", 545.0, 55.0], ["M9", 545.0, 57.0], ["M9", 545.0, 59.0], ["M9", 545.0, 61.0], ["M9", 545.0, 95.0], ["M9", 545.0, 97.0], ["M9", 545.0, 99.0], ["M9", 545.0, 101.0], ["M9", 545.0, 135.0], ["M9", 545.0, 137.0], ["M9", 545.0, 139.0], ["M9", 545.0, 141.0], ["M9", 545.0, 175.0], ["M9", 545.0, 177.0], ["M9", 545.0, 179.0], ["M9", 545.0, 181.0], ["M9", 545.0, 215.0], ["M9", 545.0, 217.0], ["M9", 545.0, 219.0], ["M9", 545.0, 221.0], ["M9", 545.0, 255.0], ["M9", 545.0, 257.0], ["M9", 545.0, 259.0], ["M9", 545.0, 261.0], ["M9", 545.0, 295.0], ["M9", 545.0, 297.0], ["M9", 545.0, 299.0], ["M9", 545.0, 301.0], ["M9", 585.0, 15.0], ["M9", 585.0, 17.0], ["M9", 585.0, 19.0], ["M9", 585.0, 21.0], ["M9", 585.0, 55.0], ["M9", 585.0, 57.0], ["M9", 585.0, 59.0], ["M9", 585.0, 61.0], ["M9", 585.0, 95.0], ["M9", 585.0, 97.0], ["M9", 585.0, 99.0], ["M9", 585.0, 101.0], ["M9", 585.0, 135.0], ["M9", 585.0, 137.0], ["M9", 585.0, 139.0], ["M9", 585.0, 141.0], ["M9", 585.0, 175.0], ["M9", 585.0, 177.0], ["M9", 585.0, 179.0], ["M9", 585.0, 181.0], ["M9", 585.0, 215.0], ["M9", 585.0, 217.0], ["M9", 585.0, 219.0], ["M9", 585.0, 221.0], ["M9", 585.0, 255.0], ["M9", 585.0, 257.0], ["M9", 585.0, 259.0], ["M9", 585.0, 261.0], ["M9", 585.0, 295.0], ["M9", 585.0, 297.0], ["M9", 585.0, 299.0], ["M9", 585.0, 301.0], ["M9", 625.0, 15.0], ["M9", 625.0, 17.0], ["M9", 625.0, 19.0], ["M9", 625.0, 21.0], ["M9", 625.0, 55.0], ["M9", 625.0, 57.0], ["M9", 625.0, 59.0], ["M9", 625.0, 61.0], ["M9", 625.0, 95.0], ["M9", 625.0, 97.0], ["M9", 625.0, 99.0], ["M9", 625.0, 101.0], ["M9", 625.0, 135.0], ["M9", 625.0, 137.0], ["M9", 625.0, 139.0], ["M9", 625.0, 141.0], ["M9", 625.0, 175.0], ["M9", 625.0, 177.0], ["M9", 625.0, 179.0], ["M9", 625.0, 181.0], ["M9", 625.0, 215.0], ["M9", 625.0, 217.0], ["M9", 625.0, 219.0], ["M9", 625.0, 221.0], ["M9", 625.0, 255.0], ["M9", 625.0, 257.0], ["M9", 625.0, 259.0], ["M9", 625.0, 261.0], ["M9", 625.0, 295.0], ["M9", 625.0, 297.0], ["M9", 625.0, 299.0], ["M9", 625.0, 301.0]]
