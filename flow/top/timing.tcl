# MARGINS
# Times in ps. Flat timing across both levels reads hold a few ps worse than the views do, so repair keeps
# 10 ps of hold in hand. The skew bound leaves the tree room under the 100 ps limit across the partitions'
# own spread.
set setup_margin 10
set hold_margin 10
set slew_margin 10
set clock_skew_limit 40
set clock_slew_aim 55
# Small clock buffers made the tree two levels deeper across the die, so the tree keeps to the large ones.
set clock_buffers [lmap size {12 16f 24} { string cat BUFx${size}_ASAP7_75t_L }]
set clock_root BUFx24_ASAP7_75t_L
# With the tree builder's own spacing the trunk from the PLL corner had repeaters a few um apart, and at
# 150 um it came 50 ps earlier on placement estimates.
set clock_buffer_distance 150

# VIEWS
# Cells, memories, the partition and the PLL at each corner, the partition's own view for each.
proc read_top_views {corners} {
    global env
    read_views $corners
    read_lef $env(PAIR_LEF)
    read_lef $env(PLL_LEF)
    foreach corner $corners {
        read_liberty -corner $corner $env(PAIR_LIB_[string toupper $corner])
        read_liberty -corner $corner $env(PLL_LIB_[string toupper $corner])
    }
}

source flow/common/timing.tcl

# STAGE REPORTS
proc report_stage {stage out} {
    set summary $out/${stage}_summary.rpt
    set channel [open $summary w]
    foreach corner {slow fast} {
        puts $channel "setup WNS $corner: [corner_slack $corner max]"
        puts $channel "setup TNS $corner: [corner_tns $corner]"
        puts $channel "hold WNS $corner: [corner_slack $corner min]"
    }
    close $channel
    report_design_area >> $summary
    foreach corner {slow fast} {
        report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $out/${stage}_setup_$corner.rpt
        report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded \
            -digits 1 > $out/${stage}_hold_$corner.rpt
    }
    foreach corner {slow fast} {
        report_clock_latency -include_internal_latency -corner $corner -digits 1 >> $out/${stage}_clock.rpt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.rpt
    report_cell_usage -verbose > $out/${stage}_cells.rpt
}
