# Detailed route

source [file dirname [info script]]/common.tcl
read_corner_liberties {slow SS fast FF}
read_db $out_dir/6_groute.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Route the nets of any violation again, from new guides
# At a register file's pin edge the router can stall on a few dozen faults
# that only the nets' own wires hold in place (grade base run B2), so those
# nets lose their wires and are routed again, at most three times. This
# runs after each detailed route, because the extraction stops on a short
# that the first one leaves (compact run C4, grade run F1, run K1).
proc drc_nets {path} {
  set report [open $path]
  set text [read $report]
  close $report
  set names {}
  foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {[string match net:* $source]} { lappend names [string range $source 4 end] }
    }
  }
  return [list [regexp -all -line {^\s*violation type} $text] [lsort -unique $names]]
}
proc route_again {} {
  global block out_dir min_layer max_layer
  for {set round 1} {$round <= 3} {incr round} {
    lassign [drc_nets $out_dir/7_route_drc.rpt] violations names
    if {$violations == 0} break
    set rerouted 0
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
    global_route -end_incremental
    puts "route again, round $round: $violations violations, $rerouted nets routed again"
    detailed_route -output_drc $out_dir/7_route_drc.rpt -bottom_routing_layer $min_layer \
      -top_routing_layer $max_layer -verbose 1
  }
}

# Route on the guides of the global route
read_guides $out_dir/6_groute.guide
set_routing_layers -signal $min_layer-$max_layer
detailed_route -output_drc $out_dir/7_route_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1
route_again

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/7_route.spef
read_spef $out_dir/7_route.spef
puts "after detailed route: [report_corners 7_route_routed]"

# Repair hold on the extracted wires
# Hold at FF read up to 7 ps worse on the extracted wires than on the global
# routes, so it is repaired once more. Each net on a new, moved or resized cell
# loses its wires and is routed again.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "hold repair on the routed layout: [dict size $touched] nets routed again"
detailed_route -output_drc $out_dir/7_route_drc.rpt -bottom_routing_layer $min_layer \
  -top_routing_layer $max_layer -verbose 1
route_again

# Count what the router left, and stop on any violation once the database is saved
lassign [drc_nets $out_dir/7_route_drc.rpt] violations names
puts "detailed route $level: $violations violations"
write_db $out_dir/7_route.odb
if {$violations} { error "the router left $violations violations, see $out_dir/7_route_drc.rpt" }
