source flow/common/libraries.tcl
source flow/common/layout.tcl
source flow/common/design.tcl
source flow/common/checks.tcl
source flow/top/checks.tcl

set out $env(TOP_OUT)

# VIEWS
read_views slow
read_lef $env(PAIR_LEF)
read_lef $env(PLL_LEF)
read_liberty $env(PAIR_LIB)
read_liberty $env(PLL_LIB)

# DESIGN
if {[info exists env(TOP_NETLIST)]} {
    read_verilog $env(TOP_NETLIST)
    link_design fathom_smb
} else {
    read_db $out/floorplan.odb
}
read_sdc_checked $env(TOP_SDC)
set_layout_rc
set_dont_use $layout_dont_use

source flow/top/settings.tcl
