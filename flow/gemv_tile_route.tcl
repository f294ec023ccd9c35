# GEMV tile detailed route

source [file dirname [info script]]/gemv_tile_setup.tcl
read_corner_liberties {slow SS fast FF}
read_db $out_dir/6_groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route on the guides of the global route
read_guides $out_dir/6_groute.guide
set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $out_dir/7_route_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1

# Count what the router left, and stop on any violation once the database is saved
set report [open $out_dir/7_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "detailed route gemv_tile: $violations violations"
if {$violations} {
  write_db $out_dir/7_route_failed.odb
  error "the router left $violations violations, see $out_dir/7_route_drc.rpt"
}
write_db $out_dir/7_route.odb
