# Scan chain stitching

# Split the scan flops into vertical strips of equal count, one chain each,
# and run every chain in a serpentine from the north edge down. Each scan
# flop has QN only, so every stage inverts the shifted data.
set block [ord::get_db_block]
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set top_edge [[$block getDieArea] yMax]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]

# Return the net on an instance's pin, making one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove a net that nothing reads, with the ties and buffers that drive only it
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      lappend drivers [$iterm getInst]
    }
    set next "NULL"
    foreach inst $drivers {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set next [$input getNet] }
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

set chain_report {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set keyed {}
  foreach entry $strip {
    lassign $entry inst x y
    set row [expr {($top_edge - $y) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # Scan input to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }

  # Each flop's output to the next flop's scan input
  foreach entry $ordered {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
  }

  # Last flop to the scan output, in place of the RTL's tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_unloaded $old_net
  lappend chain_report "chain $chain: [llength $ordered] flops, [[lindex $ordered 0 2] getName] to [[lindex $ordered end 2] getName]"
}
puts [join $chain_report \n]
