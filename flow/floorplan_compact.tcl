# Floorplan with pin targets, without tied inputs

source [file dirname [info script]]/common.tcl

read_lefs
read_liberties
read_verilog $::env(NETLIST)
link_design $top_module

# Give each cell that synthesis mapped with tied inputs a netlist without them
source [file dirname [info script]]/tied_inputs.tcl
rewire_tied_inputs $::env(NETLIST) $out_dir/2_floorplan.tied.tcl
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Set the die and the core
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer

# Place the macros
# Each macro is found by master and takes the slot whose pattern its name
# matches. place_macro moves it onto the M4 track grid, so that its pins sit
# on tracks.
set macros [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set inst
}]
if {[llength $macros] != [llength $macro_slots] / 3} {
  error "found [llength $macros] instances of $macro_master, expected [expr {[llength $macro_slots] / 3}]"
}
foreach {key x orientation} $macro_slots {
  set matches [lmap inst $macros { if {![string match *$key* [$inst getName]]} continue; set inst }]
  if {[llength $matches] != 1} {
    error "slot $key matches [llength $matches] instances of $macro_master"
  }
  set inst [lindex $matches 0]
  set location [list [expr {$core_margin_x + $x}] $core_margin_y]
  place_macro -macro_name [$inst getName] -location $location -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] at [$inst getLocation] $orientation"
}

# Stop on a macro outside the core or on another macro
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Keep the low-density area for a later change
if {[info exists low_density_box]} {
  lassign $low_density_box x1 y1 x2 y2
  create_blockage -region [list [expr {$core_margin_x + $x1}] [expr {$core_margin_y + $y1}] \
    [expr {$core_margin_x + $x2}] [expr {$core_margin_y + $y2}]] -max_density $low_density_pct
}

# Cut the rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The tap command skips rows shorter than 14 um, as in the macro channels, so
# give every row piece that still has no tap one at its middle.
set tap_cell [$db findMaster $tap_master]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set tap_box [$inst getBBox]
  dict lappend taps_by_row [$tap_box yMin] [list [$tap_box xMin] [$tap_box xMax]]
}
set taps_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  if {[dict exists $taps_by_row [$box yMin]]} { set spans [dict get $taps_by_row [$box yMin]] }
  set has_tap 0
  foreach span $spans {
    lassign $span low high
    if {$low >= [$box xMin] && $high <= [$box xMax]} {
      set has_tap 1
      break
    }
  }
  if {$has_tap} continue
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {[$box xMin] + (($middle - [$box xMin]) / $site_width) * $site_width}]
  set tap [odb::dbInst_create $block $tap_cell TAP_CHANNEL_$taps_added]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr taps_added
}
puts "added $taps_added taps to short row pieces"

# Place the pins
# Ports go on tracks in the order of their edge's groups, and step past the M5
# supply straps. On the edge that holds the clock, the clock stands at the
# middle, with the groups before it to its west or south. A port with a
# target position in pin_targets goes there instead, under the tile's pin
# that it drives.
suppress_message PPL 70
if {![info exists pin_targets]} { set pin_targets {} }

# Snap a position to the next track, past any M5 strap
proc pin_track {position layer} {
  global grid_m5
  set track_pitch 0.048
  set track_offset 0.012
  set position [expr {$track_offset + ceil(($position - $track_offset) / $track_pitch) * $track_pitch}]
  if {$layer eq "M5"} {
    dict with grid_m5 {
      set phase [expr {fmod($position - $offset + 0.1 + $pitch, $pitch)}]
      if {$phase < 2 * $width + $spacing + 0.2} {
        set position [expr {$position - $phase + 2 * $width + $spacing + 0.2}]
        set position [expr {$track_offset + ceil(($position - $track_offset) / $track_pitch) * $track_pitch}]
      }
    }
  }
  return $position
}
set placed {}
dict for {edge groups} $pin_edges {
  set ordered {}
  foreach group $groups {
    foreach pattern $group {
      foreach name [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]] {
        if {$name ni $placed} {
          lappend ordered $name
          lappend placed $name
        }
      }
    }
  }

  set layer [dict get $pin_layers $edge]
  set length [expr {$edge in {north south} ? $die_width : $die_height}]
  set track_pitch 0.048
  set track_offset 0.012
  set centre [lsearch -exact $ordered clk]
  if {$centre < 0} { set centre [expr {[llength $ordered] / 2.0}] }
  set position [expr {$length / 2 - $centre * $pin_pitch * 1.1}]
  set positions {}
  foreach name $ordered {
    set position [pin_track $position $layer]
    dict set positions $name $position
    set position [expr {$position + $pin_pitch}]
  }

  # Move the pins that have a target to it, west to east, each at least a
  # pin pitch past the one before and clear of the pins without a target
  set targeted [lsort -real -index 1 [lmap name $ordered {
    if {![dict exists $pin_targets $name]} continue
    list $name [dict get $pin_targets $name]
  }]]
  set fixed [lmap name $ordered { if {[dict exists $pin_targets $name]} continue; dict get $positions $name }]
  set position 0.5
  foreach entry $targeted {
    lassign $entry name target
    set position [pin_track [expr {max($position, $target)}] $layer]
    foreach other $fixed {
      if {abs($other - $position) < $pin_pitch} { error "pin $name at $position um meets a pin at $other um" }
    }
    dict set positions $name $position
    set position [expr {$position + $pin_pitch}]
  }

  foreach name $ordered {
    set position [dict get $positions $name]
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
  }
  puts "placed [llength $ordered] pins on the $edge edge"
}
set unplaced [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $placed} continue
  set name
}]
if {[llength $unplaced]} { error "ports without a place in pin_edges: $unplaced" }

# Swap in the scan flops
# Swap each flop for its scan twin with the same drive, keeping its name and
# nets, and connect its scan enable. The chains are stitched after placement.
set scan_twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops for scan flops"

write_db $out_dir/2_floorplan.odb
