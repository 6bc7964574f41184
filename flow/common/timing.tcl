# The flow times scan shifting too: scan_en is left free, unlike in the
# function-mode file, so that the chains get hold repair. Sign-off holds it
# by case analysis in each mode.
proc read_flow_sdc {file} {
  read_sdc_checked $file
  unset_case_analysis [get_ports scan_en]
}

# Worst slack of one corner and one side, or an empty string without paths
proc corner_slack {corner side} {
  set slacks [lmap path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    get_property $path slack
  }]
  if {![llength $slacks]} { return "" }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

proc corner_tns {corner} {
  set total 0.0
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  format %.1f $total
}
