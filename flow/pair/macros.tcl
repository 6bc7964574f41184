set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_halo 2.0

# LANES
# Each lane has exactly one row table, so a macro belongs to the lane
# whose row table shares the longest start of its name. Lanes sort by
# name, the first (lane 2p) going west.
proc common_start {a b} {
  set n 0
  while {$n < [string length $a] && [string index $a $n] eq [string index $b $n]} { incr n }
  return $n
}

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found]
}

set row_tables [macros_of fakeregfile_128x64]
if {[llength $row_tables] != 2} {
  error "expected two row tables, found [llength $row_tables]"
}
foreach master {fakeram_256x64 fakeregfile_64x64} {
  foreach inst [macros_of $master] {
    set best -1
    foreach lane {0 1} {
      set length [common_start [$inst getName] [[lindex $row_tables $lane] getName]]
      if {$length > $best} { set best $length; set owner $lane }
    }
    lappend lane_macros($owner,$master) $inst
  }
}
foreach lane {0 1} {
  if {[llength $lane_macros($lane,fakeram_256x64)] != 4 || [llength $lane_macros($lane,fakeregfile_64x64)] != 1} {
    error "lane $lane does not have four chunk memories and one free list"
  }
}

# COLUMNS
# Each lane has two facing columns: the west one turned MY (pins east),
# the east one R0 (pins west), with the lane's logic between them. The
# register file stands at the south end of its column, next to the
# insert logic, and the columns hang from the north edge so that a band
# along the south edge stays free for pins. The lanes' inner columns
# stand back to back.
#
# Macros never abut. With no gap the router left spacing faults and
# shorts between the memories' M4 shapes at every shared edge, and at pins
# next to a corner, so neighbours keep 0.96 um (20 M4 tracks) apart.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set ram_width [expr {double([[[ord::get_db] findMaster fakeram_256x64] getWidth]) / $dbu}]

# Macro pins sit on M4 tracks only if the origin is on the 48 nm grid, so
# every column snaps inwards to it.
set pitch 0.048
set macro_gap 0.96
set west_edge [expr {ceil($core_left / $pitch) * $pitch}]
set east_edge [expr {floor(($core_right - $ram_width) / $pitch) * $pitch}]
set lane_width [expr {($east_edge - $west_edge - 3 * $ram_width - $macro_gap) / 2}]
set inner_west [expr {floor(($west_edge + $ram_width + $lane_width) / $pitch) * $pitch}]
set inner_east [expr {ceil(($inner_west + $ram_width + $macro_gap) / $pitch) * $pitch}]
set column_x [list $west_edge $inner_west $inner_east $east_edge]

proc place_column {insts x orient top} {
  global dbu pitch ram_width macro_gap
  set y [expr {$top + $macro_gap}]
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set y [expr {floor(($y - $macro_gap - $height) / $pitch) * $pitch}]
    # Narrow register files keep their pin edge in line with the column.
    set left $x
    if {$orient eq "MY"} { set left [expr {$x + $ram_width - $width}] }
    set left [expr {round($left / $pitch) * $pitch}]
    place_macro -macro_name [$inst getName] -location [list $left $y] -orientation $orient
  }
}

foreach lane {0 1} {
  set chunks $lane_macros($lane,fakeram_256x64)
  set west [list {*}[lrange $chunks 0 1] [lindex $row_tables $lane]]
  set east [list {*}[lrange $chunks 2 3] $lane_macros($lane,fakeregfile_64x64)]
  place_column $west [lindex $column_x [expr {2 * $lane}]] MY $core_top
  place_column $east [lindex $column_x [expr {2 * $lane + 1}]] R0 $core_top
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# KEEP-OUTS
# A strip before each macro's pin edge is kept free in global placement,
# leaving room for the hold buffers that the memories' inputs need after
# the clock tree. It is soft, because taps and end caps already stand in
# it, and DEF allows no partial density beside that.
set hold_strip 2.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + round(($macro_halo + $hold_strip) * $dbu)}]
  } else {
    set x0 [expr {[$box xMin] - round(($macro_halo + $hold_strip) * $dbu)}]
    set x1 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setSoft
}
