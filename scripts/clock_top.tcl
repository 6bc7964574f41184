source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl

# VIEWS
# One corner a session, so that every arrival is that corner's own.
set corner $env(CLOCK_CORNER)
read_views $corner
read_lef $env(PAIR_LEF)
read_lef $env(PLL_LEF)
read_liberty $env(PAIR_LIB)
read_liberty $env(PLL_LIB)
read_db $env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $env(TOP_SDC)
set_propagated_clock [all_clocks]

# Extracted wires on a routed database, estimates before it
if {$env(CLOCK_SPEF) ne ""} {
    read_spef $env(CLOCK_SPEF)
} else {
    set_layout_rc
    estimate_parasitics -placement
}
