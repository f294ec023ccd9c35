# GEMV tile congestion estimate

source [file dirname [info script]]/gemv_tile_setup.tcl
read_liberties
read_db $out_dir/4_place.odb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route globally, keeping the overflow so that it can be measured
# The router writes no marker file when nothing overflows, so an old one
# is removed first.
set guide_file $out_dir/5_route.guide
set marker_file $out_dir/5_congestion.markers
file delete $marker_file
global_route -guide_file $guide_file -congestion_report_file $marker_file -allow_congestion -verbose

# Bands
# The strip lies above u_ring, the channel between the slices and u_ring.
set ring_box [[lindex [instances_of $ring_master] 0] getBBox]
set slice_top 0
foreach inst [instances_of $slice_master] { set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}] }
set core_box [$block getCoreArea]
set bands [list \
  strip [list [$ring_box yMax] [$core_box yMax]] \
  channel [list $slice_top [$ring_box yMin]]]

# Return the band that holds y, or an empty string
proc band_of {y} {
  foreach {name span} $::bands {
    if {$y > [lindex $span 0] && $y < [lindex $span 1]} { return $name }
  }
  return ""
}

# Cuts
# Three vertical lines through u_ring: a quarter in from its west edge, its
# middle and a quarter in from its east edge.
set ring_width [expr {[$ring_box xMax] - [$ring_box xMin]}]
set cuts [lmap share {0.25 0.5 0.75} { expr {round([$ring_box xMin] + $share * $ring_width)} }]
set horizontal {M2 M4 M6}

# Count the nets whose guides cross each cut on a horizontal layer, by band
set demand {}
set guides [open $guide_file]
set net ""
set crossed {}
while {[gets $guides line] >= 0} {
  set fields [split [string trim $line]]
  if {[llength $fields] == 5} {
    lassign $fields x0 y0 x1 y1 layer
    if {$layer ni $horizontal} continue
    set band [band_of [expr {($y0 + $y1) / 2}]]
    if {$band eq ""} continue
    foreach cut $cuts {
      if {$x0 < $cut && $x1 > $cut} { dict set crossed "$cut $band $layer" 1 }
    }
  } elseif {[string trim $line] eq ")"} {
    foreach key [dict keys $crossed] { dict incr demand $key }
    set crossed {}
  }
}
close $guides

# Count the tracks of each horizontal layer in each band
set tech [ord::get_db_tech]
set tracks {}
foreach layer $horizontal {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  foreach y [$grid getGridY] {
    set band [band_of $y]
    if {$band ne ""} { dict incr tracks "$band $layer" }
  }
}

# Sort the overflow markers by place
set places {strip 0 channel 0 "over u_ring" 0 "over the slices" 0 "top regions" 0}
set markers [open [expr {[file exists $marker_file] ? $marker_file : "/dev/null"}]]
while {[gets $markers line] >= 0} {
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  set x [expr {round(($x0 + $x1) / 2 * $dbu)}]
  set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
  set band [band_of $y]
  if {$band ne ""} {
    dict incr places $band
  } elseif {$y < $slice_top} {
    dict incr places "over the slices"
  } elseif {$x > [$ring_box xMin] && $x < [$ring_box xMax]} {
    dict incr places "over u_ring"
  } else {
    dict incr places "top regions"
  }
}
close $markers

# Report
set report [open $out_dir/5_congestion.rpt w]
puts $report "West-east demand through u_ring, nets crossing each cut on M2, M4 and M6,"
puts $report "against every track of those layers, rails and cell pins included"
puts $report [format "%-10s %-8s %8s %8s %8s" "cut (um)" band nets tracks share]
foreach cut $cuts {
  foreach band {strip channel} {
    set nets 0
    set capacity 0
    foreach layer $horizontal {
      if {[dict exists $demand "$cut $band $layer"]} { incr nets [dict get $demand "$cut $band $layer"] }
      if {[dict exists $tracks "$band $layer"]} { incr capacity [dict get $tracks "$band $layer"] }
    }
    puts $report [format "%-10.2f %-8s %8d %8d %7.0f%%" [expr {$cut / double($dbu)}] $band $nets $capacity \
      [expr {100.0 * $nets / $capacity}]]
  }
}
puts $report "\nGcell edges short of tracks, by place"
dict for {place count} $places { puts $report [format "%-16s %8d" $place $count] }
close $report
puts [read [open $out_dir/5_congestion.rpt]]

# Timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $out_dir/5_congestion.timing.rpt
