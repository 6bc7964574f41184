# SPARE FLOPS
# The tree has taken the spare flops as sinks. From here on, repair and resizing leave them alone too.
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match spare_*_dff* [$inst getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} { error "spares: [$inst getName] has no clock after the tree" }
    $inst setDoNotTouch 1
    incr spare_flops
}
puts "spares: $spare_flops flops clocked by the tree and held"
