source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl

# One corner a session, so that each view gets its own corner's delays.
set corner $env(VIEW_CORNER)
set out $env(VIEW_OUT)
read_views $corner
read_db $env(PAIR_DB)

# The constraints have no driving cell, which would be counted into every arc of the view.
read_sdc $env(VIEW_SDC)
set_layout_rc
estimate_parasitics -placement

write_timing_model -library_name smb_lane_pair_$corner -cell_name smb_lane_pair $out/smb_lane_pair_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef $out/smb_lane_pair.lef
}
