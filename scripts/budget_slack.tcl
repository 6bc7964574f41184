# The figures are for the routed database and its extracted wires only.
if {$env(CLOCK_SPEF) eq ""} { error "budget slack: no extracted wires given" }
source scripts/clock_top.tcl
set mode $env(BUDGET_MODE)

# PORT GROUPS
# Name, mode, partition pin patterns and the checks reported. The partition's reset has no hold check, since
# it is asserted at once and released through the partition's own synchronizer. The clock pins carry no data,
# and pair_index, test_mode and scan_en are constant in both modes, so they form no group.
set groups {
    insert_bus  func  {ins_*}              {max min}
    credits     func  {crd_*}              {max min}
    collect_in  func  {chain_in_*}         {max min}
    collect_out func  {chain_out_*}        {max min}
    count_in    func  {cnt_in_*}           {max min}
    count_out   func  {cnt_out_*}          {max min}
    status      func  {sts_*}              {max min}
    reset       func  {rst_n}              {max}
    scan        shift {scan_in* scan_out*} {max min}
}

# PARTITIONS
set pairs [lsort -dictionary [lmap cell [get_cells -filter "ref_name == smb_lane_pair"] { get_full_name $cell }]]
if {[llength $pairs] != 8} { error "budget slack: [llength $pairs] partitions found, 8 expected" }

# WORST PATH
# {slack pin} of the worst path through any of the pins, the pin being the first of them on the path, or
# empty when no constrained path passes them
proc worst_through {pins delay} {
    set names [lmap pin $pins { get_full_name $pin }]
    set worst {}
    foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set slack [get_property $end slack]
        if {![string is double -strict $slack]} continue
        if {[llength $worst] && $slack >= [lindex $worst 0]} continue
        set through ""
        foreach point [get_property $end points] {
            set name [get_full_name [get_property $point pin]]
            if {$name in $names} {
                set through $name
                break
            }
        }
        set worst [list $slack $through]
    }
    return $worst
}

# SLACK BY GROUP
# Inputs and outputs of a group are reported apart, since their budgets differ.
set rows {}
set faults {}
foreach {group group_mode patterns checks} $groups {
    if {$group_mode ne $mode} continue
    set found {in {} out {}}
    foreach pair $pairs {
        foreach pattern $patterns {
            set pins [get_pins -quiet $pair/$pattern]
            if {![llength $pins]} {
                lappend faults "$group: no pin $pair/$pattern"
                continue
            }
            dict lappend found in {*}[get_pins -quiet $pair/$pattern -filter "direction == input"]
            dict lappend found out {*}[get_pins -quiet $pair/$pattern -filter "direction == output"]
        }
    }
    foreach direction {in out} {
        set pins [dict get $found $direction]
        if {![llength $pins]} continue
        set row [list $group $direction [llength $pins]]
        foreach delay {max min} {
            if {$delay ni $checks} {
                lappend row - -
                continue
            }
            set worst [worst_through $pins $delay]
            if {![llength $worst]} {
                lappend faults "$group: no [expr {$delay eq "max" ? "setup" : "hold"}] path through its $direction pins"
                lappend row - -
                continue
            }
            lappend row [format %.1f [lindex $worst 0]] [lindex $worst 1]
            report_checks -through $pins -path_delay $delay -digits 1
        }
        lappend rows $row
    }
}
if {![llength $rows] && ![llength $faults]} { lappend faults "no group for mode $mode" }

# FIGURES
puts "budget slack $mode $corner (ps)"
puts [format "%-12s %-4s %5s %8s %-26s %8s %-26s" group dir pins setup "worst setup at" hold "worst hold at"]
foreach row $rows {
    puts [format "%-12s %-4s %5d %8s %-26s %8s %-26s" {*}$row]
}
if {[llength $faults]} {
    puts "FAIL budget slack $mode $corner: [join $faults {, }]"
    error "budget slack: [join $faults {, }]"
}
puts "DONE budget slack $mode $corner"
