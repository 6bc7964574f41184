source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/checks.tcl

# VIEWS
# One corner a session, since with several loaded every model would take the slow corner's clock to output.
# The partition and the PLL are timed by their own views of the same corner.
set corner $env(HANDOFF_CORNER)
set out $env(HANDOFF_OUT)
read_views $corner
read_lef $env(PAIR_LEF)
read_lef $env(PLL_LEF)
read_liberty $env(PAIR_LIB)
read_liberty $env(PLL_LIB)
read_db $env(HANDOFF_DB)

# EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/fathom_smb_$corner.spef
read_spef $out/fathom_smb_$corner.spef

# CONSTRAINTS
# Function mode, from the SDC without its driving cell, which would be counted into every arc of the model.
set ::clock_tree_built 1
read_sdc_checked $env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# FORWARDED CLOCK
# The stream ports are timed against the edge at core_clk_out, taken midway between its early and late
# arrival from the PLL output, as the integration notes measure it.
set port [get_ports core_clk_out]
set source [get_full_name [get_property [get_clocks core_clk] sources]]
if {$source ni [lmap pin [get_fanin -to $port -startpoints_only] { get_full_name $pin }]} {
    error "model: core_clk_out is not reached from $source"
}
with_output_to_variable text { report_arrival -digits 3 $port }
if {![regexp {\(core_clk_out \^\) r ([-0-9.]+):([-0-9.]+)} $text - early late]} {
    error "model: no arrival of core_clk_out at its port"
}
set forwarded [expr {($early + $late) / 2.0}]
puts [format "model %s: core_clk_out %.1f ps after the PLL output" $corner $forwarded]

# The model writer gives arcs only to clocks with a port among their sources, and it stops with an internal
# error where that port is an output. For this session alone, which writes no database, the port is cut
# from its buffer and made an input, and the core clock takes it as a second source. The arcs then count
# from the edge at the PLL output, and are moved to the port's edge below.
set period [get_property [get_clocks core_clk] period]
set bterm [[ord::get_db_block] findBTerm core_clk_out]
$bterm disconnect
$bterm setIoType INPUT
delete_generated_clock [get_clocks core_clk_out]
create_clock -name core_clk -period $period [concat [get_pins $source] [get_ports core_clk_out]]
set_propagated_clock [get_clocks core_clk]

# MODEL
set raw $env(HANDOFF_WORK)/fathom_smb_${corner}_raw.lib
write_timing_model -library_name fathom_smb_$corner -cell_name fathom_smb $raw

# EDGE AT THE PORT
# Every time that counts from the core clock's edge moves by the port's arrival: checks at the inputs grow
# by it, and clock to output shrinks by it. Pulse width and period stay. The port's clock tree paths are
# left out: every arc already counts from the port's edge, and the layout tool, timing a chip with this
# model, moves the clock at the port by them once more. core_clk_out becomes an output again.
array set sign {
    setup_rising 1 setup_falling 1 recovery_rising 1 recovery_falling 1
    hold_rising -1 hold_falling -1 removal_rising -1 removal_falling -1
    rising_edge -1 falling_edge -1 min_pulse_width 0 minimum_period 0
}

proc shifted {line offset} {
    set result ""
    set start 0
    foreach {whole text} [regexp -all -inline -indices {"([^"]*)"} $line] {
        append result [string range $line $start [lindex $text 0]-1]
        set values {}
        foreach value [split [string range $line {*}$text] ,] {
            set value [string trim $value]
            set places [expr {[string first . $value] < 0 ? 0 : [string length $value] - [string first . $value] - 1}]
            lappend values [format %.${places}f [expr {$value + $offset}]]
        }
        append result [join $values ,]
        set start [expr {[lindex $text 1] + 1}]
    }
    append result [string range $line $start end]
}

proc move_group {lines offset} {
    set moved {}
    set table ""
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*(\w+)\([^)]*\)\s*\{\s*$} $line - name]} { set table $name }
        if {[regexp {values\(} $line]} { set inside 1 }
        if {$inside && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
            lappend moved [shifted $line $offset]
        } else {
            lappend moved $line
        }
        if {$inside && [string first ");" $line] >= 0} { set inside 0 }
    }
    return $moved
}

set channel [open $raw]
set lines [split [read $channel] "\n"]
close $channel
set result {}
set pin ""
set group {}
set depth 0
set moved 0
foreach line $lines {
    if {[llength $group]} {
        lappend group $line
        incr depth [expr {[llength [split $line "\{"]] - [llength [split $line "\}"]]}]
        if {$depth > 0} continue
        set text [join $group "\n"]
        regexp {related_pin : "([^"]*)"} $text - related
        if {![regexp {timing_type : (\w+)} $text - type]} { set type combinational }
        if {$pin eq "core_clk_out" && [string match *_clock_tree_path $type]} {
            set group {}
            continue
        }
        if {$related eq "core_clk_out"} {
            if {![info exists sign($type)]} { error "model: no rule to move a $type arc of $pin" }
            set group [move_group $group [expr {$sign($type) * $forwarded}]]
            if {$sign($type)} { incr moved }
        }
        lappend result {*}$group
        set group {}
        continue
    }
    if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line - - pin]} {
        lappend result $line
        continue
    }
    if {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set group [list $line]
        set depth 1
        set related ""
        continue
    }
    if {$pin eq "core_clk_out" && [regexp {^(\s*)direction : input;} $line - indent]} {
        set line "${indent}direction : output;"
    }
    lappend result $line
}
if {!$moved} { error "model: no arc of core_clk_out in $raw" }
set channel [open $out/fathom_smb_$corner.lib w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts [format "model %s: %d arcs moved to the edge at core_clk_out" $corner $moved]
