# Static IR drop of the top's grid, from the bumps on M9, with the partitions' measured power as loads.
#
# The project's own stand-in for the top's power and IR sign-off items while the sign-off command cannot run
# them (see the pending list). It loads the routed top at the typical corner, gives each partition the total
# power that the partition's own sign-off measured, takes the top's cells and the PLL from their Liberty views
# with a default switching activity, feeds VDD and VSS from the bump points of the sign-off configuration, and
# writes the voltage at every instance pin. It prints one PASS or FAIL line a net against the top's share of
# the drop; a missing input, an empty result or an unread figure is a FAIL.
source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl

proc fail {text} { puts "FAIL top ir: $text"; exit 1 }

foreach name {IR_DB IR_SPEF PAIR_LEF PLL_LEF PAIR_LIB PLL_LIB TOP_SDC IR_OUT IR_PAIR_MW IR_SUPPLY_V IR_LIMIT_PCT
              IR_ACTIVITY IR_VSRC_VDD IR_VSRC_VSS} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
foreach name {IR_DB IR_SPEF PAIR_LEF PLL_LEF PAIR_LIB PLL_LIB TOP_SDC IR_VSRC_VDD IR_VSRC_VSS} {
    if {![file isfile $env($name)]} { fail "$env($name) ($name) is missing" }
}
if {!([string is double -strict $env(IR_PAIR_MW)] && $env(IR_PAIR_MW) > 0)} {
    fail "the partition power '$env(IR_PAIR_MW)' mW is not a positive number"
}

# VIEWS
# Power at the typical corner, as the sign-off command reads it
read_views typical
read_lef $env(PAIR_LEF)
read_lef $env(PLL_LEF)
read_liberty $env(PAIR_LIB)
read_liberty $env(PLL_LIB)
read_db $env(IR_DB)
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $env(IR_SPEF)

# The platform gives M8 and M9 no resistance; these are the kit's extraction figures per um at minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# LOADS
# Inputs toggle at IR_ACTIVITY of the clock; the partitions are black boxes here, so each draws the power of the
# partition's sign-off, and the PLL its Liberty leakage.
set_power_activity -input -activity $env(IR_ACTIVITY)
set block [ord::get_db_block]
set pairs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "smb_lane_pair"} {
        lappend pairs [$inst getName]
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {$env(IR_PAIR_MW) * 1e-3}]
    }
}
if {[llength $pairs] != 8} { fail "found [llength $pairs] partitions, not 8" }
report_power

# SOLVE
set_pdnsim_net_voltage -net VDD -voltage $env(IR_SUPPLY_V)
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $env(IR_OUT)
set status 0
foreach net {VDD VSS} {
    set csv $env(IR_OUT)/$net.voltage.csv
    file delete -force $csv
    analyze_power_grid -net $net -vsrc $env(IR_VSRC_$net) -voltage_file $csv
    if {![file isfile $csv]} { fail "no voltage file for $net" }
    # Columns as the analysis writes them; the voltage column is found by its name.
    set f [open $csv]
    set header [split [string trim [gets $f]] ,]
    set col [lsearch -regexp $header {(?i)^\s*voltage}]
    set icol [lsearch -regexp $header {(?i)^\s*instance}]
    if {$col < 0 || $icol < 0} { close $f; fail "$csv has no voltage or instance column: $header" }
    set worst ""; set where ""; set rows 0
    while {[gets $f line] >= 0} {
        if {[string trim $line] eq ""} continue
        set fields [split $line ,]
        set v [lindex $fields $col]
        if {![string is double -strict $v]} { close $f; fail "$csv: unread line '$line'" }
        incr rows
        set drop [expr {$net eq "VDD" ? $env(IR_SUPPLY_V) - $v : $v}]
        if {$worst eq "" || $drop > $worst} { set worst $drop; set where [lindex $fields $icol] }
    }
    close $f
    if {$rows == 0} { fail "$csv has no pins" }
    set pct [expr {100.0 * $worst / $env(IR_SUPPLY_V)}]
    set text [format "%s %.3f%% (%.2f mV at %s, %d pins), limit %s%%" $net $pct [expr {1000 * $worst}] $where \
                  $rows $env(IR_LIMIT_PCT)]
    if {$pct > $env(IR_LIMIT_PCT)} {
        puts "FAIL top ir $text"; set status 1
    } else {
        puts "PASS top ir $text"
    }
}
exit $status
