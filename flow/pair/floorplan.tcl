source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl

set out $env(PAIR_OUT)
read_views slow
read_verilog $env(PAIR_NETLIST)
link_design smb_lane_pair
read_sdc_checked $env(PAIR_SDC)
check_constraints $out/floorplan_constraints.rpt
set_layout_rc
set_dont_use $layout_dont_use

# OUTLINE
# The width places the partition at the specification's 54%: 130 um placed
# at 56.7% and 142 um at 51.3%. The core keeps four rows clear of the die
# edge for the pins.
set die_width 135.0
set die_height 140.0
set margin [expr {4 * $row_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_layout_tracks

# MACROS
source flow/pair/macros.tcl
check_macros

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source flow/pair/power.tcl

# PINS
source flow/pair/pins.tcl

# SCAN FLOPS
source flow/pair/scan_swap.tcl

global_connect
check_supplies

write_db $out/floorplan.odb
write_def $out/floorplan.def
report_design_area
