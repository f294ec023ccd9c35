# Ring engine metal-only change

source [file dirname [info script]]/common.tcl
read_corner_liberties {slow SS fast FF}
read_db $::env(METAL_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set base_dir [file dirname $::env(METAL_START)]
file mkdir $out_dir

# Time the base on its own parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $base_dir/8_final.spef
}
puts "metal base: [report_corners 8_metal_base]"

# Count the slew, capacitance and fanout violations
proc limit_violations {} {
  return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}
set base_limits [limit_violations]

# Record the base cells and the pins of each net
proc cell_prints {} {
  set prints {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set prints [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $prints
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach port [$net getBTerms] { lappend pins [$port getName] }
  return [lsort $pins]
}

set base_cells [cell_prints]
set base_pins {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { dict set base_pins [$net getName] [net_pins $net] }
}

# Stop on a cell that was added, removed, moved, flipped or given another master
proc check_cells {step} {
  global base_cells
  set cells [cell_prints]
  set faults {}
  dict for {name print} $cells {
    if {![dict exists $base_cells $name]} {
      lappend faults "$name added"
    } elseif {[dict get $base_cells $name] ne $print} {
      lappend faults "$name was [dict get $base_cells $name], is $print"
    }
  }
  foreach name [dict keys $base_cells] {
    if {![dict exists $cells $name]} { lappend faults "$name removed" }
  }
  if {[llength $faults]} {
    puts [join [lrange $faults 0 19] \n]
    error "[llength $faults] cells differ from the base $step"
  }
  puts "metal cells $step: [dict size $cells] cells, all at their base places, orientations and masters"
}

# Apply the edits
# The base keeps its spares and their tie nets dont_touch, which bars any
# rewiring of them, so the marks are lifted for the edits and set again after.
set untouchables [lmap object [concat [$block getInsts] [$block getNets]] {
  if {![$object isDoNotTouch]} continue
  $object setDoNotTouch 0
  set object
}]
source $::env(METAL_EDITS)
check_cells "after the edits"

# Find the nets whose pins changed
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $base_pins $name] || [dict get $base_pins $name] ne [net_pins $net]} {
    dict set changed $name $net
  }
}
set removed_nets [lmap name [dict keys $base_pins] {
  if {[$block findNet $name] ne "NULL"} continue
  set name
}]
if {[llength $removed_nets]} {
  error "the edits removed the nets [join $removed_nets {, }], whose wires would go with them"
}
if {![dict size $changed]} { error "the edits change no connection" }

# Return the wire length of a net by layer, in database units, and its vias by cut layer
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} {
          dict incr layers [[$box getTechLayer] getName]
        }
      }
    } else {
      set box [$shape getBox]
      dict incr layers [[$shape getTechLayer] getName] [expr {max([$box dx], [$box dy])}]
    }
  }
  return $layers
}

# Stop if a changed net has base wiring above the top layer
# A changed net is routed anew, so its wires on those masks would go. The
# router keeps no old wire while it adds a branch below M4: it taps the wire
# through a new V4 via instead. METAL_TOP_LAYER (M4 unless set) raises the top
# layer once such a net is shown to need it.
set top_layer [expr {[info exists ::env(METAL_TOP_LAYER)] ? $::env(METAL_TOP_LAYER) : "M4"}]
set tech [[ord::get_db] getTech]
if {[$tech findLayer $top_layer] eq "NULL"} { error "no layer $top_layer" }
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set held_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} { lappend held_layers [$layer getName] }
  if {[$layer getType] eq "CUT" && [[$layer getUpperLayer] getRoutingLevel] > $top_level} {
    lappend held_layers [$layer getName]
  }
}
set blocked {}
dict for {name net} $changed {
  set layers [lmap layer [dict keys [wire_layers $net]] { if {$layer ni $held_layers} continue; set layer }]
  if {[llength $layers]} { lappend blocked "$name ([lsort $layers])" }
}
if {[llength $blocked]} {
  error "changed nets with base wiring above $top_layer: [join $blocked {, }]"
}
set file [open $out_dir/8_metal_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
puts "metal nets: [dict size $changed] changed, to be routed on $min_layer to $top_layer:\
  [join [lsort [dict keys $changed]] {, }]"

# Hold every other routed net as special wiring
# With M4 as its top layer the router routes anew every net that has wire
# above it (2716 nets of the grade's ring engine), and at any top layer it may
# move other wires to make way. Each other net therefore takes a copy of its shapes as
# special wiring, which the router never rewires, and gets its own wire back
# unchanged once the changed nets are routed.
set held {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special_wire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      set via_box [$via getBBox]
      odb::dbSBox_create $special_wire $via [expr {[$box xMin] - [$via_box xMin]}] \
        [expr {[$box yMin] - [$via_box yMin]}] NONE
    } else {
      odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  dict set held [$net getName] $wire
}
puts "metal hold: [dict size $held] routed nets held as special wiring"

# Take the wires off the changed nets
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Route the changed nets
set_routing_layers -signal $min_layer-$top_layer
global_route
detailed_route -output_drc $out_dir/8_metal_drc.rpt -bottom_routing_layer $min_layer -top_routing_layer $top_layer \
  -verbose 1
set report [open $out_dir/8_metal_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report

# Count the new wiring by layer
set lengths {}
set unrouted {}
dict for {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} { lappend unrouted $name }
  dict for {layer amount} [wire_layers $net] {
    dict incr lengths $layer $amount
  }
}
set wiring [lmap layer [lsort [dict keys $lengths]] {
  if {[string match V* $layer]} {
    format "%s %d vias" $layer [dict get $lengths $layer]
  } else {
    format "%s %.2f um" $layer [expr {double([dict get $lengths $layer]) / $dbu}]
  }
}]
puts "metal wiring: [join $wiring {, }]"
puts "metal route: $violations violations in the router's report"

# Put back the held nets' own wires
dict for {name wire} $held {
  set net [$block findNet $name]
  foreach special_wire [$net getSWires] { odb::dbSWire_destroy $special_wire }
  $net clearSpecial
  $wire attach $net
}
check_cells "after routing"
foreach object $untouchables {
  $object setDoNotTouch 1
}

# Check the whole layout against the rules
drt::check_drc -output_file $out_dir/8_metal_check.rpt
set report [open $out_dir/8_metal_check.rpt]
set check_violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "metal drc: $check_violations violations in the whole layout"

# Stop on an unrouted net or a violation
if {[llength $unrouted]} { error "the router left [join $unrouted {, }] without wires" }
if {$check_violations} {
  write_db $out_dir/8_metal_failed.odb
  error "the layout has $check_violations violations, see $out_dir/8_metal_check.rpt"
}

# Save the database and the DEF before extraction, which drops the router's patches
write_db $out_dir/8_final.odb
write_def $out_dir/8_final.def
write_verilog $out_dir/8_final.v

# Compare the DEF with the base's
# Only the changed nets may differ, and no wire or via above the top layer.
# The comparison must first catch faults planted in a copy of the base.
puts [exec python3 $flow_dir/../scripts/metal_def_compare.py --self-test --base $base_dir/8_final.def \
  --lef $platform/lef/asap7_tech_1x_201209.lef --held-layers {*}$held_layers 2>@1]
puts [exec python3 $flow_dir/../scripts/metal_def_compare.py \
  --base $base_dir/8_final.def --change $out_dir/8_final.def --nets $out_dir/8_metal_nets.txt \
  --lef $platform/lef/asap7_tech_1x_201209.lef --held-layers {*}$held_layers 2>@1]

# Extract and time the final layout
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/8_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/8_final.spef
}
puts "metal final: [report_corners 8_final]"

# Time the paths through the changed nets
set own_nets {}
foreach name [lsort [dict keys $changed]] {
  set net [get_nets -quiet $name]
  if {![llength $net]} { error "the timer has no net $name" }
  lappend own_nets $net
}
file delete $out_dir/8_metal_own.rpt
foreach {kind corner label} {max slow "setup at SS" min slow "hold at SS" min fast "hold at FF"} {
  set path [find_timing_paths -through $own_nets -path_delay $kind -corner $corner]
  if {![llength $path]} { error "no timed path runs through the changed nets" }
  report_checks -through $own_nets -path_delay $kind -corner $corner -fields {fanout cap slew} -digits 1 \
    -format full_clock_expanded >> $out_dir/8_metal_own.rpt
  puts [format "metal own paths: %s worst %.1f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Time the spare flops that the change takes
set own_ends {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm D]
  if {![string match spare_* [$inst getName]] || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set name [[$iterm getNet] getName]
  if {[dict exists $changed $name] && ![string match *_tie_lo $name]} {
    lappend own_ends [get_pins [$inst getName]/D]
  }
}
if {![llength $own_ends]} { error "the change takes no spare flop" }
set slacks [lmap {kind corner} {max slow min slow min fast} {
  get_property [find_timing_paths -to $own_ends -path_delay $kind -corner $corner] slack
}]
puts [format "metal new flops: %d, worst setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
  [llength $own_ends] {*}$slacks]

# Count the limit violations again
set limits [limit_violations]
puts "metal limits: slew, capacitance and fanout violations [join $base_limits {, }] in the base,\
  [join $limits {, }] after the change"
