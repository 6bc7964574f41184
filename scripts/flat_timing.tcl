source flow/common/libraries.tcl

# TOP ESTIMATE
# Before the top has its own sign-off outputs, its latest database gives the netlist, and placement gives
# its wire estimates, so the flat check can run ahead of routing.
if {[info exists env(FLAT_ESTIMATE_DB)]} {
    source flow/common/layout.tcl
    source flow/common/design.tcl
    read_views slow
    read_lef $env(FLAT_PAIR_LEF)
    read_lef $env(FLAT_PLL_LEF)
    read_liberty $env(FLAT_PAIR_LIB)
    read_liberty $env(FLAT_PLL_LIB)
    read_db $env(FLAT_ESTIMATE_DB)

    # The netlist writer renames a net that shares a port's name without being on that port, and the SPEF
    # would then put its wires on the port's net. Renaming it first keeps all three files in step.
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set port [$block findBTerm [$net getName]]
        if {$port ne "NULL" && [$port getNet] ne $net} { $net rename [$net getName]_internal }
    }

    set_layout_rc
    estimate_parasitics -$env(FLAT_ESTIMATE) -spef_file $env(FLAT_TOP_SPEF)
    write_verilog -remove_cells [list $tap_master] $env(FLAT_TOP_NETLIST)
    exit 0
}

set mode $env(FLAT_MODE)
set corner $env(FLAT_CORNER)
set out $env(FLAT_OUT)
set label "$mode $corner"
file mkdir $out

proc fail {text} {
    global label
    puts "FAIL flat $label: $text"
    exit 1
}

# INPUTS
# Each is named by the make include. A missing one fails the check.
set inputs [dict create top_netlist $env(FLAT_TOP_NETLIST) top_spef $env(FLAT_TOP_SPEF) \
    pair_netlist $env(FLAT_PAIR_NETLIST) pair_spef $env(FLAT_PAIR_SPEF) sdc $env(FLAT_SDC) pll_lib $env(FLAT_PLL_LIB)]
# Sign-off times with copies of the sequential libraries whose clock gates have no condition on their clock
# arc, because OpenSTA passes no clock through a gate whose enable is held at 1. The flat run takes the same.
set gate_lib_dir $env(FLAT_GATE_LIB_DIR)
set libs {}
foreach lib [corner_libs $corner] {
    if {[string match *_SEQ_* [file tail $lib]]} { set lib $gate_lib_dir/[file tail $lib] }
    lappend libs $lib
}
lappend libs {*}$macro_libs [dict get $inputs pll_lib]
foreach file [concat [dict values $inputs] $libs] {
    if {![file readable $file]} { fail "missing input $file" }
}

# DESIGN
# Linked from Liberty alone, with the module hierarchy kept so that each partition's SPEF can be read at its
# instance.
foreach lib $libs { read_liberty $lib }
read_verilog [dict get $inputs pair_netlist]
read_verilog [dict get $inputs top_netlist]
if {![link_design -hier -no_black_boxes fathom_smb]} { fail "the netlists do not link" }

set pairs [lsort -dictionary [lmap cell [get_cells -filter "ref_name == smb_lane_pair"] { get_full_name $cell }]]
if {[llength $pairs] != 8} { fail "[llength $pairs] partition instances found, 8 expected" }

proc read_parasitics {} {
    global inputs pairs
    read_spef [dict get $inputs top_spef]
    foreach pair $pairs { read_spef -path $pair [dict get $inputs pair_spef] }
}
read_parasitics

# CONSTRAINTS
# The SDC sees a built tree, so its port budgets count from the mean register arrival of the flat design.
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Each partition releases rst_n through its own reset synchronizer, and its own constraints check no hold
# from that port. The top's constraints cannot name the pin, so the flat session carries the exception.
set_false_path -hold -through [get_pins [lmap pair $pairs { string cat $pair /rst_n }]]  ;# partition reset synchronizer

# The memories have a typical view only, so they take 10% instead of the SDC's 5%.
foreach master $macro_masters {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$master]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$master]
}

# The SDC's arrival queries leave each net's reduced model behind, which its later loads do not reach, so
# every SPEF is read again.
read_parasitics

# ANNOTATION
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation - unannotated]} { fail "no parasitic annotation report" }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation - partial]} { fail "no parasitic annotation report" }

# A driver without parasitics counts only where its net has a load and can switch. Unused memory outputs
# and unread port bits have no load, and tie cells with their buffers are constant.
proc load_count {driver} {
    set object [get_pins -quiet $driver]
    if {[llength $object] && [sta::pin_sim_logic_value $object] in {0 1}} { return 0 }
    if {![llength $object]} { set object [get_ports -quiet $driver] }
    if {![llength $object]} { return -1 }
    set net [get_nets -quiet -of_objects $object]
    if {![llength $net]} { return 0 }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $outputs]}
}
set bare {}
set listed [lrange [split [string trim $annotation] \n] 1 end]
foreach line $listed {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} continue
    set loads [load_count $driver]
    if {$loads != 0} { lappend bare $driver }
}
set channel [open $out/unannotated.txt w]
puts $channel [join $bare \n]
close $channel
puts [format "annotation: %d drivers without parasitics, %d of them loaded and switching, %d partly annotated" $unannotated [llength $bare] $partial]

# LOOPS
with_output_to_variable loops { check_setup -loops -verbose }
puts "loops: [string trim $loops]"
if {[string trim $loops] ne ""} { fail "combinational loops, see flat.log" }

# SLACK
proc level {pin} {
    if {[regexp {^(u_pair[0-9]+)/} $pin - pair]} { return $pair }
    return top
}

proc path_line {path} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    format "%8.1f  %-8s %-8s %s -> %s" [get_property $path slack] [level $start] [level $end] $start $end
}

set summary [open $out/summary.rpt w]
set figures {}
foreach side {max min} name {setup hold} {
    set worst [worst_slack -$side]
    set tns [total_negative_slack -$side]
    dict set figures $name [list $worst $tns]
    puts $summary [format "%s WNS %.1f ps, TNS %.1f ps" $name $worst $tns]
}

# FAILING ENDPOINTS
# Every endpoint with negative slack, not only the worst paths reported below, counted by kind and listed in
# failing_setup.txt and failing_hold.txt.
foreach side {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
    set kinds [dict create "output port" 0 "top register" 0 "partition register" 0]
    set channel [open $out/failing_$name.txt w]
    foreach path $paths {
        set end [get_property $path endpoint]
        set end_name [get_full_name $end]
        if {[llength [get_ports -quiet $end_name]]} {
            set kind "output port"
        } elseif {[level $end_name] eq "top"} {
            set kind "top register"
        } else {
            set kind "partition register"
        }
        dict incr kinds $kind
        puts $channel [format "%8.1f  %-18s %s" [get_property $path slack] $kind $end_name]
    }
    close $channel
    puts $summary [format "%s: %d failing endpoints (%s)" $name [llength $paths] \
        [join [lmap {kind count} $kinds { format "%d %s" $count [expr {$count == 1 ? $kind : "${kind}s"}] }] ", "]]
}

# BOUNDARY PATHS
# Paths through a partition's ports, worst first, by the level that launches and the level that captures
set boundary [get_pins [lmap pair $pairs { string cat $pair /* }]]
foreach side {max min} name {setup hold} {
    set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    set worst ""
    set classes {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set start [level [get_full_name [get_property $path startpoint]]]
        set end [level [get_full_name [get_property $path endpoint]]]
        set class [expr {$start eq "top" ? "top" : "partition"}]->[expr {$end eq "top" ? "top" : "partition"}]
        if {$start ne "top" && $start eq $end} { set class partition->same }
        if {![dict exists $classes $class] || $slack < [dict get $classes $class]} { dict set classes $class $slack }
    }
    if {$worst eq ""} { fail "no $name path crosses a partition boundary" }
    dict set figures boundary_$name $worst
    puts $summary [format "%s across partition ports, worst %d endpoints: worst %.1f ps" $name [llength $paths] $worst]
    dict for {class slack} $classes { puts $summary [format "  %-16s worst %8.1f ps" $class $slack] }
    puts $summary "  worst ten:"
    foreach path [lrange $paths 0 9] { puts $summary "  [path_line $path]" }
}

# WORST PATHS
report_checks -sort_by_slack -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $out/setup.rpt
report_checks -sort_by_slack -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $out/hold.rpt
report_checks -sort_by_slack -path_delay max -through $boundary -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_boundary.rpt
report_checks -sort_by_slack -path_delay min -through $boundary -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $out/hold_boundary.rpt

# CLOCK
# Arrivals count from where the mode's clock is defined: the PLL output in function mode, ref_clk in shift
# mode. Clock gates are no sinks. Each group's mean is the midpoint of early and late over its registers.
# Skew is the spread of the late-derated arrival over every register and memory clock pin, as insertion is
# counted.
set clock_name [expr {$mode eq "func" ? "core_clk" : "ref_clk"}]
set groups {}
set stopped {}
set macro_latest 0.0
set sink_late {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$cell in $macro_masters} {
        set macro_latest [expr {max($macro_latest, $late)}]
        lappend sink_late $late
        continue
    }
    if {[string match ICG* $cell]} continue
    # A clock gate whose enable is tied low stops the clock, as in the first chain stage's count buffer.
    if {![string is double -strict $late] || abs($late) > 1e9} {
        lappend stopped $name
        continue
    }
    dict lappend groups [level $name] [list $early $late $name]
    lappend sink_late $late
}
if {[dict size $groups] != 9} { fail "$clock_name reaches [dict size $groups] of the 9 levels" }

puts $summary [format "clock %s from %s, registers by level:" $clock_name [expr {$mode eq "func" ? "u_pll.u_pll/clk_out" : "port ref_clk"}]]
puts $summary [format "  %-8s %9s %9s %9s %9s" level registers mean earliest latest]
set means {}
set earliest ""
set latest ""
foreach group [lsort -dictionary [dict keys $groups]] {
    set pins [dict get $groups $group]
    set total 0.0
    foreach entry $pins { set total [expr {$total + ([lindex $entry 0] + [lindex $entry 1]) / 2.0}] }
    set mean [expr {$total / [llength $pins]}]
    set first [lindex [lsort -real -index 0 $pins] 0]
    set last [lindex [lsort -real -index 1 $pins] end]
    if {$earliest eq "" || [lindex $first 0] < [lindex $earliest 0]} { set earliest $first }
    if {$latest eq "" || [lindex $last 1] > [lindex $latest 1]} { set latest $last }
    dict set means $group $mean
    puts $summary [format "  %-8s %9d %9.1f %9.1f %9.1f" $group [llength $pins] $mean [lindex $first 0] [lindex $last 1]]
}
set insertion [lindex $latest 1]
set insertion [tcl::mathfunc::max $insertion $macro_latest]
set skew [expr {[tcl::mathfunc::max {*}$sink_late] - [tcl::mathfunc::min {*}$sink_late]}]
set mean_skew [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts $summary [format "  insertion %.1f ps at %s" $insertion [lindex $latest 2]]
puts $summary [format "  earliest %.1f ps at %s, with the early derate" [lindex $earliest 0] [lindex $earliest 2]]
puts $summary [format "  skew %.1f ps over %d register and memory pins, between level means %.1f ps, memories' latest clock pin %.1f ps" \
    $skew [llength $sink_late] $mean_skew $macro_latest]
puts $summary [format "  %d registers with a stopped clock, listed in stopped_clock.txt" [llength $stopped]]
set channel [open $out/stopped_clock.txt w]
puts $channel [join $stopped \n]
close $channel
dict set figures insertion $insertion
dict set figures skew $skew

# PORT REFERENCE
# The SDC's port budgets count from the register nearest the mean of every register that it sees, here
# those of both levels. The top's own sign-off sees only the top's registers.
set reference [lindex [at_mean_arrival $clock_name] end]
if {[llength $reference] == 1 && ![string match -* $reference]} {
    puts $summary [format "  port reference %s at %.1f ps, against the top registers' mean %.1f ps" \
        [get_full_name $reference] [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2.0}] \
        [dict get $means top]]
} else {
    fail "the SDC's port reference for $clock_name is not a pin"
}

# VERDICT
set insertion_limit $env(FLAT_INSERTION_LIMIT_PS)
set skew_limit $env(FLAT_SKEW_LIMIT_PS)
lassign [dict get $figures setup] setup_wns setup_tns
lassign [dict get $figures hold] hold_wns hold_tns
set faults {}
if {$setup_wns < 0} { lappend faults [format "setup %.1f ps" $setup_wns] }
if {$hold_wns < 0} { lappend faults [format "hold %.1f ps" $hold_wns] }
if {[llength $bare]} { lappend faults "[llength $bare] loaded nets without parasitics" }
# The insertion and skew limits are those of the core clock, so shift mode only reports its figures.
if {$mode eq "func"} {
    if {$insertion > $insertion_limit} { lappend faults [format "insertion %.1f ps over %s" $insertion $insertion_limit] }
    if {$skew > $skew_limit} { lappend faults [format "skew %.1f ps over %s" $skew $skew_limit] }
}
set line [format "flat %s on %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f, boundary setup %.1f hold %.1f, insertion %.1f, skew %.1f ps" \
    $label $env(FLAT_STAGE) $setup_wns $setup_tns $hold_wns $hold_tns [dict get $figures boundary_setup] \
    [dict get $figures boundary_hold] $insertion $skew]
puts $summary $line
close $summary
if {[llength $faults]} {
    puts "FAIL $line; [join $faults {, }]"
    exit 1
}
puts "PASS $line"
