# RELEASED PINS
# The top keeps the released abstract: every signal port takes its released pin shapes in place of those just
# placed.
set tech [[ord::get_db] getTech]
set channel [open $env(TOP_PINS)]
set shapes {}
while {[gets $channel line] >= 0} {
    if {[string match #* $line]} continue
    lassign $line name layer x0 y0 x1 y1
    dict lappend shapes $name [list $layer $x0 $y0 $x1 $y1]
}
close $channel
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $shapes $name]} { error "released pins: no shape for port $name" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape [dict get $shapes $name] {
        lassign $shape layer x0 y0 x1 y1
        odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    $bpin setPlacementStatus PLACED
    incr moved
}
if {$moved != [dict size $shapes]} { error "released pins: $moved ports here, [dict size $shapes] in the released top" }
puts "released pins: $moved ports take the released top's shapes"
