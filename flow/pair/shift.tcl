source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl

# SHIFT MODE
# The placed partition against the shift-mode constraints, which must
# match and constrain it as fully as the function-mode ones.
set out $env(PAIR_OUT)
read_views slow
read_db $out/place.odb
read_sdc_checked $env(PAIR_SHIFT_SDC)
set_layout_rc
check_constraints $out/place_shift_constraints.rpt

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/place_shift_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/place_shift_hold.rpt
report_worst_slack -max -digits 1 > $out/place_shift_summary.rpt
report_worst_slack -min -digits 1 >> $out/place_shift_summary.rpt
