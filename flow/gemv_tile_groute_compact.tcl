# GEMV tile global route of the compact derivative

source [file dirname [info script]]/gemv_tile_setup.tcl
read_corner_liberties {slow SS fast FF}
read_db $out_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route signals on M2 to M7
# M8 and M9 carry only the grid, and the partitions' obstructions leave
# only M7 over them.
set_routing_layers -signal $min_layer-$max_layer

# Check the demand against every track
# The router writes the report only while gcells overflow. On overflow the
# database is saved for a look at the congested gcells.
set congestion_report $out_dir/6_groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
set congested 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
}
if {$congested} {
  write_db $out_dir/6_groute_failed.odb
  error "global route of gemv_tile overflows on $congested gcell edges, see $congestion_report"
}
puts "global route: no overflow"

# Route again with part of M2 held back
# M2 carries the rails and the cells' pins. Counted in full, it let the
# route crowd the channel where the fill broadcast drops from M7 over
# u_ring, and the detailed route left 515 violations there.
set_global_routing_layer_adjustment M2 $m2_adjustment
set reserve_report $out_dir/6_groute_reserve.rpt
file delete $reserve_report
global_route -congestion_report_file $reserve_report -allow_congestion -verbose
set report [open [expr {[file exists $reserve_report] ? $reserve_report : "/dev/null"}]]
puts "global route: [regexp -all -line {^violation type} [read $report]] gcell edges over the M2 reserve"
close $report

# Time on the global routes
estimate_parasitics -global_routing
hold_partition_budgets
puts "after global route: [report_corners 6_groute_routed]"

# Repair on the global routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold
join_regions
detailed_placement
check_placement
global_route -end_incremental

# Report
estimate_parasitics -global_routing
hold_partition_budgets
report_partition_clocks 6_groute
puts "global route gemv_tile: [report_corners 6_groute]"

write_db $out_dir/6_groute.odb
write_guides $out_dir/6_groute.guide
