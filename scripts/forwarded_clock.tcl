# The figures are for the routed database and its extracted wires only.
if {$env(CLOCK_SPEF) eq ""} { error "forwarded clock: no extracted wires given" }
source scripts/clock_top.tcl

# FORWARDED CLOCK PORT
# Arrivals count from the PLL output, where core_clk is defined and core_clk_out takes its source. The port's
# figure is read from the arrival report, so that only core_clk_out's rising edge counts.
set port [get_ports -quiet core_clk_out]
if {![llength $port]} { error "forwarded clock: $env(CLOCK_DB) has no port core_clk_out" }

# A port cut off from the tree still shows its own clock at zero latency, so the trace back to core_clk's
# source is checked first.
set source [get_full_name [get_property [get_clocks core_clk] sources]]
if {$source ni [lmap pin [get_fanin -to $port -startpoints_only] { get_full_name $pin }]} {
    error "forwarded clock: core_clk_out is not reached from $source"
}
with_output_to_variable text { report_arrival -digits 3 $port }
if {![regexp {\(core_clk_out \^\) r ([-0-9.]+):([-0-9.]+)} $text - port_early port_late]} {
    error "forwarded clock: no arrival of core_clk_out at its port"
}
set port_mean [expr {($port_early + $port_late) / 2.0}]
set port_driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == output"]
set driver_name [expr {[llength $port_driver] ? [get_full_name $port_driver] : "none"}]

# CORE CLOCK REGISTERS
# Macros and clock gates are no port registers.
set registers {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    dict set registers [get_full_name $cell] $pin
}

# PORT REGISTERS
# Inputs are traced forward to the first register data pins, outputs back to the registers that launch them,
# through buffers and logic alike. Ends that are no core_clk register (tied outputs, clock gates) are only counted.
set groups {
    s_axis               in  {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tvalid}
    m_axis_nz            out {m_axis_nz_tdata* m_axis_nz_tkeep* m_axis_nz_tlast m_axis_nz_tvalid}
    m_axis_offset        out {m_axis_offset_tdata* m_axis_offset_tkeep* m_axis_offset_tlast m_axis_offset_tvalid}
    s_axis_tready        out s_axis_tready
    m_axis_nz_tready     in  m_axis_nz_tready
    m_axis_offset_tready in  m_axis_offset_tready
}
set rows {}
set faults {}
foreach {group direction patterns} $groups {
    set ports [get_ports -quiet $patterns]
    if {![llength $ports]} {
        lappend faults "no port of $group"
        continue
    }
    if {$direction eq "in"} {
        set ends [get_fanout -from $ports -endpoints_only]
    } else {
        set ends [get_fanin -to $ports -startpoints_only]
    }
    set found {}
    set others 0
    foreach end $ends {
        set name [expr {[get_property $end is_port] ? "" : [get_full_name [get_cells -of_objects $end]]}]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        } else {
            incr others
        }
    }
    if {![dict size $found]} {
        lappend faults "no core_clk register found for $group"
        continue
    }
    set early {}
    set late {}
    foreach pin [dict values $found] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {0 in [lmap time [concat $early $late] { string is double -strict $time }]} {
        lappend faults "a register of $group has no clock arrival"
        continue
    }
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $early])}]
    lappend rows [list $group [llength $ports] [dict size $found] $others $mean \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [expr {$mean - $port_mean}]]
}

# FIGURES
puts [format "forwarded clock %s: core_clk_out from the PLL output early %.1f late %.1f mean %.1f ps, driven by %s" \
    $corner $port_early $port_late $port_mean $driver_name]
puts [format "%-22s %6s %10s %7s %8s %9s %8s %11s" group ports registers other mean earliest latest minus_port]
foreach row $rows {
    puts [format "%-22s %6d %10d %7d %8.1f %9.1f %8.1f %11.1f" {*}$row]
}
if {[llength $faults]} {
    puts "FAIL forwarded clock $corner: [join $faults {, }]"
    error "forwarded clock: [join $faults {, }]"
}
puts "DONE forwarded clock $corner"
