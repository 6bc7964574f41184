name,figure,value
fathom_smb,bench_compact_rate,4
fathom_smb,bench_insert_rate,4
fathom_smb,cell_area_um2,5885.6
fathom_smb,core_area_um2,199688
fathom_smb,die_area_um2,199688
fathom_smb,excepted_endpoints,2583
fathom_smb,exceptions,32
fathom_smb,hold_slack_ns,0.007075
fathom_smb,max_delays_ns,1.176
fathom_smb,period_ns,10
fathom_smb,power_mw,599.589
fathom_smb,setup_slack_ns,0.052311
fathom_smb,synth_cells,22459
fathom_smb,timed_endpoints,29736
fathom_smb,wire_length_um,652425
fathom_smb_eco1,bench_compact_rate,4
fathom_smb_eco1,bench_insert_rate,4
fathom_smb_eco1,cell_area_um2,4992.45
fathom_smb_eco1,core_area_um2,199688
fathom_smb_eco1,die_area_um2,199688
fathom_smb_eco1,excepted_endpoints,2583
fathom_smb_eco1,exceptions,28
fathom_smb_eco1,hold_slack_ns,0.00984
fathom_smb_eco1,max_delays_ns,1.176
fathom_smb_eco1,period_ns,10
fathom_smb_eco1,power_mw,598.596
fathom_smb_eco1,setup_slack_ns,0.06109
fathom_smb_eco1,synth_cells,22505
fathom_smb_eco1,timed_endpoints,29728
fathom_smb_eco1,wire_length_um,644711
fathom_smb_eco2,bench_compact_rate,4
fathom_smb_eco2,bench_insert_rate,4
fathom_smb_eco2,cell_area_um2,5277.67
fathom_smb_eco2,core_area_um2,199688
fathom_smb_eco2,die_area_um2,199688
fathom_smb_eco2,excepted_endpoints,2583
fathom_smb_eco2,exceptions,28
fathom_smb_eco2,hold_slack_ns,0.008353
fathom_smb_eco2,max_delays_ns,1.176
fathom_smb_eco2,period_ns,10
fathom_smb_eco2,power_mw,599.285
fathom_smb_eco2,setup_slack_ns,0.063924
fathom_smb_eco2,synth_cells,22400
fathom_smb_eco2,timed_endpoints,29728
fathom_smb_eco2,wire_length_um,645566
fathom_smb_spare,bench_compact_rate,4
fathom_smb_spare,bench_insert_rate,4
fathom_smb_spare,cell_area_um2,5277.67
fathom_smb_spare,core_area_um2,199688
fathom_smb_spare,die_area_um2,199688
fathom_smb_spare,excepted_endpoints,2583
fathom_smb_spare,exceptions,28
fathom_smb_spare,hold_slack_ns,0.00838
fathom_smb_spare,max_delays_ns,1.176
fathom_smb_spare,period_ns,10
fathom_smb_spare,power_mw,599.284
fathom_smb_spare,setup_slack_ns,0.063924
fathom_smb_spare,synth_cells,22505
fathom_smb_spare,timed_endpoints,29728
fathom_smb_spare,wire_length_um,644231
smb_lane_pair,bench_compact_rate,4
smb_lane_pair,bench_insert_rate,4
smb_lane_pair,cell_area_um2,3331.69
smb_lane_pair,core_area_um2,18292.1
smb_lane_pair,die_area_um2,18900
smb_lane_pair,excepted_endpoints,7112
smb_lane_pair,exceptions,10
smb_lane_pair,hold_slack_ns,0.012947
smb_lane_pair,max_delays_ns,1.176
smb_lane_pair,period_ns,1.176
smb_lane_pair,power_mw,72.6093
smb_lane_pair,setup_slack_ns,0.087814
smb_lane_pair,synth_cells,18098
smb_lane_pair,timed_endpoints,18422
smb_lane_pair,wire_length_um,214175
