# Partition congestion after global route

source [file dirname [info script]]/common.tcl
set guide_file $out_dir/6_groute.guide
set log_file $out_dir/6_groute.log
foreach input [list $out_dir/6_groute.odb $guide_file $log_file] {
  if {![file isfile $input] || ![file readable $input]} {
    error "$input is missing or unreadable, so the global route of $level cannot be judged"
  }
}
read_db $out_dir/6_groute.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Routing layers by direction
set lowest [[$tech findLayer $min_layer] getRoutingLevel]
set highest [[$tech findLayer $max_layer] getRoutingLevel]
set layers {}
set directions {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] < $lowest || [$layer getRoutingLevel] > $highest} continue
  set direction [string tolower [$layer getDirection]]
  if {$direction ni {horizontal vertical}} { error "[$layer getName] has no preferred direction" }
  lappend layers [$layer getName]
  dict set directions [$layer getName] $direction
}
puts "layers: [join [lmap layer $layers { format "%s %s" $layer [dict get $directions $layer] }] {, }]"

# Gcell grid, closed by the die edge
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "$out_dir/6_groute.odb holds no gcell grid" }
set grid_x [concat [$grid getGridX] [$die xMax]]
set grid_y [concat [$grid getGridY] [$die yMax]]
if {[lindex $grid_x 0] != [$die xMin] || [lindex $grid_y 0] != [$die yMin]} {
  error "the gcell grid does not start at the die corner"
}
set columns [expr {[llength $grid_x] - 1}]
set rows [expr {[llength $grid_y] - 1}]
puts [format "gcells: %d x %d, %.2f um" $columns $rows [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / double($dbu)}]]

# Shapes that take tracks: supply wires and vias, routing blockages, and
# macros, which are taken to obstruct each layer of their abstract over their
# whole outline
set blockages {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        set layer [[$sbox getTechLayer] getName]
        if {$layer in $layers} {
          dict lappend blockages $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      lassign [$sbox getViaXY] via_x via_y
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $layers} continue
        dict lappend blockages [$layer getName] [list [expr {$via_x + [$via_box xMin]}] \
          [expr {$via_y + [$via_box yMin]}] [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  set layer [[$obstruction_box getTechLayer] getName]
  if {$layer in $layers} {
    dict lappend blockages $layer [list [$obstruction_box xMin] [$obstruction_box yMin] \
      [$obstruction_box xMax] [$obstruction_box yMax]]
  }
}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set obstructed {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $layers} { dict set obstructed [$layer getName] 1 }
  }
  foreach layer [dict keys $obstructed] {
    dict lappend blockages $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
puts "macros: [llength $macros]"

# Track positions across the preferred direction
set tracks {}
foreach layer $layers {
  set track_grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$track_grid eq "NULL"} { error "$layer has no track grid" }
  if {[dict get $directions $layer] eq "horizontal"} {
    dict set tracks $layer [lsort -integer -unique [$track_grid getGridY]]
  } else {
    dict set tracks $layer [lsort -integer -unique [$track_grid getGridX]]
  }
}

# Return the first and last index of the tracks of a layer from low up to,
# not including, high
proc tracks_within {layer low high} {
  set positions [dict get $::tracks $layer]
  set first [expr {[lsearch -sorted -integer -bisect $positions [expr {$low - 1}]] + 1}]
  set last [lsearch -sorted -integer -bisect $positions [expr {$high - 1}]]
  return [list $first $last]
}

# Keep the spans that each track loses along its direction
# A track is lost where a blockage lies closer than the layer's spacing to a
# wire of minimum width on the track.
set lost {}
foreach layer $layers {
  set tech_layer [$tech findLayer $layer]
  set reach [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  set horizontal [expr {[dict get $directions $layer] eq "horizontal"}]
  set count 0
  foreach shape [expr {[dict exists $blockages $layer] ? [dict get $blockages $layer] : {}}] {
    lassign $shape x0 y0 x1 y1
    if {$horizontal} {
      lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
    } else {
      lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
    }
    lassign [tracks_within $layer [expr {$across0 - $reach + 1}] [expr {$across1 + $reach}]] first last
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend lost "$layer $index" [list [expr {$along0 - $reach}] [expr {$along1 + $reach}]]
      incr count
    }
  }
  puts "$layer: [llength [dict get $tracks $layer]] tracks, $count track spans lost"
}

# Return 1 when the track of a layer is lost at a place along it
proc lost_at {layer index place} {
  if {![dict exists $::lost "$layer $index"]} { return 0 }
  foreach span [dict get $::lost "$layer $index"] {
    if {$place >= [lindex $span 0] && $place <= [lindex $span 1]} { return 1 }
  }
  return 0
}

# Read the guides: the nets across each gcell edge on each layer
# A horizontal guide crosses the east edges of its gcells but the last, a
# vertical one the north edges.
proc gcell_of {grid position} {
  return [lsearch -sorted -integer -bisect $grid $position]
}
set demand {}
set edges {}
set net_count 0
set guide_count 0
set state name
set guides [open $guide_file]
set number 0
while {[gets $guides line] >= 0} {
  incr number
  set fields [regexp -inline -all {\S+} $line]
  if {![llength $fields]} continue
  if {$state eq "name" && [llength $fields] == 1} {
    set state open
  } elseif {$state eq "open" && $fields eq "("} {
    set state rects
  } elseif {$state eq "rects" && $fields eq ")"} {
    foreach key [dict keys $edges] { dict incr demand $key }
    set edges {}
    incr net_count
    set state name
  } elseif {$state eq "rects" && [llength $fields] == 5 && [string is integer -strict [lindex $fields 0]]} {
    lassign $fields x0 y0 x1 y1 layer
    if {![string is integer -strict $y0] || ![string is integer -strict $x1] || ![string is integer -strict $y1]
        || [$tech findLayer $layer] eq "NULL"} {
      error "$guide_file:$number: unparsed guide: $line"
    }
    incr guide_count
    if {$layer ni $layers} continue
    set column0 [gcell_of $grid_x $x0]
    set column1 [gcell_of $grid_x [expr {$x1 - 1}]]
    set row0 [gcell_of $grid_y $y0]
    set row1 [gcell_of $grid_y [expr {$y1 - 1}]]
    if {[dict get $directions $layer] eq "horizontal"} {
      incr column1 -1
    } else {
      incr row1 -1
    }
    for {set row $row0} {$row <= $row1} {incr row} {
      for {set column $column0} {$column <= $column1} {incr column} { dict set edges "$layer $column $row" 1 }
    }
  } else {
    error "$guide_file:$number: unparsed line: $line"
  }
}
close $guides
if {$state ne "name" || !$net_count} { error "$guide_file is cut short or holds no guides" }
puts "guides: $guide_count rectangles of $net_count nets"

# Return a count of a table, or 0
proc count_of {key table} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

# Count demand and free tracks at every edge, by layer and by direction
# The last column has no east edge and the last row no north edge inside
# the die, so their gcells show no free track in that direction.
set layer_sums {}
set edge_load {}
foreach direction {horizontal vertical} {
  set direction_layers [lmap layer $layers { if {[dict get $directions $layer] ne $direction} continue; set layer }]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {$direction eq "horizontal"} {
        if {$column == $columns - 1} continue
        set place [lindex $grid_x [expr {$column + 1}]]
        set low [lindex $grid_y $row]
        set high [lindex $grid_y [expr {$row + 1}]]
      } else {
        if {$row == $rows - 1} continue
        set place [lindex $grid_y [expr {$row + 1}]]
        set low [lindex $grid_x $column]
        set high [lindex $grid_x [expr {$column + 1}]]
      }
      set nets 0
      set free 0
      foreach layer $direction_layers {
        set layer_nets [count_of "$layer $column $row" $demand]
        lassign [tracks_within $layer $low $high] first last
        set layer_free 0
        for {set index $first} {$index <= $last} {incr index} {
          if {![lost_at $layer $index $place]} { incr layer_free }
        }
        lassign [expr {[dict exists $layer_sums $layer] ? [dict get $layer_sums $layer] : {0 0 0 0 {}}}] \
          all_tracks all_free all_nets fullest fullest_gcell
        if {$layer_free && double($layer_nets) / $layer_free > $fullest} {
          set fullest [expr {double($layer_nets) / $layer_free}]
          set fullest_gcell [list $column $row]
        }
        dict set layer_sums $layer [list [expr {$all_tracks + $last - $first + 1}] \
          [expr {$all_free + $layer_free}] [expr {$all_nets + $layer_nets}] $fullest $fullest_gcell]
        incr nets $layer_nets
        incr free $layer_free
      }
      dict set edge_load "$direction $column $row" [list $nets $free]
    }
  }
}

# Return the place of a gcell: the macro it lies over, or a dash
proc place_of {x y} {
  foreach macro $::macros {
    lassign $macro name x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return $name }
  }
  return "-"
}

# Return um of a database distance
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Sort the edges by usage, and count those over each mark
set marks {1.0 0.9 0.8}
set ranked {}
set shares {}
foreach key [dict keys $edge_load] {
  lassign [dict get $edge_load $key] nets free
  set direction [lindex $key 0]
  dict incr shares "$direction edges"
  if {!$free} {
    dict incr shares "$direction blocked"
    if {$nets} { dict incr shares "$direction blocked with guides" }
    continue
  }
  dict incr shares "$direction open"
  set usage [expr {double($nets) / $free}]
  foreach mark $marks {
    if {$usage > $mark} { dict incr shares "$direction $mark" }
  }
  lappend ranked [list $usage {*}$key $nets $free]
}
set ranked [lsort -real -decreasing -index 0 $ranked]
if {![llength $ranked]} { error "no gcell edge of $level has a free track" }

# Take the global router's last congestion table from its log
set log [open $log_file]
set table [lindex [regexp -all -inline {Final congestion report:\n(?:[^\n]*\n){2}(?:M\d[^\n]*\n)+(?:-+\n)?(?:Total[^\n]*\n)?} \
  [read $log]] end]
close $log
if {$table eq ""} { error "$log_file holds no congestion table" }

# Report by layer and by direction, then the fullest edges
set report_file $out_dir/6_partition_congestion.rpt
set report [open $report_file w]
puts $report "Global-route congestion of $level, guides against free tracks at each gcell edge"
puts $report "demand: nets whose guides cross the edge (east edges on horizontal layers, north edges on vertical ones)"
puts $report "free: tracks at the edge that no supply wire or via, routing blockage or macro takes"
puts $report [format "gcells: %d x %d of %.2f um\n" $columns $rows [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]]
puts $report [format "%-6s %-10s %9s %9s %9s %7s   %s" layer direction tracks free demand usage \
  "fullest edge (of the gcell at um)"]
foreach layer $layers {
  lassign [dict get $layer_sums $layer] all_tracks all_free all_nets fullest fullest_gcell
  set at "-"
  if {[llength $fullest_gcell]} {
    lassign $fullest_gcell column row
    set at [format "%.0f%% at (%.2f, %.2f)" [expr {100 * $fullest}] [um [lindex $grid_x $column]] [um [lindex $grid_y $row]]]
  }
  puts $report [format "%-6s %-10s %9d %9d %9d %6.1f%%   %s" $layer [dict get $directions $layer] \
    $all_tracks $all_free $all_nets [expr {$all_free ? 100.0 * $all_nets / $all_free : 0}] $at]
}
puts $report [format "\n%-10s %7s %8s %15s %10s %10s %10s" direction edges blocked "blocked, guided" "over 100%" \
  "over 90%" "over 80%"]
foreach direction {horizontal vertical} {
  set open [count_of "$direction open" $shares]
  set counts [lmap mark $marks { count_of "$direction $mark" $shares }]
  puts $report [format "%-10s %7d %8d %15d %10s %10s %10s" $direction [count_of "$direction edges" $shares] \
    [count_of "$direction blocked" $shares] [count_of "$direction blocked with guides" $shares] \
    {*}[lmap count $counts { format "%d %.1f%%" $count [expr {$open ? 100.0 * $count / $open : 0}] }]]
}
puts $report "shares are of the edges with a free track"
puts $report "\nFullest gcell edges of each direction, all layers of the direction together"
puts $report [format "%-10s %8s %8s %8s %8s %7s %5s %7s  %s" direction x0 y0 x1 y1 demand free usage "over macro"]
set fullest_edges [concat [lrange [lsearch -all -inline -index 1 $ranked horizontal] 0 7] \
  [lrange [lsearch -all -inline -index 1 $ranked vertical] 0 7]]
foreach entry $fullest_edges {
  lassign $entry usage direction column row nets free
  set x0 [lindex $grid_x $column]
  set y0 [lindex $grid_y $row]
  set x1 [lindex $grid_x [expr {$column + 1}]]
  set y1 [lindex $grid_y [expr {$row + 1}]]
  puts $report [format "%-10s %8.2f %8.2f %8.2f %8.2f %7d %5d %6.0f%%  %s" $direction [um $x0] [um $y0] [um $x1] [um $y1] \
    $nets $free [expr {100 * $usage}] [place_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]]
}

puts $report "\nGlobal route over the whole partition, as the router counts it"
puts -nonewline $report [string range $table [string first "\n" $table]+1 end]
close $report
set handle [open $report_file]
puts -nonewline [read $handle]
close $handle

# Write the map: one panel for each direction
set map_file $out_dir/6_partition_congestion.map
set map [open $map_file w]
puts $map "map congestion"
puts $map "outline [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"
foreach macro $macros {
  lassign $macro name x0 y0 x1 y1
  puts $map "macro $name [um $x0] [um $y0] [um $x1] [um $y1]"
}
foreach direction {horizontal vertical} {
  set direction_layers [lmap layer $layers { if {[dict get $directions $layer] ne $direction} continue; set layer }]
  puts $map "panel $level $direction layers [join $direction_layers {, }]"
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set value "-"
      if {[dict exists $edge_load "$direction $column $row"]} {
        lassign [dict get $edge_load "$direction $column $row"] nets free
        if {$free} { set value [format "%.3f" [expr {double($nets) / $free}]] }
      }
      puts $map [format "bin %.3f %.3f %.3f %.3f %s" [um [lindex $grid_x $column]] [um [lindex $grid_y $row]] \
        [um [lindex $grid_x [expr {$column + 1}]]] [um [lindex $grid_y [expr {$row + 1}]]] $value]
    }
  }
}
close $map
puts "wrote $report_file and $map_file"
