# Connectivity of a routed database as plain lines, for the spare check and the patch derivation:
#   port NAME DIRECTION NET
#   cell NAME MASTER
#   pin CELL PIN DIRECTION NET        (NET is - where the pin is open)
read_db $env(DUMP_DB)
set block [ord::get_db_block]
set channel [open $env(DUMP_OUT) w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    puts $channel "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    puts $channel "cell [$inst getName] [$master getName]"
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        puts $channel "pin [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
    }
}
close $channel
