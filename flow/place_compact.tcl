# Placement with spare cells

source [file dirname [info script]]/common.tcl
read_liberties
read_db $out_dir/3_pdn.odb
read_constraints

# Block the low-density area fully while placing
# Global placement does not see a partial blockage, and legalization then empties
# it, which once moved a cluster of ring-engine logic 15 um and cost 140 ps. The
# area's own limit is restored before the database is saved.
set low_density {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    lappend low_density $blockage [$blockage getMaxDensity]
    $blockage setMaxDensity 0.0
  }
}

# Place once to find the chain order and the spares' places
global_placement -timing_driven -density $place_density
source $flow_dir/spares.tcl
source $flow_dir/scan.tcl

# Place again with the chains, then repair and legalize
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement
check_constraints

# Connect the supplies of the new cells, and stop on any supply pin left open
global_connect
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { error "$open_supplies supply pins are not connected" }

# Report timing, cells and the SLVT share
estimate_parasitics -placement
report_stage 4_place
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master] || [[$inst getMaster] isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts [format "placed %s: WNS %.1f ps, TNS %.1f ps, %d cells, SLVT %.1f%%" $level \
  [worst_slack -max] [total_negative_slack -max] $cells [expr {100.0 * $slvt / $cells}]]

# Restore the limit of the low-density area
foreach {blockage density} $low_density {
  $blockage setMaxDensity $density
}

# Save the database, the DEF for the checks and the netlist for the equivalence check
write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
write_verilog $out_dir/4_place.v
