# SIDES
# Insert bus, credits, status, clock, reset, index and scan enter from the
# south. The chains run west to east, entering and leaving in the band
# below the macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south {}
set west {}
set east {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    chain_in_* - cnt_in_* { lappend west $name }
    chain_out_* - cnt_out_* { lappend east $name }
    default { lappend south $name }
  }
}

set band_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set band_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_top [expr {min($band_top, floor(double([[$inst getBBox] yMin]) / $dbu - 1.0))}]
  }
}

set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $west -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $east -region right:$band_bottom-$band_top

# The chain pins take every track of M4 and M6 to fit in the band below
# the macros.
place_pins -hor_layers $pin_layers_side -ver_layers $pin_layer_south -corner_avoidance 2 \
  -min_distance 1 -min_distance_in_tracks
