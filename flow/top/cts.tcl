source flow/top/settings.tcl
source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/top/timing.tcl
source tools/layout_hooks.tcl
source tools/top_layout_hooks.tcl

# Both corners are loaded for repair: slow for setup, fast for hold.
set out $env(TOP_OUT)
read_top_views {slow fast}
read_db $out/place.odb
read_top_sdc $env(TOP_SDC)
set_layout_rc
set_dont_use $layout_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

set block [ord::get_db_block]

# CLOCK TREE
# The tree builder makes the tree of the top's own registers, with the branches behind its clock gates, and
# the trees of the AXI4-Lite and reference clocks. The partition clock pins are taken off the clock first.
# Placed cells keep out of the PLL halo, and the tree's wires take the blockages around it.
set dbu [$block getDbUnitsPerMicron]
set pair_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "smb_lane_pair"} continue
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] - x y
    # The two rows are moved onto their tracks by different fractions of a um, so a column is found by rounding.
    set column [expr {round([[$inst getBBox] xMin] / (50.0 * $dbu))}]
    lappend pair_pins [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin $column]
    $pin disconnect
}
build_top_clock_tree $clock_buffers $clock_root $clock_skew_limit $clock_slew_aim $clock_buffer_distance

# PLL OUTPUT
# The tree builder gives the PLL output's net, whose one load is the clock mux 24 um of wire away, a root
# buffer of its own, which cost 21 ps of insertion at the slow corner (run top_route_5). The mux takes the
# PLL output again, and the buffer goes. The PLL's view gives its output no drive of its own, so that wire
# is timed as driven ideally.
set pll_net [[[$block findInst u_pll.u_pll] findITerm clk_out] getNet]
set pll_loads [lmap iterm [$pll_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if {[llength $pll_loads] != 1} { error "clock tree: the PLL output has [llength $pll_loads] loads, not one" }
set pll_load [lindex $pll_loads 0]
set pll_buffer [$pll_load getInst]
if {[$pll_buffer getName] ne "u_clock_mux.u_mux"} {
    if {![string match BUF* [[$pll_buffer getMaster] getName]]} {
        error "clock tree: the PLL output drives [$pll_buffer getName], neither the clock mux nor a buffer"
    }
    set buffered_net [[$pll_buffer findITerm Y] getNet]
    set mux_inputs [lmap iterm [$buffered_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $mux_inputs] != 1 || [[[lindex $mux_inputs 0] getInst] getName] ne "u_clock_mux.u_mux"} {
        error "clock tree: the PLL output's buffer [$pll_buffer getName] does not drive the clock mux alone"
    }
    set mux_input [lindex $mux_inputs 0]
    $mux_input disconnect
    $pll_load disconnect
    $mux_input connect $pll_net
    odb::dbInst_destroy $pll_buffer
    odb::dbNet_destroy $buffered_net
    puts "clock tree: PLL output buffer taken out, the clock mux is the PLL output's one load"
}

# PARTITION CLOCK TRUNK
# The eight partition clock pins hang on a trunk of large SLVT buffers, with widely spaced wires and one
# repeater every 200 um at most, from the tree's root buffer: down the east region to the spine, west along
# the spine to the centre of the pins, then an H to the four columns and the two pins of each. With the pins
# in the tree builder's own tree, its trunk ran through the north margin and the channels, and the
# partitions' latest registers came 60 ps over the insertion limit.
set trunk_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set trunk_step 200.0
set trunk_nets {}

proc trunk_buffer {name x y input} {
    global block dbu trunk_master trunk_nets
    set buffer [odb::dbInst_create $block $trunk_master $name]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    lappend trunk_nets [$net getName]
    return $net
}

# Repeaters every trunk_step um along a straight run, the last one at its end
proc trunk_run {prefix x1 y1 x2 y2 input} {
    global trunk_step
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set count [expr {max(1, int(ceil($length / $trunk_step)))}]
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / $count}]
        set input [trunk_buffer ${prefix}_$step [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}] $input]
    }
    return $input
}

set spine_y [expr {[tcl::mathop::+ {*}[lmap pin $pair_pins { lindex $pin 1 }]] / [llength $pair_pins]}]
set columns [lsort -integer -unique [lmap pin $pair_pins { lindex $pin 3 }]]
set column_x [lmap column $columns {
    set xs [lmap pin $pair_pins { expr {[lindex $pin 3] == $column ? [lindex $pin 0] : [continue]} }]
    expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}
}]
set left_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set right_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set centre_x [expr {($left_x + $right_x) / 2.0}]

# The tree's root buffer is the one load of the clock mux. The forwarded clock port has its own buffer from
# placement, which the tree takes as a sink, so the port follows the top's registers.
set tree_roots [lmap iterm [[[[$block findInst u_clock_mux.u_mux] findITerm Y] getNet] getITerms] {
    expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
}]
if {[llength $tree_roots] != 1} { error "clock tree: the clock mux drives [llength $tree_roots] cells, not one root buffer" }
set tree_root [lindex $tree_roots 0]
lassign [$tree_root getLocation] root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]
set net [trunk_run clkbuf_pair_down $root_x $root_y $root_x $spine_y [[$tree_root findITerm Y] getNet]]
set net [trunk_run clkbuf_pair_west $root_x $spine_y $centre_x $spine_y $net]
foreach side {left right} side_x [list $left_x $right_x] side_columns {{0 1} {2 3}} {
    set side_net [trunk_buffer clkbuf_pair_$side $side_x $spine_y $net]
    foreach index $side_columns {
        set column_net [trunk_buffer clkbuf_pair_column_$index [lindex $column_x $index] $spine_y $side_net]
        foreach pin $pair_pins {
            if {[lindex $pin 3] == [lindex $columns $index]} { [lindex $pin 2] connect $column_net }
        }
    }
}
detailed_placement
set_dont_touch [get_nets $trunk_nets]
keep_to_layers [get_nets $trunk_nets] M6-M7
# The extraction takes a wire's resistance from its length and layer alone, not from a rule's width, so a
# wider rule only adds capacitance: at four times the width the partition pins came 65 ps later than at two.
# The rule keeps the width and triples the spacing, which took 12 ps off the pins' arrival against double
# width and spacing.
create_ndr -name clock_trunk -width {M5:M7 *1} -spacing {M5:M7 *3}
foreach name $trunk_nets { assign_ndr -ndr clock_trunk -net $name }
puts "partition clock trunk: [llength $trunk_nets] buffers from [$tree_root getName], centre at [format %.1f $centre_x] um"

# TREE BALANCE
# The top's own tree came out between 404 and 504 ps at its mean register on L buffers, against about
# 560 ps at the partitions' mean register, which is the pin's arrival plus the partition's own insertion.
# Buffers go in ahead of the top's tree root until the top's mean is within 20 ps of its aim, so that the
# skew between the means stays under its limit of 100 ps from one placement to the next. The aim is 30 ps
# over the partitions' mean on placement estimates, which take every clock wire as M5: once routed, the top
# ends 13 to 23 ps before the partitions (run top_route_10). With the top's tree on L buffers and the trunk
# and partitions on SLVT ones, the top came 63 ps before them at the fast corner against 24 at the slow one
# (run top_route_6), so all three use SLVT. A later top costs the insert bus, which runs from top registers into
# the partitions and missed by 53 ps at global route with an aim of 60 ps.
set balance_aim 30.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_means {} {
    global env
    set top {}
    foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend top [get_property $pin arrival_max_rise]
    }
    set pairs [lmap pin [get_pins -hierarchical */clk] {
        expr {[get_property [get_cells -of_objects $pin] ref_name] eq "smb_lane_pair" ? [get_property $pin arrival_max_rise] : [continue]}
    }]
    list [expr {[tcl::mathop::+ {*}$top] / [llength $top]}] \
        [expr {[tcl::mathop::+ {*}$pairs] / [llength $pairs] + $env(PAIR_INSERTION_PS)}]
}
set balance_buffers 0
set loads {}
foreach iterm [[[$tree_root findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_pair_* [[$iterm getInst] getName]]} {
        lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
}
lassign [clock_means] top_mean pair_mean
while {$top_mean < $pair_mean + $balance_aim - 20.0 && $balance_buffers < 8} {
    set buffer [insert_buffer -buffer_cell BUFx12_ASAP7_75t_SL -load_pins [get_pins $loads] -load_pins_on_diff_nets \
        -buffer_name clkbuf_top_balance -net_name clknet_top_balance]
    if {[catch {get_full_name $buffer} name]} { set name [$buffer getName] }
    set loads [list $name/A]
    incr balance_buffers
    estimate_parasitics -placement
    lassign [clock_means] top_mean pair_mean
}
detailed_placement
puts "tree balance: $balance_buffers buffers ahead of [$tree_root getName], top mean [format %.1f $top_mean] ps,\
    partition mean [format %.1f $pair_mean] ps"

# INSERT BUS LAUNCH
# The insert bus runs up to 300 um from its registers in the spine into the partitions' input logic, and its
# paths are the top's longest: 5.4 ps of setup in flat timing on the layout's own extraction (run
# top_route_8). Its launch registers take the SLVT flop, whose clock-to-output is shorter; their hold into
# the partitions had 38 ps.
set bus_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^u_distributor\.(g_bus|ins_)} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFFH)[A-Za-z0-9]*_ASAP7_75t_[LR]$} $master]} continue
    set faster [[ord::get_db] findMaster [regsub {_[LR]$} $master _SL]]
    if {$faster eq "NULL"} { error "insert bus: no SLVT twin of $master" }
    $inst swapMaster $faster
    incr bus_flops
}
if {!$bus_flops} { error "insert bus: no launch register found" }
puts "insert bus: $bus_flops launch registers on SLVT flops"

# SPARE FLOPS
if {[info exists env(TOP_SPARES)]} { source flow/spare/tree.tcl }

# TIMING REPAIR
# Port budgets follow the tree's mean register arrival from here on.
set ::clock_tree_built 1
read_top_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency -digits 1 > $out/cts_clock_built.rpt

repair_design
repair_timing -setup -setup_margin $setup_margin

# Hold repair may use the delay cells, which the bar on small drive strengths would keep out.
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

write_db $out/cts.odb
write_def $out/cts.def
