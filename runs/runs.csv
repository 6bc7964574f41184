run,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,cells,commit
pair_synth_1,smb_lane_pair,synthesis,-200.8,-168242.5,,,,9224.5,18224,ae830af
pair_place_1,smb_lane_pair,placement,69.7,0,-23.1,0.098,,9986.5,21031,ae830af
pair_place_2,smb_lane_pair,placement,80.6,0,0.8,0.100,,9985.1,20736,76eac6e
pair_early_1,smb_lane_pair,early sign-off,,,,,,,,76eac6e
pair_place_3,smb_lane_pair,placement,84.1,0,2.1,0.10,,10070.3,21394,3c5a50c
top_place_1,fathom_smb,placement,-216.2,-41848.4,-6.7,,,166057,,c2312fa
top_place_2,fathom_smb,placement,-267.2,-85686.1,-5.8,,,165723,38708,c2312fa
top_early_1,fathom_smb,early sign-off,,,,,,,,b048507
top_place_3,fathom_smb,placement,108.1,0,-6.9,0.097,,164577,29162,beb5756
top_early_2,fathom_smb,early sign-off,,,,,,,,0445a6c
pair_cts_1,smb_lane_pair,clock tree,36.5,0,10.0,,,10205,,d9d9a7e
pair_route_1,smb_lane_pair,detailed route,48.3,0,10.0,0,14,10291,,5098d6f
pair_signoff_1,smb_lane_pair,sign-off,62.6,0,3.8,0,0,10278,24228,d9d9a7e
pair_signoff_2,smb_lane_pair,sign-off,72.6,0,13.1,0,0,10241,23683,41bf329
top_place_4,fathom_smb,placement,107.2,0,-6.5,0.097,,164464,27881,b14b4cf
pair_signoff_3,smb_lane_pair,sign-off,70.2,0,13.1,0,0,10242,23696,a336baf
pair_sizing_1,smb_lane_pair,detailed route,55.0,0,13.3,2,0,10071,20354,613a7f0
pair_signoff_4,smb_lane_pair,sign-off,81.0,0,13.2,0,0,10071,22457,613a7f0
top_cts_1,fathom_smb,clock tree,70.3,0,10.0,,,164740,30481,a9e0a9c
top_grt_1,fathom_smb,global route,,,,1735,,164740,30481,a9e0a9c
top_grt_2,fathom_smb,global route,-145.0,-649.7,10.2,0,,165235,37142,6cf6bc3
top_route_1,fathom_smb,detailed route,,,,0,48369,165235,37142,6cf6bc3
top_signoff_1,fathom_smb,sign-off,-89.8,-189.8,9.2,0,,165235,37142,6cf6bc3
flat_cts_1,both levels,flat timing on the top's clock tree,41.8,0,-2.4,,,,,dab9f1c
flat_cts_2,both levels,flat timing on the top's clock tree,30.0,0,-0.2,,,,,fa724be
flat_signoff_1,both levels,flat timing on the first sign-off outputs,-87.8,,,,,,,c36129c
top_grt_3,fathom_smb,global route,26.3,0,10.0,0,,165280,36393,8890c98
top_place_5,fathom_smb,placement,-52.9,-276.2,-9.1,,,164557,29131,2d76abd
top_route_2,fathom_smb,detailed route,21.4,0,11.1,0,0,165345,38106,2d76abd
pair_signoff_5,smb_lane_pair,sign-off,69.4,0,10.1,0,0,10072,,b37f8f8
flat_signoff_2,both levels,flat timing on the second sign-off outputs,32.2,0,10.6,,,,,2d76abd
top_signoff_2,fathom_smb,sign-off,42.8,0,1.3,0,3596,165345,38106,2d76abd
top_route_3,fathom_smb,detailed route,68.2,0,10.4,1,0,165576,37909,865a7f1
top_route_4,fathom_smb,detailed route,70.0,0,10.3,1,0,165577,37935,9b6f497
flat_signoff_3,both levels,flat timing on the fourth sign-off outputs,68.5,0,-23.5,,,,,9b6f497
top_signoff_4,fathom_smb,sign-off,83.4,0,9.6,1,0,165577,37935,9b6f497
top_ir_1,fathom_smb,static IR check (2.65% VDD / 2.85% VSS on top_route_2; 0.82% / 1.30% on top_route_3 and top_route_4),,,,,,,,865a7f1
top_trunk_wide_1,fathom_smb,detailed route with the trunk rule at four times the width (insertion 703.5 ps; taken back),22.1,0,10.0,,0,165576,,35aa823
top_trunk_step_1,fathom_smb,global route stopped with repeaters every 100 um (setup -41.1 ps; taken back),-41.1,,10.0,,,,,35aa823
top_signoff_3,fathom_smb,sign-off (76 V4 and V5 spacing faults),82.8,0,9.7,1,76,165576,37909,865a7f1
top_route_obstructed_1,fathom_smb,detailed route stopped: cut obstructions over the partitions left 45 to 280 markers after 8 minutes (taken back),,,,1,,,,865a7f1
pair_signoff_6,smb_lane_pair,sign-off of the committed state rebuilt in an empty build folder on a new machine (SIGNOFF PASS; same figures as pair_signoff_5),69.4,0,10.1,0,0,10072,,51420a9
top_route_5,fathom_smb,detailed route with the partition trunk and the tree root on SLVT buffers (insertion 578.1 ps),11.0,0,10.2,1,0,165240,,51420a9
top_slack_1,fathom_smb,sign-off's parasitics slack and clocks checks alone on top_route_5 (SIGNOFF PARTIAL),30.2,0,5.0,,,,,51420a9
pair_route_2,smb_lane_pair,detailed route with the clock tree on SLVT buffers (mean register arrival 136.2 ps; latest clock pin 163.7 ps),46.3,0,13.6,,,10006,,28e4397
top_route_6,fathom_smb,detailed route on pair_route_2 with no PLL output buffer and a 35 ps hold margin on the stream outputs (insertion 548.5 ps; skew 63.4 ps FF),17.1,0,10.1,,,165680,,28e4397
top_route_7,fathom_smb,detailed route with the top's tree on SLVT buffers (insertion 539.2 ps; flat setup -0.2 ps at an output),10.7,0,10.0,,,165675,,28e4397
top_route_8,fathom_smb,detailed route with a 20 ps hold margin on the stream outputs (insertion 537.3 ps; flat met),3.9,0,10.0,,,165681,,28e4397
top_route_9,fathom_smb,detailed route with SLVT launch flops on the insert bus (insertion 544.9 ps; flat met),10.9,0,10.3,,,165633,,28e4397
top_route_10,fathom_smb,detailed route with a 25 ps setup margin (insertion 535.9 ps; flat met on the layout's extraction),21.7,0,10.3,1,0,165658,41249,064664f
pair_signoff_7,smb_lane_pair,sign-off with the clock tree on SLVT buffers (SIGNOFF PASS),66.5,0,13.3,0,0,10006,,28e4397
top_ir_2,fathom_smb,static IR check on top_route_10 (0.71% VDD / 1.26% VSS; 0.19% / 0.56% at the PLL pins),,,,,,,,064664f
flat_signoff_4,both levels,flat timing on the fifth top sign-off outputs (all four sessions pass; insertion 560.0 ps),14.8,0,9.6,,,,,064664f
top_signoff_5,fathom_smb,sign-off (SIGNOFF OPEN: 27 pass; power and ir stopped by the command),13.6,0,9.6,1,0,165658,41249,064664f
make_signoff_1,both levels,make signoff in a clean clone (partition SIGNOFF PASS; top SIGNOFF OPEN on power and ir; own checks pass),13.6,0,9.6,,,,,cf2921a
pair_route_3,smb_lane_pair,"routed on the 135 x 140 um outline (54.0% at placement; 1,859 hold cells)",58.3,0,13.3,0,0,10034,22057,dd966c9
pair_signoff_8,smb_lane_pair,sign-off on the 135 x 140 um outline (SIGNOFF PASS),77.7,0,13.2,0,0,10034,22057,bbeafcd
top_route_11,fathom_smb,routed on the 632.664 x 315.63 um die with M8 every 6 um and M7 every 2.7 um over the partitions (insertion 562.6 ps; skew 65.4 ps),32.2,0,10.3,0,0,157595,39249,1c96773
top_preview,fathom_smb,sign-off checks placement grid power macros electrical slack clocks ir routing on top_route_11 (all pass; IR 1.43% VDD / 1.74% VSS),,,,,,,,1c96773
make_signoff_2,both levels,make signoff in a clean clone (partition SIGNOFF PASS; top SIGNOFF FAIL on record alone; flat hold -22.0 ps at FF on stream outputs),24.7,0,9.8,0,0,157595,39249,745d78f
top_route_12,fathom_smb,routed with the stream outputs held 50 ps past their hold budget (flat trial: hold +10.1 ps at FF; insertion 557.8 ps; skew 61.8 ps),47.6,0,10.1,0,0,157332,36053,685a866
flat_signoff_5,both levels,flat timing on the sign-off outputs of pair_signoff_8 and top_signoff_6 (all four sessions pass; insertion 581.6 ps; skew 75.7 ps),47.5,0,9.9,,,,,685a866
top_signoff_6,fathom_smb,sign-off with --record on top_route_12 (SIGNOFF PASS; power and ir by the command; IR 1.43% VDD / 1.74% VSS),61.1,0,9.8,0,0,157332,36053,685a866
top_grid_1,fathom_smb,trial: M8 every 5 um (router stopped on 125 M8 wide-metal spacing markers),,,,,125,,,1c96773
top_grid_2,fathom_smb,trial: M8 every 6 um routed (sign-off IR 2.22% VDD / 2.18% VSS over the 2% share; insertion 562.8 ps),37.5,0,11.3,0,0,157452,37398,1c96773
top_grid_3,fathom_smb,trial: M7 every 2.7 um over the whole die (IR 1.40% / 1.68% on the floorplan; insertion 618.0 ps and skew 129.3 ps over their limits),37.6,0,10.1,0,0,157534,,1c96773
top_grid_4,fathom_smb,trial: one M7 strap of each net at each partition's middle (IR 2.30% / 2.46% on the floorplan),,,,,,,,1c96773
top_grid_5,fathom_smb,trial: a second M7 strap between the top's over the partitions (IR 1.99% / 2.14% on the floorplan; the top's straps lost their M8 vias),,,,,,,,1c96773
pair_grid_1,smb_lane_pair,trial: partition M6 straps 0.544 um wide for the top's IR (3 router markers on M5; hold -0.7 ps at global route),30.0,0,-0.7,,3,10039,,1c96773
pair_skew_1,smb_lane_pair,trial: clock tree skew bound 20 ps in place of 40 (same tree; routed spread 129.8 to 174.3 ps; bound kept),61.8,0,13.3,0,0,10033,,dd966c9
make_signoff_3,both levels,make signoff --release in a clean clone of the release commit (SIGNOFF PASS at both levels; flat timing and every project check pass; hand-off check passes),61.1,0,9.8,0,0,157332,36053,6beec2a
pll_ir_1,fathom_smb,check: make pll-ir on the PLL's M7 pin shapes of run make_signoff_3 (VDD 0.163% worst of 100 nodes; VSS 0.366% worst of 88),,,,,,,,28e1d5d
eco_bench_1,fathom_smb,function: make eco-bench-frozen (drops_clear fails with 245 errors; the other 11 runs pass) then lock design bench coverage mutants on the patched sources (all pass; lines 100% and branches 100%; mutants 28 of 30 and 19 of 20),,,,,,,,6814d35
eco_route_1,fathom_smb,trial: ECO of the released top with the patch's inputs at their drivers (551 cells moved over 12 rows; counter setup -107.2 ps at placement; repair sized 10 and moved 4 start flops) and then where the old cone took them (+45.1 ps; none sized or moved),,,,,,,,b7b1c76
eco_route_2,fathom_smb,ECO: make gds-eco on the released top (1202 cells added; 1155 removed; 0 resized or moved; 1501 nets with changed pins; clock figures equal to the released top's),47.6,0,10.1,,0,157341,,b7b1c76
eco_signoff_1,fathom_smb,signoff --record on the ECO layout (SIGNOFF PASS; 30 passed; frozen and goals pass; 2730 nets rerouted; flat timing and every project check pass),61.1,0,9.8,,0,157341,36100,6e8789e
proof_input_buffer_1,fathom_smb,induction proof of lane 0's input buffer (parts bank and lane pass; part pool timed out; part lane fails with the credit rule removed),,,,,,,,dd26a2b
proof_input_buffer_2,fathom_smb,induction proof of lane 0's input buffer (parts bank and lane pass; part pool timed out under property-directed reachability; part lane fails with the credit rule removed),,,,,,,,7c1ffb9
make_signoff_4,both levels and the ECO,make signoff --release in a clean clone of the release 1.1 commit (SIGNOFF PASS on the partition and on fathom_smb_eco1; flat timing and every project check pass on the ECO layout; hand-off from the ECO layout passes its check; route DEFs equal to make_signoff_3 and eco_route_2),61.1,0,9.8,0,0,157341,36100,955e878
spare_base_1,fathom_smb,route of the spare-cell base (120 groups and 1928 spare cells after six trials; release 1.0's pins; clock 538.2 ps insertion and 63.3 ps skew at SS),41.8,0,10.3,,0,,38316,dea89f3
eco2_route_1,fathom_smb,metal-only ECO of the spare-cell base for L18 (40 spares in 12 groups; 101 pins rewired; 2 cells left dead; clock nets given back the base's wiring; clock figures equal the base's; 153 nets rerouted),41.8,0,10.3,,0,,38316,daa5fbf
spare_signoff_1,fathom_smb,signoff --record on the spare-cell base (SIGNOFF PASS; 30 passed; frozen ports pins pin order outline pass; flat timing and every project check pass),63.9,0,8.4,,0,,38316,dea89f3
eco2_signoff_1,fathom_smb,signoff --record on the metal-only ECO before its fan-out step (SIGNOFF FAIL on electrical: slew and capacitance on the patch's two high-fanout nets; 29 checks pass; frozen and goals pass with 153 nets rerouted),63.9,0,8.4,,0,,38316,daa5fbf
make_signoff_5,both levels and both release 1.2 tops,make signoff --release in a clean clone of the release 1.2 commit (SIGNOFF PASS on the partition and on fathom_smb_spare and fathom_smb_eco2; flat timing and every project check pass on both tops; hand-off passes its check; route DEFs equal to spare_base_1 and eco2_route_1),63.9,0,8.5,0,0,,38316,123bf75
make_signoff_6,both levels and the release 1.1 ECO,make signoff-1.1 --release in a clean clone (SIGNOFF PASS on the partition and on fathom_smb_eco1; flat timing and every project check pass on the ECO layout; route DEFs equal to make_signoff_4),61.1,0,9.8,0,0,157341,36100,436111e
make_signoff_6,both levels and the release 1.0 top,make signoff-1.0 --release in a clean clone (SIGNOFF PASS on the partition and on fathom_smb; flat timing and every project check pass on the released top; hand-off from it passes its check; route DEFs equal to make_signoff_3 and make_signoff_4),61.1,0,9.8,0,0,157332,36053,0d5dcea
gls_l18_1,fathom_smb,check: make gls-l18 on the spare-cell base and the metal-only ECO with their SDF at SS TT FF (base: mixed core accesses on a write at 56/38/28 of 601 offsets and no repeated clear; ECO: none at any offset),,,,,,,,c27560a
gls_l18_2,fathom_smb,check: make gls-l18 repeated in the development build after extracting the ECO's parasitics again (the same lines as gls_l18_1),,,,,,,,da2b16f
gls_l18_3,fathom_smb,check: make gls-l18 on the project's PLL model in place of the harness's PLL stand-in (the same lines as gls_l18_1),,,,,,,,91d034c
bench_faults_1,fathom_smb,check: bench at 9e9a6e6 (release 1.2 RTL with the new checks) fails windows (small window never drained) shuffled (20/2/4 idle cycles on m_axis_nz) and reset_both (PLL model stop); all twelve runs pass on the mended RTL,,,,,,,,9e9a6e6
pair_route_4,smb_lane_pair,routed on release 1.3 sources (chain stage second upstream visit; 54.3% at placement by the floorplan check),70.1,0,13.2,0,0,10074,22317,7787bfe
top_route_13,fathom_smb,routed on release 1.3 sources with 108 spare groups and release 1.0's pin shapes (global route left 1 track over on 1 gcell edge east of the register block; detailed routing 0 violations; clock 539.5 ps insertion and 58.5 ps skew at SS),26.3,0,10.1,1,0,157972,42307,ab47012
pair_signoff_9,smb_lane_pair,signoff --record on pair_route_4 (SIGNOFF PASS; IR 0.63%),87.8,0,12.9,0,0,10074,22317,15a152f
top_signoff_7,fathom_smb,make signoff with --record on pair_route_4 and top_route_13 (SIGNOFF PASS 29 passed; spares reset enables flat timing scan four-state SLVT and PLL IR pass; bench of the runs before the fault checks were merged),44.5,0,6.3,1,0,157972,42307,15a152f
make_signoff_7,both levels,make signoff --release in a clean clone of the release 1.3 commit (SIGNOFF PASS on the partition and on fathom_smb with record 17 of 17 at each; flat timing and every project check pass; hand-off passes its check with the released abstract LEF; route DEFs equal to pair_route_4 and top_route_13),44.5,0,6.3,0,0,157972,42307,f096b4f
release13_signoff_1,smb_lane_pair,make signoff --release on pair_route_4 before the record was renewed (FAIL on record: 14 of 17; synth_cells wire_length_um and excepted_endpoints over 2%; every other check passed; the top was not reached),87.8,0,12.9,0,0,10074,22317,15a152f
mutant_probe_1,fathom_smb,check: mutants --only with the second-visit windows at the end of run windows (26 of 30 and 19 of 20; the two chain stage survivors stay; a scratch mutant at the run's first element is caught),,,,,,,,37cbc69
bench_merger_start_1,fathom_smb,check: bench at 553ab0d (release 1.3 RTL with 31 more dense windows) fails shuffled (5 windows with 1 idle cycle on m_axis_nz early in their output); all twelve runs pass on the mended RTL of 5a45e7c,,,,,,,,553ab0d
top_route_14,fathom_smb,routed on release 1.4 sources (merger start wait; 115 spare groups; global route left 1 track over on 1 gcell edge east of the register block; detailed routing 0 violations; clock 532.9 ps insertion and 47.3 ps skew at SS),42.1,0,10.1,1,0,157713,42995,5a45e7c
pair_signoff_10,smb_lane_pair,signoff --record on pair_route_4 with the release 1.4 testbench (SIGNOFF PASS 27 passed; IR 0.63%),87.8,0,12.9,0,0,10074,22317,5a45e7c
top_signoff_8,fathom_smb,make signoff with --record on pair_route_4 and top_route_14 (SIGNOFF PASS 29 passed; spares reset enables flat timing scan four-state SLVT and PLL IR pass; mutants 26 of 30 and 19 of 20),59.9,0,9.8,1,0,157713,42995,5a45e7c
merger_start_trials_1,fathom_smb,check: simulation trials outside the testbench of start waits of 0 to 4 cycles on start-stressing dense windows (gap of the chain's first beats up to 5 cycles; a wait of 2 leaves 1 idle cycle in one window and 3 clears all) and of small windows of 1 to 96 pairs (record in bench_merger_start_1.rst),,,,,,,,877b0bb
bench_merger_backlog_1,fathom_smb,check: bench at 53404eb (release 1.4 RTL with 30 more dense windows) fails shuffled seed 2 and dense_rate seed 1 (2 windows each with 1 idle cycle on m_axis_nz early in their output); all bench runs pass on the mended RTL of 117f66f,,,,,,,,53404eb
merger_backlog_trials_1,fathom_smb,check: simulation trials outside the testbench of start rules on 6263 dense windows (one late idle cycle; none at the start with the two-stage backlog) and of 318 small windows (record in bench_merger_backlog_1.rst),,,,,,,,117f66f
top_route_15,fathom_smb,routed on 3e48f74 (one-stage backlog; 113 spare groups; global route left 1 track over on 1 gcell edge; detailed routing 0 violations; clock 528.8 ps insertion and 56.2 ps skew at SS); superseded before sign-off,26.2,0,10.1,1,0,158065,,3e48f74
top_record_15,fathom_smb,signoff --only with the 13 checks that give the record figures and --record on top_route_15 (13 passed; cell_area_um2 5716 against 5364),40.6,0,5.5,,,,,3e48f74
top_route_16,fathom_smb,routed on 117f66f (two-stage backlog; 116 spare groups; global route left 1 track over on 1 gcell edge; detailed routing 0 violations; clock 537.7 ps insertion and 66.9 ps skew at SS),40.5,0,10.0,1,0,158234,,117f66f
top_record_16,fathom_smb,signoff --only with the 13 checks that give the record figures and --record on top_route_16 (13 passed; 15 figures written to runs/signoff.csv),52.3,0,7.1,,,,,117f66f
make_signoff_8,both levels,make signoff --release in a clean clone of the release 1.5 commit (SIGNOFF PASS on the partition and on fathom_smb with record 17 of 17 at each; flat timing and every project check pass; hand-off passes its check with the released abstract LEF; route DEFs equal to pair_route_4 and top_route_16),52.3,0,7.1,0,0,158234,41650,0ea29da
make_signoff_9,both levels,make signoff --release in a clean clone of 32f623b (the merger's comment reworded after make_signoff_8; SIGNOFF PASS on both levels with record 17 of 17 at each; every figure and route DEF as in make_signoff_8; hand-off passes),52.3,0,7.1,0,0,158234,41650,32f623b
make_signoff_flags_1,smb_lane_pair,make signoff with SIGNOFF_FLAGS="--release --record" in a clean clone of 3e48f74 (SIGNOFF ERROR at once: releases compare figures with the record and do not write it; the record was then renewed in a run of its own),,,,,,,,3e48f74
rate_runs_1,fathom_smb,check: make rate-runs fails both runs (input_rate seed 1 one window 1 input cycle over; late_gaps seed 12 one window 1 idle cycle on m_axis_nz); listed in signoff/pending as rate-runs,,,,,,,,8ba515e
bench_backlog_windows_1,fathom_smb,"check: run shuffled with four backlog windows passes on the committed RTL and fails under each one-stage backlog rule (2 windows each; trials of up to 15,200 windows a rule)",,,,,,,,18945aa
make_signoff_10,both levels,"make signoff --release in a clean clone of 18945aa (four backlog windows added to run shuffled; SIGNOFF PASS on both levels with record 17 of 17 at each; bench 16 of 16; every figure, route DEF and the picture as in make_signoff_9; hand-off passes; 54 minutes on 15 cores)",52.3,0,7.1,0,0,158234,41650,18945aa
