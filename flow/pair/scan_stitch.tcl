# Four chains, each in its own vertical strip of the partition with equal
# shares of the flops. A chain climbs the west half of its strip and comes
# back down the east half, so both ends lie near the scan pins on the
# south edge. Within a half it snakes across bands of 2.16 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4
set band [expr {round(2.16 * $dbu)}]

# Flops behind one clock gate share a branch of the clock tree, and a link
# between two branches sees their skew, which costs hold buffers. Within a
# half strip the chain therefore takes one clock net's flops at a time.
set flops {}
set branches {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set branch [[[$inst findITerm CLK] getNet] getName]
    if {![dict exists $branches $branch]} { dict set branches $branch [dict size $branches] }
    lappend flops [list $inst $x $y [dict get $branches $branch]]
  }
}
if {[llength $flops] < $chain_count} { error "too few scan flops: [llength $flops]" }

# One clock domain: every scan flop must be clocked by core_clk.
set clocked [llength [all_registers -clock core_clk -edge_triggered]]
if {$clocked < [llength $flops]} {
  error "only $clocked of [llength $flops] scan flops are clocked by core_clk"
}

proc snake {members direction} {
  global band
  set keyed {}
  foreach member $members {
    lassign $member inst x y branch
    set row [expr {$y / $band}]
    if {$direction eq "down"} { set row [expr {-$row}] }
    set across [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $branch $row $across $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
  lmap entry $sorted { lindex $entry 3 }
}

proc share {list parts part} {
  set size [llength $list]
  lrange $list [expr {$part * $size / $parts}] [expr {($part + 1) * $size / $parts - 1}]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

set by_x [lsort -integer -index 1 $flops]
set stitched 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [share $by_x $chain_count $chain]
  set order [concat [snake [share $strip 2 0] up] [snake [share $strip 2 1] down]]

  # A chain must not end on the first stage of a synchronizer.
  if {[string match -nocase *sync* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    incr stitched
  }

  # The scan output was tied low in the RTL: drop its tie logic and hang
  # the port on the chain's last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }]
        odb::dbInst_destroy $driver
        foreach input $inputs {
          if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
            set tie [[lindex [$input getITerms] 0] getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            odb::dbNet_destroy $input
          }
        }
      }
    }
    $scan_out disconnect
    if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} { odb::dbNet_destroy $old }
  }
  $scan_out connect $net
  puts "scan chain $chain: [llength $order] flops"
}
puts "scan stitch: $stitched flops in $chain_count chains"
