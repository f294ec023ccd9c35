# GEMV tile floorplan without tied inputs

source [file dirname [info script]]/gemv_tile_setup.tcl

read_lefs
read_liberties
read_verilog $netlist
link_design $top_module

# Give each cell that synthesis mapped with tied inputs a netlist without them
source [file dirname [info script]]/tied_inputs.tcl
rewire_tied_inputs $netlist $out_dir/2_floorplan.tied.tcl
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer
set core_top [expr {$core_margin_y + $core_height}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Scan flops
# Swap each flop that has a scan twin for it, with the same drive, name and
# nets, and tie its scan enable. The chains are stitched after placement.
# The reset synchronizers keep their asynchronous flops, which have no twin.
# This comes first, because a swapped flop leaves any group it was in.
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

# Return the size of an instance's master in microns
proc master_size {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Place a macro where asked and fix it there
proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$placed_x / double($::dbu)}] [expr {$placed_y / double($::dbu)}] $orientation]
}

# Slices
# A row of four, west to east by name, centred on the core along its floor
set slices [instances_of $slice_master]
if {[llength $slices] != 4} { error "found [llength $slices] instances of $slice_master, expected 4" }
lassign [master_size [lindex $slices 0]] slice_width slice_height
set row_width [expr {4 * $slice_width + 3 * $slice_channel}]
set row_start [expr {$core_margin_x + ($core_width - $row_width) / 2}]
foreach inst $slices index {0 1 2 3} {
  set x [snap [expr {$row_start + $index * ($slice_width + $slice_channel)}] $block_grid]
  place_fixed $inst $x $core_margin_y R0
}

# Ring engine
# At the centre of the band, whose top leaves the strip above it
set rings [instances_of $ring_master]
if {[llength $rings] != 1} { error "found [llength $rings] instances of $ring_master, expected 1" }
set ring [lindex $rings 0]
lassign [master_size $ring] ring_width ring_height
set ring_x [ring_origin_x $ring_width]
set ring_y [snap [expr {$core_top - $strip_height - $ring_height}] $ring_grid_y]
place_fixed $ring $ring_x $ring_y R0
set slice_top [expr {$core_margin_y + $slice_height}]
puts [format "band from %.2f to %.2f um, strip %.2f um, channel above the slices %.2f um" \
  $ring_y [expr {$ring_y + $ring_height}] [expr {$core_top - $ring_y - $ring_height}] [expr {$ring_y - $slice_top}]]

# Activation buffer
# The west SRAM is mirrored so that its pins face the east one across the
# channel. The pair ends at the ring gap, level with the band's floor.
set abuf_east_inst [instance_matching $abuf_east $abuf_master]
set abuf_west_inst [instance_matching $abuf_west $abuf_master]
lassign [master_size $abuf_east_inst] abuf_width abuf_height
set east_x [snap [expr {$ring_x - $abuf_ring_gap - $abuf_width}] $site_width -floor]
set west_x [snap [expr {$east_x - $abuf_channel - $abuf_width}] $site_width -floor]
place_macro -macro_name [$abuf_east_inst getName] -location [list $east_x $ring_y] -orientation R0
place_macro -macro_name [$abuf_west_inst getName] -location [list $west_x $ring_y] -orientation MY
foreach inst [list $abuf_west_inst $abuf_east_inst] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "placed %s at %.3f %.3f %s" [$inst getName] [expr {$placed_x / double($dbu)}] \
    [expr {$placed_y / double($dbu)}] [$inst getOrient]]
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# The channels between the slices are plain. The top has no horizontal
# layer over a slice, so a cell there could reach its neighbours only
# through the channel above. Remove every row piece below the slices' top.
set slice_top_dbu [expr {round($slice_top * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master && [[$inst getBBox] yMax] <= $slice_top_dbu} {
    odb::dbInst_destroy $inst
  }
}
set removed_rows 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $slice_top_dbu} continue
  odb::dbRow_destroy $row
  incr removed_rows
}
puts "removed $removed_rows row pieces from the channels between the slices"

# Rows beside macros can be too short for the tap command, so give every
# row piece that still has no tap one at its middle.
set tap_cell [$db findMaster $tap_master]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set site_dbu [expr {round($site_width * $dbu)}]
set taps_added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach span [dict get $taps_by_row [$box yMin]] {
      lassign $span low high
      if {$low >= [$box xMin] && $high <= [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {$has_tap} continue
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {[$box xMin] + (($middle - [$box xMin]) / $site_dbu) * $site_dbu}]
  set tap [odb::dbInst_create $block $tap_cell TAP_SHORT_ROW_$taps_added]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
  incr taps_added
}
puts "rows: [llength [$block getRows]] pieces, $taps_added of them tapped at the middle"

# Top strip
# The fill stage at the centre gets its own box, and the port registers
# the rest of the strip above the band.
proc members {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}
set strip_bottom [expr {$ring_y + $ring_height}]
set centre_cells [members $centre_members]
set centre_area 0.0
foreach inst $centre_cells {
  lassign [master_size $inst] width height
  set centre_area [expr {$centre_area + $width * $height}]
}
set strip_rows_height [expr {$core_top - $strip_bottom}]
set centre_width [snap [expr {$centre_area / ($strip_rows_height * $centre_density)}] $site_width]
set centre_left [snap [expr {($die_width - $centre_width) / 2}] $site_width]

set centre_region [odb::dbRegion_create $block fill_centre]
odb::dbBox_create $centre_region [expr {round($centre_left * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
  [expr {round(($centre_left + $centre_width) * $dbu)}] [expr {round($core_top * $dbu)}]
$centre_region setRegionType INCLUSIVE
set centre_group [odb::dbGroup_create $centre_region fill_centre]
foreach inst $centre_cells { $centre_group addInst $inst }

# Regions must not overlap, so the strip's box stops at the centre box.
set strip_region [odb::dbRegion_create $block top_strip]
odb::dbBox_create $strip_region [expr {round($core_margin_x * $dbu)}] [expr {round($strip_bottom * $dbu)}] \
  [expr {round($centre_left * $dbu)}] [expr {round($core_top * $dbu)}]
odb::dbBox_create $strip_region [expr {round(($centre_left + $centre_width) * $dbu)}] \
  [expr {round($strip_bottom * $dbu)}] [expr {round(($core_margin_x + $core_width) * $dbu)}] \
  [expr {round($core_top * $dbu)}]
$strip_region setRegionType INCLUSIVE
set strip_group [odb::dbGroup_create $strip_region top_strip]
set strip_count 0
foreach inst [members $strip_members] {
  if {$inst in $centre_cells} continue
  $strip_group addInst $inst
  incr strip_count
}
if {[llength $centre_cells] == 0 || $strip_count == 0} {
  error "the strip patterns match [llength $centre_cells] centre and $strip_count strip cells"
}
puts [format "strip: %d port cells over %.2f um; fill stage: %d cells, %.1f um2, in %.2f um at the centre" \
  $strip_count $strip_rows_height [llength $centre_cells] $centre_area $centre_width]

# Pins
# North pins follow the rule of north_pin_places, and west pins are centred
# on the band, on every fourth M4 track.
set placed {}
set north [read_order [dict get $pin_orders north]]
set north_places [north_pin_places $north $ring_x [expr {$ring_x + $ring_width}]]
set north_layer [dict get $pin_layers north]
dict for {name x} $north_places {
  place_pin -pin_name $name -layer $north_layer -location [list $x $die_height] -force_to_die_boundary
  lappend placed $name
}
set north_xs [lsort -real [dict values $north_places]]
puts [format "placed %d north pins from %.2f to %.2f um, clk at %.3f um" [llength $north] \
  [lindex $north_xs 0] [lindex $north_xs end] [dict get $north_places clk]]

set west [read_order [dict get $pin_orders west]]
set west_layer [dict get $pin_layers west]
set track_offset 0.012
set track_pitch 0.048
set band_middle [expr {$ring_y + $ring_height / 2}]
set y [expr {$band_middle + ([llength $west] - 1) * $pin_pitch / 2}]
set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
foreach name $west {
  place_pin -pin_name $name -layer $west_layer -location [list 0 $y] -force_to_die_boundary
  lappend placed $name
  set y [expr {$y - $pin_pitch}]
}
puts [format "placed %d west pins down to %.2f um" [llength $west] [expr {$y + $pin_pitch}]]

# Check that every port has a place
set unplaced [lmap port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $placed} continue
  set name
}]
if {[llength $unplaced]} { error "ports without a place in the pin orders: $unplaced" }

write_db $out_dir/2_floorplan.odb
