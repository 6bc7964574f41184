read_slang --top smb_input_buffer_proof --no-implicit-memories -F files.f

# The distributor's own credit checks cover all sixteen lanes, of which only
# lane 0 is kept, so they are dropped and lane 0's bound is asserted here.
select -assert-count 17 t:$check a:src=*smb_distributor.sv* %i
chformal -remove t:$check a:src=*smb_distributor.sv* %i

# OTHER LANES AND THE CHAINS
# Their outputs into the kept logic take any value in any cycle.
cutpoint w:u_top.u_pair1.crd_return w:u_top.u_pair1.sts_done
cutpoint w:u_top.u_pair2.crd_return w:u_top.u_pair2.sts_done
cutpoint w:u_top.u_pair3.crd_return w:u_top.u_pair3.sts_done
cutpoint w:u_top.u_pair4.crd_return w:u_top.u_pair4.sts_done
cutpoint w:u_top.u_pair5.crd_return w:u_top.u_pair5.sts_done
cutpoint w:u_top.u_pair6.crd_return w:u_top.u_pair6.sts_done
cutpoint w:u_top.u_pair7.crd_return w:u_top.u_pair7.sts_done
cutpoint w:u_top.u_pair0.u_lane1.crd_return w:u_top.u_pair0.u_lane1.sts_done
cutpoint w:u_top.u_pair0.u_stage.lane0_col_take w:u_top.u_pair0.u_stage.lane0_cnt_ready

# MEMORIES AND PLL
# Read data and lock are free.
cutpoint t:fakeram_256x64 t:fakeregfile_128x64 t:fakeregfile_64x64 t:smb_pll

# CORE CLOCK
# The solver needs the clock at a port, so the test clock mux is replaced
# by the wrapper's clock input, test mode being off.
delete t:AO22x2_ASAP7_75t_R
connect -set u_top.core_clk clk
opt_clean
select -assert-none t:fakeram_256x64 t:fakeregfile_128x64 t:fakeregfile_64x64 t:smb_pll t:AO22x2_ASAP7_75t_R
stat
write_rtlil cut.il
