# SITES AND LAYERS
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_south M5
set pin_layers_side {M4 M6}
set supply_pin_layer M6
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set buffer_cell BUFx2_ASAP7_75t_R

# TRACKS
# The platform's M6 tracks are moved up by 4 nm, so that M4 and M6 tracks
# differ in phase by half of their 16 nm common step. A partition's M4 and
# M6 side pins then land on the top's tracks together in R0 and in R180,
# which mirrors that phase difference.
proc make_layout_tracks {} {
  source $::platform_dir/openRoad/make_tracks.tcl
  set layer [[ord::get_db_tech] findLayer M6]
  odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid $layer]
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.020 -y_pitch 0.064
}

# PARASITIC ESTIMATES
# The platform's per-layer values, with clock wires taken as M5, which is
# where the tree runs, instead of its pessimistic 51 ohm/um average.
proc set_layout_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}
