source flow/common/libraries.tcl
source flow/common/layout.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach lef $macro_lefs { read_lef $lef }
set def [expr {[info exists env(CHECK_DEF)] ? $env(CHECK_DEF) : "build/pair/place.def"}]
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} { lappend ::faults $text; puts "FAIL $text" }
proc pass {text} { puts "PASS $text" }
proc um {value} { expr {double($value) / $::dbu} }

# UTILIZATION
# Cells, taps and macros over the core, as sign-off counts it
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
# The specification's 54% is the planned figure, held at placement to half a
# point either way: a partition above it has no room for the tree and repair,
# and one below it makes the partitions and the die larger than planned.
if {$utilization > 54.5} {
  fault [format "utilization %.1f%% is over 54.5%%" $utilization]
} elseif {$utilization < 53.5} {
  fault [format "utilization %.1f%% is under 53.5%%" $utilization]
} else {
  pass [format "utilization %.1f%% within 53.5 to 54.5%%" $utilization]
}

# MACROS
# Only R0, MY (pins west, east) and their flips; never a 90-degree turn
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
if {[llength $macros] != 12} { fault "[llength $macros] macros, expected 12" }
set turned 0
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault "[$inst getName] is turned to [$inst getOrient]"
    incr turned
  }
}
if {!$turned} { pass "[llength $macros] macros, none turned by 90 degrees" }

# KEEP-OUTS
# A band along the south edge holds no macro, no cell stands in a macro's
# halo, and each macro has a soft strip before its pin edge.
set die [$block getDieArea]
set band_top [um [$die yMax]]
foreach inst $macros { set band_top [expr {min($band_top, [um [[$inst getBBox] yMin]])}] }
if {$band_top < 15.0} {
  fault [format "the pin band below the macros is %.1f um, under 15 um" $band_top]
} else {
  pass [format "pin band of %.1f um below the macros" $band_top]
}

set halo [expr {round(1.9 * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      incr intruders
      break
    }
  }
}
if {$intruders} { fault "$intruders cells stand in the macro halos" } else { pass "macro halos clear" }

set strips 0
foreach macro $macros {
  set box [$macro getBBox]
  set pin_x [expr {[$macro getOrient] in {MY R180} ? [$box xMax] : [$box xMin]}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && ([$area xMin] == $pin_x || [$area xMax] == $pin_x) &&
        [$area yMin] == [$box yMin] && [$area yMax] == [$box yMax]} {
      incr strips
      break
    }
  }
}
if {$strips != [llength $macros]} {
  fault "only $strips of [llength $macros] macros have a hold strip before their pins"
} else {
  pass "hold strips before all $strips macro pin edges"
}

# PIN SIDES
# South: all but the chains. West: chain_in_*, cnt_in_*. East: chain_out_*,
# cnt_out_*, both in the band below the macros.
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  switch -glob -- $name {
    chain_in_* - cnt_in_* { set ok [expr {[$box xMin] == [$die xMin] && [um [$box yMax]] <= $band_top}] }
    chain_out_* - cnt_out_* { set ok [expr {[$box xMax] == [$die xMax] && [um [$box yMax]] <= $band_top}] }
    default { set ok [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$ok} { lappend wrong $name }
}
if {[llength $wrong]} {
  fault "[llength $wrong] pins on the wrong side, such as [lrange $wrong 0 4]"
} else {
  pass "every pin on its side"
}

# ROUTING LAYERS
# The partition routes M1 to M6, with its supply pins on M6.
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
if {$top_level > 6} { fault "signal routing reaches $top_layer" }
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 6} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > 6} { lappend high [$net getName] }
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  if {[lsort -unique $layers] ne $supply_pin_layer} { fault "$net pins on [lsort -unique $layers]" }
}
if {[llength $high]} {
  fault "shapes above M6 on [lsort -unique $high]"
} else {
  pass "pins, grid and routing settings within M1 to M6, supply pins on $supply_pin_layer"
}

# SCAN CHAINS
# Four chains from scan_in[k] to scan_out[k], together holding every scan
# flop once. Repair may have put buffers or inverters of any kind into a
# link, so any cell with one input is followed.
proc next_link {net port} {
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $seen $net] >= 0} continue
    lappend seen $net
    if {$port in [lmap term [$net getBTerms] { $term getName }]} { return end }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      set inputs [llength [lmap term [$inst getITerms] { expr {[$term isInputSignal] ? 1 : [continue]} }]]
      if {$inputs == 1 && ![regexp {^(SDF|DFF|ICG)} $master] && ![[$inst getMaster] isBlock]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend pending [$out getNet] }
        }
      }
    }
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
set on_chains 0
set chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [next_link $net "scan_out\[$chain\]"]
    if {$next eq "end"} { set ended 1; break }
    if {$next eq ""} break
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {$ended && $length} {
    incr chains
    incr on_chains $length
    puts "  chain $chain: $length flops"
  } else {
    fault "chain $chain breaks after $length flops"
  }
}
if {$chains != 4} { fault "$chains whole scan chains, expected 4" }
if {$on_chains != $scan_flops} {
  fault "$on_chains flops on the chains, of $scan_flops scan flops"
} elseif {$chains == 4} {
  pass "4 scan chains hold all $scan_flops scan flops"
}

if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults in $def"
  exit 1
}
puts "floorplan check: $def passes"
