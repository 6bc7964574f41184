set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the cells in the channels and the east region; M7, M8 and M9 carry the supply
# over the partitions. The M9 straps of one net stand 40 um apart, under the bump columns of that net. The
# sign-off IR check draws a partition's whole current at its middle, up to 20 um from the nearest M9 strap of
# a net, and through its own M6 straps to the nearest M7 strap. With an M7 strap of each net every 5.4 um and
# a 2 um M8 strap every 10 um the drop read 2.7% on both nets against the top's 2% share; M8 straps every
# 6 um (the widest strap at the wide-metal spacing) took it to 2.2%, and M7 twice as dense over the
# partitions to 1.4% (VDD) and 1.7% (VSS). M8 and M9 carry no signals. M7 stays at 5.4 um elsewhere, because
# denser M7 over the spine slowed the clock trunk below it by about 90 ps.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 3.2 -pitch 40.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
# The kit's spacing rules need the V6, V7 and V8 cuts farther apart than the default via arrays set them: V6
# cuts 45 nm apart at least, which the default array under each M7 strap (34 nm) breaks.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.1 0.1}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition's supply pins are straps on M6, which the top's M7 straps cross and reach with vias. The
# sign-off IR check draws a partition's whole current from its M6 straps at the partition's middle, so over
# each partition the M7 straps stand twice as dense, a strap of either net every 2.7 um, on the top's own
# pattern. Each partition has a grid of its own, since a grid's offsets count from its partition's edge.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "smb_lane_pair"} continue
    set name [$inst getName]
    set left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set first [expr {ceil(($left - 2.0) / 5.4) * 5.4 + 2.0}]
    set right [expr {[[$inst getBBox] xMax] / double($dbu)}]
    set count [expr {int(floor(($right - 2.0) / 5.4) - ceil(($left - 2.0) / 5.4)) + 1}]
    define_pdn_grid -name pair_$name -macro -instances $name -voltage_domains CORE -grid_over_boundary
    add_pdn_stripe -grid pair_$name -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset [expr {$first - $left}] \
        -number_of_straps [expr {2 * $count}] -starts_with POWER
    # V6 cuts 45 nm apart at least, which the default array breaks.
    add_pdn_connect -grid pair_$name -layers {M6 M7} -cut_pitch {0.08 0.08}
    add_pdn_connect -grid pair_$name -layers {M7 M8} -cut_pitch {0.1 0.1}
}

# PLL
# The PLL's supply pins are on M7 inside its body; the M8 straps over it reach them with V7.
define_pdn_grid -name pll -macro -cells {smb_pll} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch {0.1 0.1}

pdngen
