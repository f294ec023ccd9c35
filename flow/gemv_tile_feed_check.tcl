# Check the feed columns and pin-pair rows of the top's grid
# Sourced by the grid stage once the grid is built, and runnable on any
# database of the top: for every partition copy it looks for the M7 and M9
# straps of its feed column, each of the right net and over all of the
# partition's pin rows of that net, and for the M8 rows over its pin pairs
# across the column. It
# returns the number of missing shapes and prints each one.

# Middle of a partition's M6 supply pins, relative to its origin, and its
# pin rows as {y net} pairs
proc supply_pins {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rows {}
  set middles {}
  foreach mterm [$master getMTerms] {
    set net [$mterm getName]
    if {$net ni {VDD VSS}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        lappend rows [list [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $net]
        lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set middles [lsort -unique -real $middles]
  if {[llength $middles] != 1} { error "$master_name: its supply pins have different middles: $middles" }
  return [list [lindex $middles 0] [lsort -real -index 0 $rows]]
}

proc feed_shapes {block layer_name net_name} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer_name} continue
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}

proc check_feed {feed_offsets_by_master} {
  global feed_start feed_pitch feed_sets row_m8_width row_m8_overhang
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tolerance 3
  foreach layer {M7 M8 M9} { foreach net {VDD VSS} { set shapes($layer,$net) [feed_shapes $block $layer $net] } }
  set missing 0
  dict for {master offsets} $feed_offsets_by_master {
    lassign [supply_pins $master] middle rows
    foreach net {VDD VSS} {
      set ys [lmap r $rows {expr {[lindex $r 1] eq $net ? [lindex $r 0] : [continue]}}]
      set pin_lo($net) [expr {round(([lindex $ys 0] - 0.1) * $dbu)}]
      set pin_hi($net) [expr {round(([lindex $ys end] + 0.1) * $dbu)}]
    }
    set column_lo [expr {round(($middle + $feed_start - 0.3) * $dbu)}]
    set column_hi [expr {round(($middle - $feed_start + 0.3) * $dbu)}]
    foreach inst [instances_of $master] {
      lassign [$inst getOrigin] ox oy
      set box [$inst getBBox]
      # M7 straps of the column, over every pin row
      foreach {offset net} $offsets {
        set x [expr {round(($middle + $offset) * $dbu) + $ox}]
        set found 0
        foreach s $shapes(M7,$net) {
          lassign $s x0 y0 x1 y1
          if {abs(($x0 + $x1) / 2 - $x) <= $tolerance && $y0 <= $oy + $pin_lo($net) && $y1 >= $oy + $pin_hi($net)} { set found 1 }
        }
        if {!$found} { puts "feed check: [$inst getName]: no $net M7 strap at [format %.3f [expr {$x / double($dbu)}]] um"; incr missing }
      }
      # M9 straps of the column, the core's height
      for {set k 0} {$k < 2 * $feed_sets} {incr k} {
        set net [expr {$k % 2 ? "VSS" : "VDD"}]
        set x [expr {round(($middle + $feed_start + $k * $feed_pitch / 2) * $dbu) + $ox}]
        set found 0
        foreach s $shapes(M9,$net) {
          lassign $s x0 y0 x1 y1
          if {abs(($x0 + $x1) / 2 - $x) <= $tolerance && $y0 <= [$box yMin] && $y1 >= [$box yMax]} { set found 1 }
        }
        if {!$found} { puts "feed check: [$inst getName]: no $net M9 strap at [format %.3f [expr {$x / double($dbu)}]] um"; incr missing }
      }
      # M8 rows over each pin pair, across the partition
      foreach row $rows {
        lassign $row pin_y net
        if {$net eq "VDD"} {
          set lo [expr {round(($pin_y - $row_m8_width + $row_m8_overhang) * $dbu) + $oy}]
          set hi [expr {round(($pin_y + $row_m8_overhang) * $dbu) + $oy}]
        } else {
          set lo [expr {round(($pin_y - $row_m8_overhang) * $dbu) + $oy}]
          set hi [expr {round(($pin_y + $row_m8_width - $row_m8_overhang) * $dbu) + $oy}]
        }
        set found 0
        foreach s $shapes(M8,$net) {
          lassign $s x0 y0 x1 y1
          if {abs($y0 - $lo) <= $tolerance && abs($y1 - $hi) <= $tolerance && $x0 <= $ox + $column_lo && $x1 >= $ox + $column_hi} { set found 1 }
        }
        if {!$found} { puts "feed check: [$inst getName]: no $net M8 row over the pin row at [format %.3f [expr {$pin_y + $oy / double($dbu)}]] um"; incr missing }
      }
    }
  }
  return $missing
}
