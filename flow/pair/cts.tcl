source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/pair/timing.tcl
source tools/layout_hooks.tcl

# Both corners are loaded for repair alone: slow for setup, fast for hold.
set out $env(PAIR_OUT)
read_views {slow fast}
read_db $out/place.odb
read_flow_sdc $env(PAIR_SDC)
set_layout_rc
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACRO CLOCK PINS
# The tree builder would put the memories on a tree of their own, clocked
# well ahead of the registers, so their clock pins stay off the clock net
# while the tree is built and join the register tree afterwards.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins { $iterm disconnect }
puts "clock tree: [llength $macro_clock_pins] macro clock pins held off the tree"

# CLOCK TREE
# SLVT buffers took the partition's mean register arrival from 157.1 to 136.2 ps and its latest clock pin
# from 183.7 to 163.7 ps at the slow corner (run pair_route_2), which the top's insertion limit needed.
set clock_buffers [lmap size {4 8 12 16f} { string cat BUFx${size}_ASAP7_75t_SL }]
build_clock_tree $clock_buffers BUFx24_ASAP7_75t_SL $clock_skew_limit $clock_slew_aim

# MACRO CLOCK BUFFERS
# Each memory gets a buffer of its own beside its clock pins, so that it
# stays ungated. Registers near the memories are mostly gated, and the
# nearest ungated leaf lies up to 110 um away, so the buffer is fed one
# level above that leaf's driver: its long wire then takes the place of
# the levels that it skips, and the memory is clocked with the registers.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc behind_gate {inst} {
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]} }] 0]
    if {$input eq ""} { return 0 }
    set inst [driver_of $input]
  }
  return 0
}

set ungated_leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  if {[behind_gate $inst]} continue
  foreach sink [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
      lappend ungated_leaves $inst
      break
    }
  }
}
if {![llength $ungated_leaves]} { error "clock tree: no ungated leaf buffers found" }

set macro_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
set macro_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins [lmap iterm $macro_clock_pins { expr {[$iterm getInst] eq $inst ? $iterm : [continue]} }]
  set x 0
  set y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $pins]}]
  set y [expr {$y / [llength $pins]}]
  set best {}
  foreach leaf $ungated_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $leaf] }
  }
  set leaf [lindex $best 1]
  set feed [[[driver_of [[$leaf findITerm A] getNet]] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$macro_count]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block clknet_macro_$macro_count]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
  incr macro_count
}
detailed_placement
puts "clock tree: $macro_count macro clock buffers beside [llength $ungated_leaves] ungated leaves"

# TIMING REPAIR
# Port budgets follow the tree's mean register arrival from here on.
set ::clock_tree_built 1
read_flow_sdc $env(PAIR_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_figures $out/cts_clock.rpt

repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the delay cells, which the bar on small drive
# strengths would keep out. They take less area than chains of buffers.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0
set_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# A weak hold cell on a long wire can break a slew limit.
repair_design -slew_margin $slew_margin

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_macros

# REPORTS
estimate_parasitics -placement
report_stage cts $out
report_clock_tree_figures $out/cts_clock_final.rpt

write_db $out/cts.odb
write_def $out/cts.def
