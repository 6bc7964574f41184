# MARGINS
# Times in ps. Flat timing across both levels reads hold a few ps worse than the views do, so repair keeps
# 10 ps of hold in hand. Repair stops at its setup margin, and at 10 ps the insert bus ended between 3.9 and
# 10.9 ps from one run to the next (runs top_route_8 to top_route_9); at 25 ps it ended at 21.7 (run
# top_route_10). The skew bound leaves the tree room under the 100 ps limit across the partitions' own
# spread.
set setup_margin 25
set hold_margin 10
set slew_margin 10
set clock_skew_limit 40
set clock_slew_aim 55
# Flat timing across both levels counts the port budgets from the register nearest the mean of every
# register, the partitions' included, which stood 33.8 ps after the top registers' mean at the fast corner
# (run flat_signoff_3), and the stream outputs then missed hold there by 23.5 ps. Once the tree is built,
# repair holds those outputs to a hold budget this much tighter than the SDC's. On the 54% outline the
# partitions' mean stood 35.4 ps after the top's at the fast corner, and at 20 ps the outputs missed hold by
# 22.0 ps in flat timing (run make_signoff_2). At 50 ps they held in a flat trial, with setup +47.6 ps.
set port_hold_margin 50
# The top's tree, the partitions' trunk and the partitions' own trees all take SLVT buffers, so that their
# arrivals move alike from corner to corner.
# Small clock buffers made the tree two levels deeper across the die, so the tree keeps to the large ones.
set clock_buffers [lmap size {12 16f 24} { string cat BUFx${size}_ASAP7_75t_SL }]
set clock_root BUFx24_ASAP7_75t_SL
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

# FLOW CONSTRAINTS
# The SDC as the flow reads it, and once the tree is built, the stream outputs' hold budget tightened by
# port_hold_margin against the same reference register. Sign-off reads the SDC alone.
proc read_top_sdc {file} {
    global port_hold_margin
    read_flow_sdc $file
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
    if {![info exists ::m_axis_out]} { error "[file tail $file] sets no m_axis_out port list" }
    set outputs [concat $::m_axis_out [get_ports s_axis_tready]]
    set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$port_hold_margin}] $outputs
    puts "flow constraints: [llength $outputs] stream outputs held [format %.0f $port_hold_margin] ps past the SDC's hold budget"
}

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
