source flow/common/libraries.tcl
source flow/common/design.tcl
source flow/common/checks.tcl

# VIEWS
# One corner a session, as for the function-mode models. The partition is timed by its function-mode views:
# its flow writes them with scan_en free, so they carry the shift paths through its scan ports too.
set corner $env(HANDOFF_CORNER)
read_views $corner
read_lef $env(PAIR_LEF)
read_lef $env(PLL_LEF)
read_liberty $env(PAIR_LIB)
read_liberty $env(PLL_LIB)
read_db $env(HANDOFF_DB)

# EXTRACTED WIRES
# The function-mode session's SPEF of this corner, which the hand-off carries
read_spef $env(HANDOFF_SPEF)

# CONSTRAINTS
# Shift mode, from the SDC without its driving cell. test_mode and scan_en stay held at 1, so the model
# gives them no arc.
set ::clock_tree_built 1
read_sdc_checked $env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# MODEL
# A library name of its own, so that chip integration can load it beside the function-mode model of the
# same cell
write_timing_model -library_name fathom_smb_shift_$corner -cell_name fathom_smb $env(HANDOFF_OUT)/fathom_smb_shift_$corner.lib
