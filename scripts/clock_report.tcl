source scripts/clock_top.tcl

set insertion_limit $env(INSERTION_LIMIT_PS)
set skew_limit $env(SKEW_LIMIT_PS)

# PARTITION INSERTION
# The partition's own register arrivals behind its clock pin, from the report written with its views
set channel [open $env(PAIR_CLOCK_REPORT)]
set text [read $channel]
close $channel
# The registers take the rising edge, so the earliest and latest arrivals come from the rise section alone.
# A single pattern across the text matched the last latency line, the fall section's: Tcl takes a pattern's
# greed from its first quantifier, so the lazy one inside it ran on.
if {![regexp {mean register clock arrival ([-0-9.]+)} $text - pair_mean]} {
    error "clock report: no mean register arrival in $env(PAIR_CLOCK_REPORT)"
}
set rise_start [string first "rise -> rise" $text]
set fall_start [string first "fall -> fall" $text]
if {$rise_start < 0 || $fall_start < $rise_start} { error "clock report: no rise section in $env(PAIR_CLOCK_REPORT)" }
set rise_section [string range $text $rise_start $fall_start]
if {[regexp -all -line {^\s*[-0-9.]+\s+[-0-9.]+\s+latency$} $rise_section] != 1
    || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $rise_section - pair_early pair_late]} {
    error "clock report: no single latency line in the rise section of $env(PAIR_CLOCK_REPORT)"
}

if {![regexp {late-derate clock arrival at \d+ register and memory pins: earliest ([-0-9.]+) latest ([-0-9.]+)} $text - \
        pair_first pair_last]} {
    error "clock report: no late-derate sink range in $env(PAIR_CLOCK_REPORT)"
}

# TOP REGISTERS
# Arrivals are counted from the PLL output, where the clock is defined. Clock gates are no sinks.
set top_early {}
set top_late {}
set top_mean {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend top_early $early
    lappend top_late $late
    lappend top_mean [expr {($early + $late) / 2.0}]
}
if {![llength $top_mean]} { error "clock report: no top register of core_clk found" }
set mean [expr {[tcl::mathop::+ {*}$top_mean] / [llength $top_mean]}]
set groups [list [list top $mean [tcl::mathfunc::min {*}$top_early] [tcl::mathfunc::max {*}$top_late] \
    [tcl::mathfunc::min {*}$top_late]]]

# PARTITIONS
foreach pin [lsort -dictionary [lmap pin [get_pins -hierarchical */clk] { expr {[get_property [get_cells -of_objects $pin] ref_name] eq "smb_lane_pair" ? [get_full_name $pin] : [continue]} }]] {
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    lappend groups [list [file dirname $pin] [expr {($early + $late) / 2.0 + $pair_mean}] \
        [expr {$early + $pair_early}] [expr {$late + $pair_late}] [expr {$late + $pair_first}] $late]
}
if {[llength $groups] != 9} { error "clock report: [expr {[llength $groups] - 1}] partition clock pins found, 8 expected" }

# FIGURES
# Skew is the spread of the rising edge's arrival over every register and memory clock pin of the top and
# the eight partitions, each taken with the late derate, as insertion is. The spread from the early-derated
# earliest pin to the late-derated latest one also counts the derates' difference on the shared trunk,
# which no pair of registers sees, so it is printed alone.
puts [format "%-10s %10s %10s %10s %10s %10s" group mean first latest earliest pin_late]
foreach group $groups {
    lassign $group name mean early late first pin_late
    puts [format "%-10s %10.1f %10.1f %10.1f %10.1f %10s" $name $mean $first $late $early \
        [expr {$pin_late eq "" ? "-" : [format %.1f $pin_late]}]]
}
set means [lmap group $groups { lindex $group 1 }]
set insertion [tcl::mathfunc::max {*}[lmap group $groups { lindex $group 3 }]]
set skew [expr {$insertion - [tcl::mathfunc::min {*}[lmap group $groups { lindex $group 4 }]]}]
set spread [expr {$insertion - [tcl::mathfunc::min {*}[lmap group $groups { lindex $group 2 }]]}]
set mean_skew [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
puts [format "corner %s: insertion %.1f ps (limit %s), skew %.1f ps (limit %s), between means %.1f ps,\
    early-derated earliest to latest %.1f ps" $corner $insertion $insertion_limit $skew $skew_limit $mean_skew $spread]

set faults {}
if {$insertion > $insertion_limit} { lappend faults [format "insertion %.1f ps over %s" $insertion $insertion_limit] }
if {$skew > $skew_limit} { lappend faults [format "skew %.1f ps over %s" $skew $skew_limit] }
if {[llength $faults]} {
    puts "FAIL clock $corner: [join $faults {, }]"
    error "clock report: [join $faults {, }]"
}
puts "PASS clock $corner"
