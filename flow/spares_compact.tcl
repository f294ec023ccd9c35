# Spare cell groups of the compact derivative

# Each entry of spare_places is a place name, a query, a group count and the
# clock port of the group's flops. The query lists patterns of register
# names, or "pins" and patterns of the ports that the group stands beside. An
# empty query spreads the groups over all the registers of the level.
set spare_start [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set spare_masters {
  flop0 SDFHx1_ASAP7_75t_L flop1 SDFHx1_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L nor2_1 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L oai21 OAI21x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L xor2 XOR2x1_ASAP7_75t_L
  inv0 INVx2_ASAP7_75t_L inv1 INVx2_ASAP7_75t_L
  buf0 BUFx2_ASAP7_75t_L buf1 BUFx2_ASAP7_75t_L
}
# Release 1.2's metal-only change used all four port buffers of the ring
# engine's register-bus group, so the derivative's group carries eight.
set port_buffer_masters {
  portbuf0 BUFx4_ASAP7_75t_L portbuf1 BUFx4_ASAP7_75t_L
  portbuf2 BUFx4_ASAP7_75t_L portbuf3 BUFx4_ASAP7_75t_L
  portbuf4 BUFx4_ASAP7_75t_L portbuf5 BUFx4_ASAP7_75t_L
  portbuf6 BUFx4_ASAP7_75t_L portbuf7 BUFx4_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L

# Match a name against a list of patterns
proc spare_match {patterns name} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Collect the points of registers or ports that match a query
proc spare_points {query} {
  set block [ord::get_db_block]
  set points {}
  if {[lindex $query 0] eq "pins"} {
    foreach bterm [$block getBTerms] {
      if {![spare_match [lrange $query 1 end] [$bterm getName]]} continue
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {[llength $query] && ![spare_match $query [$inst getName]]} continue
    lassign [$inst getLocation] x y
    lappend points [list $x $y]
  }
  return $points
}

# Split points into clusters and return their centres
# Plain k-means from seeds spread along the sorted points; the seeds are
# fixed, so the result repeats from run to run.
proc spare_centres {points count} {
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $points]]
  set total [llength $sorted]
  if {$total == 0} { error "spares: a query matches nothing" }
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $sorted [expr {($total * (2 * $index + 1)) / (2 * $count)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $sorted {
      lassign $point x y
      set best 0
      set best_distance -1
      set index 0
      foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$members + 1}]]
    }
    set moved {}
    set index 0
    foreach sum $sums {
      lassign $sum sum_x sum_y members
      if {$members} {
        lappend moved [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      } else {
        lappend moved [lindex $centres $index]
      }
      incr index
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $centres
}

# Blocked stretches of each row: fixed cells, macros with their halos, and
# hard blockages
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set blocked [dict create]
proc block_area {x_min y_min x_max y_max} {
  upvar #0 rows rows blocked blocked
  foreach row $rows {
    lassign $row y row_min row_max
    if {$y + $::row_height <= $y_min || $y >= $y_max} continue
    dict lappend blocked $y [list $x_min $x_max]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isFixed] && ![$master isBlock]} continue
  set box [$inst getBBox]
  set halo_x 0
  set halo_y 0
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    block_area [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} continue
  set box [$blockage getBBox]
  block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the free site nearest to a point for a cell of a given width
proc free_site {x y width} {
  upvar #0 rows rows blocked blocked
  set best {}
  set best_distance -1
  foreach row $rows {
    lassign $row row_y row_min row_max orient site
    set dy [expr {abs($row_y - $y)}]
    if {$best_distance >= 0 && $dy >= $best_distance} continue
    set stretches [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}]
    set start [expr {$row_min + (($x - $row_min) / $site) * $site}]
    for {set step 0} {$step < 4000} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < $row_min || $candidate + $width > $row_max} continue
        set clear 1
        foreach stretch $stretches {
          if {$candidate < [lindex $stretch 1] && $candidate + $width > [lindex $stretch 0]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set distance [expr {$dy + abs($candidate - $x)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best [list $candidate $row_y $orient]
          set best_distance $distance
        }
      }
      if {$best_distance >= 0 && $step * $site > $best_distance} break
    }
  }
  if {$best eq {}} { error "spares: no free site near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um" }
  return $best
}

# Place one cell at a free site and hold it there
proc place_spare {name master_name x y} {
  upvar #0 block block db db blocked blocked
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "spares: no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  lassign [free_site $x $y [$master getWidth]] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  dict lappend blocked $site_y [list $site_x [expr {$site_x + [$master getWidth]}]]
  return $inst
}

# Build a group: ties, combinational spares, and scan flops on the clock
set scan_enable [[$block findBTerm scan_en] getNet]
proc build_group {name x y clock port_buffers} {
  upvar #0 block block spare_masters spare_masters port_buffer_masters port_buffer_masters \
    tie_master tie_master scan_enable scan_enable
  set tie [place_spare ${name}_tie $tie_master $x $y]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set masters $spare_masters
  if {$port_buffers} { lappend masters {*}$port_buffer_masters }
  set clock_net [[$block findBTerm $clock] getNet]
  set cells 1
  foreach {kind master} $masters {
    set inst [place_spare ${name}_$kind $master $x $y]
    incr cells
    if {[string match flop* $kind]} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $scan_enable
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
    $inst setDoNotTouch 1
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  return $cells
}

# Size the groups to about 1% of the cells
set level_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr level_cells
}

set spare_cells 0
set groups 0
foreach {place query count clock} $spare_places {
  set centres [spare_centres [spare_points $query] $count]
  set index 0
  foreach centre $centres {
    lassign $centre x y
    set name spare_${place}$index
    incr spare_cells [build_group $name $x $y $clock [expr {$place eq $spare_port_place}]]
    puts [format "spare group %s: at (%.1f, %.1f) um, clock %s" $name [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}] $clock]
    incr index
    incr groups
  }
}
puts [format "spares %s: %d groups, %d cells, %.2f%% of %d cells, %.2f s" [$block getName] $groups $spare_cells \
  [expr {100.0 * $spare_cells / $level_cells}] $level_cells [expr {([clock milliseconds] - $spare_start) / 1000.0}]]
