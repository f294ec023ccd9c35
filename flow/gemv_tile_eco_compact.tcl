# GEMV tile hold repair on the routed layout of the compact derivative
# The hold repair at global route aims at the hold margin on estimated
# wires. The detailed route and its extraction move the input ports' paths
# by up to 13 ps at FF, and flat timing reads the top's paths about 5 ps
# worse again, since its port budgets count from the mean arrival over the
# partitions' registers too. This stage extracts the routed layout, repairs
# hold to the ECO margin on those parasitics, places the new cells, and
# routes only what changed.

source [file dirname [info script]]/gemv_tile_setup.tcl
read_corner_liberties {slow SS fast FF}
read_db $out_dir/7_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Time the routed layout on its extracted parasitics
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/7_eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/7_eco_input.spef
}
hold_partition_budgets
puts "eco input gemv_tile: [report_corners 7_eco_input]"

# Repair setup where the routed wires took it below its margin, then hold,
# and place and route the changes
# In run K2 the routed wires took the result port 30 ps below its global
# route figure, behind a hold buffer and a port buffer that hold had sized
# down, although the routed hold slack no longer needed either.
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
if {[worst_slack -max -corner slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  puts "eco setup gemv_tile: [report_corners 7_eco_setup]"
}
set hold_margin $eco_hold_margin
repair_hold
join_regions
detailed_placement
check_placement
global_route -end_incremental
set added [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]
puts "eco gemv_tile: $added cells added"

set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $out_dir/7_eco_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1
set report [open $out_dir/7_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco route gemv_tile: $violations violations"
if {$violations} {
  write_db $out_dir/7_eco_failed.odb
  error "the router left $violations violations after the hold repair, see $out_dir/7_eco_drc.rpt"
}
write_db $out_dir/7_eco.odb
