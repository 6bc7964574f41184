# MARGINS
# Hold inside the partition reads a few ps worse in flat timing across
# both levels than alone, so repair keeps 10 ps of hold in hand. Times in ps.
set setup_margin 10
set hold_margin 10
set slew_margin 10
set clock_skew_limit 40
set clock_slew_aim 55

source flow/common/timing.tcl

# Insertion delay and skew at the register clock pins, corner by corner
# Earliest and latest rising-edge arrival at every register and memory clock
# pin, both with the late derate, as the top's clock report counts skew
proc clock_sink_range {clock} {
  set arrivals [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    get_property $pin arrival_max_rise
  }]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![string match *clk [[$iterm getMTerm] getName]]} continue
      lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }
  }
  list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength $arrivals]
}

proc report_clock_tree_figures {file} {
  set channel [open $file w]
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    puts $channel "$corner: mean register clock arrival [format %.1f [mean_clock_arrival core_clk $corner]]"
  }
  lassign [clock_sink_range core_clk] earliest latest count
  puts $channel [format "late-derate clock arrival at %d register and memory pins: earliest %.1f latest %.1f" $count $earliest $latest]
  close $channel
  foreach corner [lmap scene [sta::scenes] { $scene name }] {
    report_clock_latency -corner $corner -digits 1 >> $file
    report_clock_skew -setup -corner $corner -digits 1 >> $file
    report_clock_skew -hold -corner $corner -digits 1 >> $file
  }
}

# Setup at the slow corner, hold at both, with every figure of the run table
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
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/${stage}_electrical.rpt
  report_cell_usage -verbose > $out/${stage}_cells.rpt
}
