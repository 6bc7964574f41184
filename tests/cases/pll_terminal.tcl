# PLL on one M7 strap fed from its north end, so that all of its current runs
# along one pin shape from the source to the node where the solver draws it.
set out $::env(PLL_TERMINAL_OUT)
set sheet 0.401
set current 1.0

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef views/smb_pll.lef
read_liberty views/smb_pll_tt.lib

# LAYOUT
set db [ord::get_db]
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] pll_terminal]
$block setDieArea [odb::new_Rect 0 0 40000 46000]
set pll [odb::dbInst_create $block [$db findMaster smb_pll] u_pll]
$pll setOrigin 6000 6000
$pll setPlacementStatus FIRM

foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSigType $type
  $net setSpecial
  [$pll findITerm $name] connect $net
}
set vdd [$block findNet VDD]
set m7 [$tech findLayer M7]
$m7 setResistance $sheet

# The strap covers the second VDD pin shape (x 8.128 to 8.672 in the macro).
set left [expr {6000 + 8128}]
set right [expr {6000 + 8672}]
set wire [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $wire $m7 $left 6300 $right 46000 STRIPE
set pin [odb::dbBPin_create [odb::dbBTerm_create $vdd VDD]]
odb::dbBox_create $pin $m7 $left 45000 $right 46000
$pin setPlacementStatus FIRM

# SOLVE
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
psm::set_inst_power $pll [sta::cmd_scene] [expr {0.7 * $current}]
analyze_power_grid -net VDD -voltage_file $out/VDD.voltage.csv -enable_em -em_outfile $out/VDD.current.csv

# TERMINAL TIE
set handle [open $out/VDD.voltage.csv]
gets $handle
set terminal ""
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 0] eq "u_pll" && [lindex $fields 1] eq "VDD"} { set terminal [lindex $fields 5] }
}
close $handle

set handle [open $out/VDD.current.csv]
gets $handle
set length 0.0
while {[gets $handle line] >= 0} {
  lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 amps
  if {$layer0 eq "M7" && $layer1 eq "M7" && $amps > 0.5 * $current} { set length [expr {$length + abs($y1 - $y0)}] }
}
close $handle

if {$terminal eq "" || $length == 0.0} {
  puts "FAIL pll terminal: no terminal row or no strap current in $out"
  exit 1
}
set strap [expr {$sheet * $length / (($right - $left) / 1000.0)}]
set tie [expr {(0.7 - $terminal) / $current - $strap}]
set verdict [expr {abs($tie) <= 0.01 ? "PASS" : "FAIL"}]
puts [format "%s pll terminal: %.3f mOhm between the terminal node and its pin node (%.4f V at the terminal, %.6f ohm over %.2f um of strap), limit 10 mOhm" \
  $verdict [expr {1000 * $tie}] $terminal $strap $length]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
