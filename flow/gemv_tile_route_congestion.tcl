# GEMV tile congestion of the routed top

source [file dirname [info script]]/gemv_tile_setup.tcl
read_db $out_dir/8_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set guide_file $out_dir/6_groute.guide
set marker_file $out_dir/6_groute_reserve.rpt
foreach input [list $guide_file $marker_file $out_dir/6_groute.log] {
  if {![file exists $input]} { error "$input is missing, so the global route cannot be judged" }
}

# Bands and cuts, as in the estimate at placement
# The strip lies above u_ring, the channel between the slices and u_ring. The
# cuts stand a quarter, a half and three quarters across u_ring.
set ring_box [[lindex [instances_of $ring_master] 0] getBBox]
set slice_top 0
foreach inst [instances_of $slice_master] { set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}] }
set core_box [$block getCoreArea]
set bands [list \
  strip [list [$ring_box yMax] [$core_box yMax]] \
  channel [list $slice_top [$ring_box yMin]]]
set ring_width [expr {[$ring_box xMax] - [$ring_box xMin]}]
set cuts [lmap share {0.25 0.5 0.75} { expr {round([$ring_box xMin] + $share * $ring_width)} }]
set horizontal {M2 M4 M6}

# Return the band that holds y, or an empty string
proc band_of {y} {
  foreach {name span} $::bands {
    if {$y > [lindex $span 0] && $y < [lindex $span 1]} { return $name }
  }
  return ""
}

# Map region, in gcells
# The map reaches 30 um past u_ring on either side and 15 um below the top of
# the slices.
set grid [$block getGCellGrid]
set gcell_x [$grid getGridX]
set gcell_y [$grid getGridY]
set gcell [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
if {[lindex $gcell_x 0] != 0 || [lindex $gcell_y 0] != 0 || [lindex $gcell_y 1] != $gcell
    || [lindex $gcell_x end] != ([llength $gcell_x] - 1) * $gcell} {
  error "the gcell grid is not square and uniform from the origin, which the map needs"
}
set map_x0 [expr {max(0, ([$ring_box xMin] - 30 * $dbu) / $gcell)}]
set map_x1 [expr {min([llength $gcell_x] - 1, ([$ring_box xMax] + 30 * $dbu) / $gcell)}]
set map_y0 [expr {max(0, ($slice_top - 15 * $dbu) / $gcell)}]
set map_y1 [expr {[llength $gcell_y] - 1}]
puts "map: gcells $map_x0 to $map_x1 by $map_y0 to $map_y1 of [expr {$gcell / double($dbu)}] um"

# Shapes that take tracks of the horizontal layers: supply wires and vias,
# routing blockages, and the partitions and SRAMs, which are taken to
# obstruct each layer of their abstract over their whole outline
set blockages {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $horizontal} {
          dict lappend blockages $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      lassign [$sbox getViaXY] via_x via_y
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $horizontal} continue
        dict lappend blockages [$layer getName] [list [expr {$via_x + [$via_box xMin]}] \
          [expr {$via_y + [$via_box yMin]}] [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  set layer [[$obstruction_box getTechLayer] getName]
  if {$layer in $horizontal} {
    dict lappend blockages $layer [list [$obstruction_box xMin] [$obstruction_box yMin] \
      [$obstruction_box xMax] [$obstruction_box yMax]]
  }
}
set block_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $horizontal} { dict set layers [$layer getName] 1 }
  }
  set box [$inst getBBox]
  foreach layer [dict keys $layers] {
    dict lappend blockages $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  incr block_count
}
puts "blocks: $block_count"

set track_y {}
foreach layer $horizontal {
  dict set track_y $layer [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
}

# Return the first and last index of the tracks of a layer strictly between
# two heights
proc tracks_between {layer low high} {
  set ys [dict get $::track_y $layer]
  set first [expr {[lsearch -sorted -integer -bisect $ys $low] + 1}]
  set last [lsearch -sorted -integer -bisect $ys [expr {$high - 1}]]
  return [list $first $last]
}

# Keep the x spans that each track loses
# A track is lost where a blockage lies closer than the layer's spacing to a
# wire of minimum width on the track.
set lost {}
foreach layer $horizontal {
  set tech_layer [$tech findLayer $layer]
  set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set count 0
  foreach shape [expr {[dict exists $blockages $layer] ? [dict get $blockages $layer] : {}}] {
    lassign $shape x0 y0 x1 y1
    lassign [tracks_between $layer [expr {$y0 - $reach}] [expr {$y1 + $reach}]] first last
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend lost "$layer $index" [list [expr {$x0 - $reach}] [expr {$x1 + $reach}]]
      incr count
    }
  }
  puts "$layer: [llength [dict get $track_y $layer]] tracks, $count track spans lost"
}

# Return 1 when the track of a layer is lost at x
proc lost_at {layer index x} {
  if {![dict exists $::lost "$layer $index"]} { return 0 }
  foreach span [dict get $::lost "$layer $index"] {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# Count the tracks of each layer at each cut in each band
set tracks {}
set free {}
foreach cut $cuts {
  foreach layer $horizontal {
    set index 0
    foreach y [dict get $track_y $layer] {
      set band [band_of $y]
      if {$band ne ""} {
        dict incr tracks "$cut $band $layer"
        if {![lost_at $layer $index $cut]} { dict incr free "$cut $band $layer" }
      }
      incr index
    }
  }
}

# Count the routed nets that cross each cut on each layer, by band
set routed {}
set shape_itr [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set crossed {}
  $shape_itr begin $wire
  while {[$shape_itr next $shape]} {
    if {[$shape isVia]} continue
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $horizontal} continue
    set band [band_of [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    if {$band eq ""} continue
    foreach cut $cuts {
      if {[$shape xMin] < $cut && [$shape xMax] > $cut} { dict set crossed "$cut $band $layer" 1 }
    }
  }
  foreach key [dict keys $crossed] { dict incr routed $key }
}

# Read the guides: nets across each cut, and nets across each gcell edge of
# the map on the horizontal layers
set guided {}
set edge_demand {}
set guides [open $guide_file]
set crossed {}
set edges {}
while {[gets $guides line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 5} {
    lassign $fields x0 y0 x1 y1 layer
    if {$layer ni $horizontal} continue
    set band [band_of [expr {($y0 + $y1) / 2}]]
    if {$band ne ""} {
      foreach cut $cuts {
        if {$x0 < $cut && $x1 > $cut} { dict set crossed "$cut $band $layer" 1 }
      }
    }
    set row0 [expr {max($map_y0, $y0 / $gcell)}]
    set row1 [expr {min($map_y1, ($y1 - 1) / $gcell)}]
    set column0 [expr {max($map_x0, $x0 / $gcell)}]
    set column1 [expr {min($map_x1 - 1, $x1 / $gcell - 2)}]
    for {set row $row0} {$row <= $row1} {incr row} {
      for {set column $column0} {$column <= $column1} {incr column} { dict set edges "$column $row $layer" 1 }
    }
  } elseif {[string trim $line] eq ")"} {
    foreach key [dict keys $crossed] { dict incr guided $key }
    foreach key [dict keys $edges] { dict incr edge_demand $key }
    set crossed {}
    set edges {}
  }
}
close $guides

# Return a count of a table, or 0, and a share in percent, or a dash for
# no tracks
proc count_of {key table} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}
proc share {count capacity} {
  if {$capacity == 0} { return "-" }
  return [format "%.0f%%" [expr {100.0 * $count / $capacity}]]
}

# Report the cuts
set report [open $out_dir/8_route_congestion.rpt w]
puts $report "West-east crossings of the routed top through u_ring, by cut, band and layer"
puts $report "tracks: tracks of the layer between the band's edges"
puts $report "free: tracks that no supply wire or via, routing blockage, partition or SRAM takes at the cut"
puts $report "routed: nets whose routed wires cross the cut on the layer"
puts $report "guides: nets whose global-route guides cross the cut on the layer\n"
puts $report [format "%-9s %-8s %-6s %7s %6s %7s %6s %7s %6s" "cut (um)" band layer tracks free routed share guides share]
foreach cut $cuts {
  foreach band {strip channel} {
    set sums {0 0 0 0}
    foreach layer $horizontal {
      set key "$cut $band $layer"
      set row [list [count_of $key $tracks] [count_of $key $free] [count_of $key $routed] [count_of $key $guided]]
      lassign $row all open nets guide_nets
      puts $report [format "%-9.2f %-8s %-6s %7d %6d %7d %6s %7d %6s" [expr {$cut / double($dbu)}] $band $layer \
        $all $open $nets [share $nets $open] $guide_nets [share $guide_nets $open]]
      set sums [lmap sum $sums count $row { expr {$sum + $count} }]
    }
    lassign $sums all open nets guide_nets
    puts $report [format "%-9.2f %-8s %-6s %7d %6d %7d %6s %7d %6s" [expr {$cut / double($dbu)}] $band all \
      $all $open $nets [share $nets $open] $guide_nets [share $guide_nets $open]]
  }
}

# Sort the global router's gcell edges over the M2 reserve by place, with
# their span and the fullest of each place
set places {}
set fullest {}
set spans {}
set markers [open $marker_file]
while {[gets $markers line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} continue
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
  set band [band_of $y]
  if {$band eq ""} {
    set place [expr {$y < $slice_top ? "over the slices" : "elsewhere"}]
  } elseif {$x > [$ring_box xMin] && $x < [$ring_box xMax]} {
    set place "$band under u_ring"
  } else {
    set place "$band beside u_ring"
  }
  dict incr places $place
  set load [expr {double($usage) / $capacity}]
  if {![dict exists $fullest $place] || $load > [lindex [dict get $fullest $place] 0]} {
    dict set fullest $place [list $load $usage $capacity [format "(%.2f, %.2f)" $x0 $y0]]
  }
  if {![dict exists $spans $place]} { dict set spans $place [list $x0 $x1] }
  lassign [dict get $spans $place] west east
  dict set spans $place [list [expr {min($west, $x0)}] [expr {max($east, $x1)}]]
}
close $markers
puts $report "\nGcell edges over the M2 reserve in the global route, by place"
puts $report [format "%-22s %6s %16s   %s" place edges "from x to x (um)" "fullest edge (usage of capacity, at um)"]
foreach place [lsort [dict keys $places]] {
  lassign [dict get $fullest $place] load usage capacity at
  lassign [dict get $spans $place] west east
  puts $report [format "%-22s %6d %7.2f %8.2f   %d of %d at %s" $place [dict get $places $place] $west $east \
    $usage $capacity $at]
}
if {![dict size $places]} { puts $report "none" }

# Copy the global router's last congestion table
set log [open $out_dir/6_groute.log]
set table [lindex [regexp -all -inline {Final congestion report:\n(?:[^\n]*\n){2}(?:M\d[^\n]*\n)+} [read $log]] end]
close $log
if {$table eq ""} { error "$out_dir/6_groute.log holds no congestion table" }
puts $report "\nGlobal route over the whole die, horizontal layers"
foreach line [split $table \n] {
  if {[regexp {^(Layer|M2|M4|M6)\s} $line]} { puts $report $line }
}
close $report
puts [read [open $out_dir/8_route_congestion.rpt]]

# Write the map: guide nets across each gcell's east edge against its free
# tracks there, all horizontal layers together
set map [open $out_dir/8_route_congestion.map w]
foreach inst [concat [instances_of $ring_master] [instances_of $slice_master]] {
  set box [$inst getBBox]
  puts $map "partition [$inst getName] [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
    { expr {$value / double($dbu)} }]]"
}
foreach {band span} $bands { puts $map "band $band [join [lmap value $span { expr {$value / double($dbu)} }]]" }
foreach cut $cuts { puts $map "cut [expr {$cut / double($dbu)}]" }
set fullest_gcell 0
for {set row $map_y0} {$row < $map_y1} {incr row} {
  set y0 [expr {$row * $gcell}]
  set y1 [expr {$y0 + $gcell}]
  for {set column $map_x0} {$column < $map_x1} {incr column} {
    set edge [expr {($column + 1) * $gcell}]
    set demand 0
    set capacity 0
    foreach layer $horizontal {
      incr demand [count_of "$column $row $layer" $edge_demand]
      lassign [tracks_between $layer [expr {$y0 - 1}] $y1] first last
      for {set index $first} {$index <= $last} {incr index} {
        if {![lost_at $layer $index $edge]} { incr capacity }
      }
    }
    puts $map [format "gcell %.2f %.2f %.2f %.2f %d %d" [expr {$column * $gcell / double($dbu)}] \
      [expr {$y0 / double($dbu)}] [expr {$edge / double($dbu)}] [expr {$y1 / double($dbu)}] $demand $capacity]
    if {$capacity && $demand > $fullest_gcell * $capacity} { set fullest_gcell [expr {double($demand) / $capacity}] }
  }
}
close $map
puts [format "map: fullest gcell edge at %.0f%% of its free tracks" [expr {100 * $fullest_gcell}]]
puts "wrote $out_dir/8_route_congestion.rpt and $out_dir/8_route_congestion.map"
