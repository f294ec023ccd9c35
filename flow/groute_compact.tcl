# Global route of the compact derivative

source [file dirname [info script]]/common.tcl
read_corner_liberties {slow SS fast FF}
read_db $out_dir/5_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route on the partition's own layers
set_routing_layers -signal $min_layer-$max_layer
set congestion_report $out_dir/6_groute_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose

# Stop on overflow, with the database saved for a look at the congested gcells
set congested 0
if {[file exists $congestion_report]} {
  set report [open $congestion_report]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
}
if {$congested} {
  write_db $out_dir/6_groute_failed.odb
  error "global route of $level overflows on $congested gcell edges, see $congestion_report"
}
puts "global route: no overflow"

# Time on the global routes
estimate_parasitics -global_routing
puts "after global route: [report_corners 6_groute_routed]"

# Repair on the global routes and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
# The clock-tree stage left the ends at its margin, so the ends that meet it here
# get no padding either.
repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_OPTIONS)
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "global route $level: [report_corners 6_groute]"

write_db $out_dir/6_groute.odb
write_guides $out_dir/6_groute.guide
