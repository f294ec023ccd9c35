# GEMV tile placement with spare cells

source [file dirname [info script]]/gemv_tile_setup.tcl
read_liberties
read_db $out_dir/3_pdn.odb
read_constraints
set block [ord::get_db_block]

# First placement, for the chain order and the spares' places
global_placement -timing_driven -routability_driven -density $place_density

# Spare cells
# The register port runs on reg_clk alone, so its group's flops go on the
# reg_clk tree and into that clock's chain. Every other group is on clk.
set spare_places {
  register_port {u_reg_port.*} 1 reg_clk
  sequencer {u_sequencer.*} 1 clk
  fill {u_fill_path.*} 2 clk
  spread {} 2 clk
}
set spare_port_place {}
source $flow_dir/spares.tcl

# Scan chains
# Chains 20 to 22 take the clk flops in three strips of equal count, west
# to east, and chain 23 the reg_clk flops. Each runs in a serpentine from
# the north. A scan flop has QN only, so every stage inverts.

# Return the clock port that reaches a pin through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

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

set domains {clk {} reg_clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} { error "scan flop [$inst getName] is clocked from '$root'" }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set per_chain [expr {([llength $clk_flops] + 2) / 3}]
set chains [dict create \
  20 [lrange $clk_flops 0 [expr {$per_chain - 1}]] \
  21 [lrange $clk_flops $per_chain [expr {2 * $per_chain - 1}]] \
  22 [lrange $clk_flops [expr {2 * $per_chain}] end] \
  23 [dict get $domains reg_clk]]

set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set top_edge [[$block getDieArea] yMax]
dict for {chain strip} $chains {
  if {[llength $strip] == 0} { error "scan chain $chain has no flops" }
  set ordered [lsort -command {apply {{a b} {
    upvar 1 band band top_edge top_edge
    set row_a [expr {($top_edge - [lindex $a 2]) / $band}]
    set row_b [expr {($top_edge - [lindex $b 2]) / $band}]
    if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
    set sign [expr {$row_a % 2 ? -1 : 1}]
    return [expr {$sign * ([lindex $a 1] - [lindex $b 1])}]
  }}} $strip]

  # A chain must not end on a synchronizer's first stage, so move such a
  # flop one place up.
  if {[string match *_sync.stage1* [[lindex $ordered end 0] getName]]} {
    set ordered [linsert [lrange $ordered 0 end-1] end-1 [lindex $ordered end]]
  }

  # Scan input to the first flop, each flop to the next
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach entry $ordered {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
  }

  # Last flop to the scan output, in place of the RTL's tie
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lmap term [$old_net getITerms] { if {[$term isOutputSignal]} continue; set term }]
    if {[llength $loads] == 0} {
      foreach term [$old_net getITerms] {
        set driver [$term getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chain $chain: [llength $ordered] flops, [[lindex $ordered 0 0] getName] to [[lindex $ordered end 0] getName]"
}

# Place again with the chains, then repair and legalize
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup

# Strip cells
join_regions
detailed_placement
check_placement

# Supply pins of the cells that repair added
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# Constraints that match nothing and endpoints without a clock
check_setup -verbose

# Report
estimate_parasitics -placement
report_stage 4_place
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts [format "placed gemv_tile: WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d cells, SLVT %.1f%%" \
  [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells [expr {100.0 * $slvt / $cells}]]

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
