set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed the cells in the channels and the east region; M7, M8 and M9 carry the supply
# over the partitions. The M9 straps of one net stand 40 um apart, under the bump columns of that net.
# Sizes follow the top's own IR check (make top-ir): with M7 every 10.8 um, M8 1.6 um wide every 20 um and M9
# 1.6 um wide, the drop reached 2.7% (VDD) and 2.9% (VSS) at the spine's east end, against the top's 2%
# share. M8 and M9 carry no signals, and signals use 1.5% of M7 (global route of the top), so the straps grow
# there: M7 every 5.4 um, M8 2 um wide every 10 um, M9 3.2 um wide.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 10.0 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 3.2 -pitch 40.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
# The kit's spacing rules need the V6, V7 and V8 cuts farther apart than the default via arrays set them: V6
# cuts 45 nm apart at least, which the default array under each M7 strap (34 nm) breaks.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.1 0.1}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each partition's supply pins are straps on M6; the top's M7 straps cross them and drop vias.
define_pdn_grid -name pairs -macro -cells {smb_lane_pair} -voltage_domains CORE -grid_over_boundary
# V6 cuts 45 nm apart at least, which the default array breaks.
add_pdn_connect -grid pairs -layers {M6 M7} -cut_pitch {0.08 0.08}

# PLL
# The PLL's supply pins are on M7 inside its body; the M8 straps over it reach them with V7.
define_pdn_grid -name pll -macro -cells {smb_pll} -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid pll -layers {M7 M8} -cut_pitch {0.1 0.1}

pdngen
