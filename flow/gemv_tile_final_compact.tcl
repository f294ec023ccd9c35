# GEMV tile final layout of the compact derivative

source [file dirname [info script]]/gemv_tile_setup.tcl
read_corner_liberties {slow SS fast FF}
read_db $out_dir/7_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Fill every gap in the rows, around the taps
filler_placement $filler_cells
global_connect
check_placement

# Stop on any supply pin left open
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { error "$open_supplies supply pins are not connected" }

# Save the database and the DEF before extraction, which drops the router's patches
write_db $out_dir/8_final.odb
write_def $out_dir/8_final.def
write_verilog $out_dir/8_final.v

# Extract the routed layout and time it
# The platform has one set of extraction rules, which serves every corner,
# and each corner reads the parasitics on its own.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/8_final.spef
}
hold_partition_budgets
report_partition_clocks 8_final
puts "final gemv_tile: [report_corners 8_final]"
report_clock_skew
