source flow/top/load.tcl
check_top_constraints $out/floorplan_constraints.rpt

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc snap_down {value pitch} { expr {floor($value / $pitch + 1e-6) * $pitch} }
proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-6) * $pitch} }

# SIZES
# Every gap between partitions, the spine and the three outer margins is at most this wide.
set channel 12.0
set pll_halo 6.0

set pairs [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "smb_lane_pair"} continue
    $inst getName
}]]
set pair_master [[$block findInst [lindex $pairs 0]] getMaster]
set pair_width [expr {[$pair_master getWidth] / double($dbu)}]
set pair_height [expr {[$pair_master getHeight] / double($dbu)}]

set pll_inst [lindex [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "smb_pll"} continue
    set inst
}] 0]
set pll_width [expr {[[$pll_inst getMaster] getWidth] / double($dbu)}]
set pll_height [expr {[[$pll_inst getMaster] getHeight] / double($dbu)}]

# The east region holds the PLL and its halo on both sides, with the rest left for the top's logic.
set east_width [snap_up [expr {$pll_width + 2 * $pll_halo + 5.0}] $site_width]

# Channels start 0.1 um short of the limit, so that the partitions can move onto the tracks.
set gap_x [snap_down [expr {$channel - 0.1}] $site_width]
set gap_y [snap_down [expr {$channel - 0.1}] $row_height]
set column_x {}
set x $gap_x
for {set column 0} {$column < 4} {incr column} {
    lappend column_x $x
    set x [snap_down [expr {$x + $pair_width + $channel - 0.1}] $site_width]
}
set pairs_east [snap_up [expr {[lindex $column_x 3] + $pair_width + 0.064}] $site_width]
set die_width [expr {$pairs_east + $east_width}]
set south_y $gap_y
set north_y [snap_down [expr {$south_y + $pair_height + $channel - 0.1}] $row_height]
set die_height [snap_up [expr {$north_y + $pair_height + $gap_y}] $row_height]

# The outline was fixed at RTL freeze, so a partition that no longer gives exactly this die stops the flow.
set frozen_die {632.664 315.63}
if {abs($die_width - [lindex $frozen_die 0]) > 0.001 || abs($die_height - [lindex $frozen_die 1]) > 0.001} {
    error "floorplan: the partitions give a die of [format %.3f $die_width] x [format %.3f $die_height] um,\
        not the frozen [join $frozen_die { x }] um"
}

# FLOORPLAN
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height] -site $site_name
make_layout_tracks
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# PARTITIONS
# u_pair4..u_pair7 fill the north row west to east in R0, u_pair3..u_pair0 the south row in R180, so every
# partition's south edge, with the insert bus and clock pins, faces the spine.
# The partitions' pins must land on the top's tracks in both orientations: M5 sets the x position and M6 the
# y position, each moved up by less than one pitch, which the channel's spare width takes up.
proc track_shift {block master layer_name orient axis position} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    lassign [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}] origin - step
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
                set size [expr {$axis eq "x" ? [$master getWidth] : [$master getHeight]}]
                set pin [expr {$orient eq "R0" ? $position + $centre : $position + $size - $centre}]
                return [expr {($step - ($pin - $origin) % $step) % $step}]
            }
        }
    }
    return 0
}

foreach name $pairs {
    regexp {(\d+)$} $name -> index
    if {$index >= 4} {
        set orient R0
        set x [lindex $column_x [expr {$index - 4}]]
        set y $north_y
    } else {
        set orient R180
        set x [lindex $column_x [expr {3 - $index}]]
        set y $south_y
    }
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set x [expr {$x + [track_shift $block $pair_master M5 $orient x $x]}]

    # One shift puts both the M6 and the M4 side pins on track, in either orientation.
    set shift [track_shift $block $pair_master M6 $orient y $y]
    set m4_shift [track_shift $block $pair_master M4 $orient y $y]
    set found 0
    foreach extra {0 64 128} {
        if {($shift + $extra - $m4_shift) % 48 == 0} {
            set shift [expr {$shift + $extra}]
            set found 1
            break
        }
    }
    if {!$found} { error "$name: no shift puts its M4 and M6 side pins on the top's tracks under $orient" }
    # The south margin has only 0.12 um to spare, so the south row moves down instead, by the rest of the
    # 192 nm after which both track grids repeat, wherever that is the shorter way.
    if {$orient eq "R180" && $shift > 96} { set shift [expr {$shift - 192}] }
    set y [expr {$y + $shift}]
    place_macro -macro_name $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -orientation $orient -exact
}

# PLL
set pll_x [snap_down [expr {$die_width - $pll_halo - $pll_width}] $site_width]
set pll_y [snap_down [expr {$die_height - $pll_halo - $pll_height}] $row_height]
place_macro -macro_name [$pll_inst getName] -location [list $pll_x $pll_y] -orientation R0
check_macros

# PLL HALO
# Cells stay out of the PLL and its halo. Other nets' routing stays out on M1 to M7, except for a corridor
# in front of each PLL pin, so that only the PLL's own nets reach it.
set halo_x1 [expr {$pll_x - $pll_halo}]
set halo_y1 [expr {$pll_y - $pll_halo}]
set halo_x2 $die_width
set halo_y2 $die_height
set blockage [odb::dbBlockage_create $block [expr {round($halo_x1 * $dbu)}] [expr {round($halo_y1 * $dbu)}] \
    [expr {round($halo_x2 * $dbu)}] [expr {round($halo_y2 * $dbu)}]]

set corridors {}
foreach iterm [$pll_inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set shape [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            [$pll_inst getTransform] apply $shape
            lappend corridors [list [[$box getTechLayer] getName] [$shape yMin] [$shape yMax]]
        }
    }
}

proc obstruct {block layer x1 y1 x2 y2} {
    if {$x2 > $x1 && $y2 > $y1} { odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2 }
}

set corridor_space [expr {round(0.1 * $dbu)}]
set pll_box [$pll_inst getBBox]
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    set x1 [expr {round($halo_x1 * $dbu)}]
    set y1 [expr {round($halo_y1 * $dbu)}]
    set x2 [expr {round($halo_x2 * $dbu)}]
    set y2 [expr {round($halo_y2 * $dbu)}]
    set px [$pll_box xMin]
    # South, north and east parts of the ring
    obstruct $block $layer $x1 $y1 $x2 [$pll_box yMin]
    obstruct $block $layer $x1 [$pll_box yMax] $x2 $y2
    obstruct $block $layer [$pll_box xMax] [$pll_box yMin] $x2 [$pll_box yMax]
    # West part, with a gap for each pin on this layer
    set low [$pll_box yMin]
    foreach corridor [lsort -integer -index 1 [lsearch -all -inline -index 0 $corridors $name]] {
        lassign $corridor - bottom top
        obstruct $block $layer $x1 $low $px [expr {$bottom - $corridor_space}]
        set low [expr {$top + $corridor_space}]
    }
    obstruct $block $layer $x1 $low $px [$pll_box yMax]
}

# SCAN FLOPS
# The swap makes new instances, so it comes before they are put into regions.
source flow/top/scan_swap.tcl

# UNIT REGIONS
# The distributor, the output streams, the register block and the clock and reset logic stay in the east region.
# The spine carries the insert bus to every partition's pins, and with the distributor's window in it as well,
# its horizontal layers were over capacity at global route (1,735 gcell edges).
proc unit_region {block name boxes patterns} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL"} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }
    puts "region $name: $members cells"
}

# The insert bus registers stand at the spine's east end, east of the last partition's bus pins, and the
# bus runs west from them. With the registers in the spine's centre, the selects into them and the bus out
# to the east partitions crossed the spine's east half together, 522 wires on about 460 tracks, and global
# route overflowed at the spine's mouth.
set last_bus_pin 0.0
foreach name $pairs {
    set pair [$block findInst $name]
    foreach iterm [$pair getITerms] {
        if {![string match ins_* [[$iterm getMTerm] getName]]} continue
        lassign [$iterm getAvgXY] - x -
        set last_bus_pin [expr {max($last_bus_pin, $x / double($dbu))}]
    }
}
set spine_bottom [expr {$south_y + $pair_height + 0.6}]
set spine_top [expr {$north_y - 0.3}]
unit_region $block bus [list [list [expr {$last_bus_pin + 2.0}] $spine_bottom $pairs_east $spine_top]] \
    {u_distributor.g_bus* u_distributor.ins_*}

# The input stage stands in the south margin. Its 262 input wires then come from the west edge along the
# margin and enter the east region from below, not through the spine's mouth with the insert bus.
unit_region $block input [list [list [lindex $column_x 0] 0.3 $pairs_east [expr {$south_y - 0.3}]]] \
    {u_input_stage.*}
unit_region $block distributor [list [list $pairs_east 0 $die_width $halo_y1]] {u_distributor.*}
unit_region $block east [list [list $pairs_east 0 $die_width $halo_y1]] \
    {u_merger.* u_offset_sum.* u_regs.* u_core_regs.* u_clock_mux.* u_reset_core.* u_reset_axi.*}

# UNIT LOGIC
# Only registers keep their unit's name after synthesis, and the placer keeps every cell outside a group out
# of its region, so a unit's gates would land in the margins beside it. Each gate therefore joins the group
# that all the registers in its fanout belong to, or, where it only drives ports, the group of its drivers.
proc is_endpoint {inst} {
    expr {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]}
}

proc fanout_units {inst} {
    global units
    if {[info exists units($inst)]} { return $units($inst) }
    set units($inst) {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            if {[is_endpoint $next]} {
                set group [$next getGroup]
                lappend found [expr {$group eq "NULL" ? "none" : [$group getName]}]
            } else {
                lappend found {*}[fanout_units $next]
            }
        }
    }
    set units($inst) [lsort -unique $found]
}

set joined 0
set port_drivers {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [is_endpoint $inst] || ![[$inst getMaster] isCore]} continue
    # The selects ahead of the bus registers stay with the window, so that only the bus crosses to the spine.
    set found [lmap unit [fanout_units $inst] { expr {$unit eq "bus" ? "distributor" : $unit} }]
    set found [lsort -unique $found]
    if {[llength $found] == 1 && $found ne "none"} {
        [$block findGroup $found] addInst $inst
        incr joined
    } elseif {![llength $found]} {
        lappend port_drivers $inst
    }
}
foreach inst $port_drivers {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set group [[$driver getInst] getGroup]
            lappend found [expr {$group eq "NULL" ? "none" : [$group getName]}]
        }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1 && $found ne "none"} {
        [$block findGroup $found] addInst $inst
        incr joined
    }
}
puts "unit logic: $joined gates joined their unit's group"
foreach group [$block getGroups] {
    puts "region [$group getName]: [llength [$group getInsts]] cells"
}

# Rows end at the halo, so that neither cells nor rails enter it. Between the last partition column and the
# PLL's west halo only a strip of 4 um is left. Its rails joined the grid by a via stack at the strip's east end,
# beside the corridors of the PLL's pins, whose M4 pad stood at the line end of a PLL net's wire; the router
# could not clear the end-of-line rule there (7 markers, with M7 straps every 5.4 um). Where a partition stands
# less than 6 um before the halo, the row ends at that partition, so that the strip holds no cells, rails or
# stacks.
set halo_edge [expr {round([snap_down $halo_x1 $site_width] * $dbu)}]
set short_row [expr {round(6.0 * $dbu)}]
set dropped 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= round($halo_y1 * $dbu) || [$box xMax] < $halo_edge} continue
    set origin [$row getOrigin]
    set row_end [expr {min([$box xMax], $halo_edge)}]
    # A partition whose east edge stands less than 6 um before the halo takes the row's end to its west edge.
    foreach pair_name $pairs {
        set pbox [[$block findInst $pair_name] getBBox]
        if {[$pbox yMax] <= [$box yMin] || [$pbox yMin] >= [$box yMax]} continue
        if {[$pbox xMax] <= $row_end && $row_end - [$pbox xMax] < $short_row} {
            set row_end [$pbox xMin]
            incr dropped
        }
    }
    set sites [expr {($row_end - [lindex $origin 0]) / [$row getSpacing]}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $spacing
    }
}
puts "rows ended at a partition's west edge beside the PLL halo: $dropped"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 1.0 -halo_width_y 1.0

# POWER GRID
source flow/top/power.tcl

# PARTITION EDGES
# A via from M7 onto a partition's M6 side pin, or from M5 onto an M4 one, lands on the pin's outer end, and
# its enclosure then stands past the partition's edge, which breaks the end-of-line rule. The vertical layers
# are kept out of a thin band inside each side edge, so that side pins are reached along their own layer from
# the channels.
set edge_band [expr {round(0.2 * $dbu)}]
foreach name $pairs {
    set box [[$block findInst $name] getBBox]
    foreach layer_name {M3 M5 M7} {
        set layer [$tech findLayer $layer_name]
        odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [expr {[$box xMin] + $edge_band}] [$box yMax]
        odb::dbObstruction_create $block $layer [expr {[$box xMax] - $edge_band}] [$box yMin] [$box xMax] [$box yMax]
    }
}

# PINS
set ports [lmap term [$block getBTerms] { $term getName }]
proc ports_like {ports patterns} {
    set found {}
    foreach pattern $patterns { lappend found {*}[lsearch -all -inline -glob $ports $pattern] }
    return $found
}
set west [ports_like $ports {s_axis_*}]
set east [ports_like $ports {m_axis_* core_clk_out}]
set north [ports_like $ports {s_axil_* axi_clk ref_clk sys_rst_n axi_rst_n}]
set south [ports_like $ports {test_mode scan_en scan_in* scan_out*}]

set east_top [expr {$halo_y1 - 1.0}]
set north_end [expr {$halo_x1 - 1.0}]
set_io_pin_constraint -pin_names $west -region [list left:1.0-[expr {$south_y + 40.0}]]
set_io_pin_constraint -pin_names $east -region [list right:0-$east_top]
set_io_pin_constraint -pin_names $north -region [list top:[expr {$north_end - 200}]-$north_end]
set_io_pin_constraint -pin_names $south -region [list bottom:[expr {$die_width / 4}]-[expr {$die_width * 3 / 4}]]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
if {[info exists env(TOP_PINS)]} { source flow/spare/pins.tcl }

global_connect
check_supplies

write_db $out/floorplan.odb
write_def $out/floorplan.def
report_design_area
puts "die [format %.3f $die_width] x [format %.3f $die_height] um, east region [format %.3f $east_width] um"
