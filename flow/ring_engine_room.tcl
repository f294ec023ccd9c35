# Room for the late change

set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/ring_engine.tcl
read_db $::env(ROOM_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the low-density box in die coordinates, or the one given
if {[info exists ::env(ROOM_BOX)]} {
  set box $::env(ROOM_BOX)
} else {
  lassign $low_density_box x1 y1 x2 y2
  set box [list [expr {$core_margin_x + $x1}] [expr {$core_margin_y + $y1}] \
    [expr {$core_margin_x + $x2}] [expr {$core_margin_y + $y2}]]
}
lassign [lmap value $box { expr {round($value * $dbu)} }] box_x1 box_y1 box_x2 box_y2

# Count the sites that lie wholly inside the box, row by row
set sites 0
set rows 0
set site_spans {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set site_height [[$row getSite] getHeight]
  if {[$row_box yMin] < $box_y1 || [$row_box yMin] + $site_height > $box_y2} { continue }
  set step [$row getSpacing]
  set first [expr {max(0, int(ceil(double($box_x1 - [$row_box xMin]) / $step)))}]
  set last [expr {min([$row getSiteCount] - 1, int(floor(double($box_x2 - $site_width - [$row_box xMin]) / $step)))}]
  if {$last < $first} { continue }
  incr rows
  incr sites [expr {$last - $first + 1}]
  lappend site_spans [$row_box yMin] [expr {[$row_box xMin] + $first * $step}] \
    [expr {[$row_box xMin] + ($last + 1) * $step}] $step
}
if {$sites == 0} {
  error "room: the box $box holds no row of sites"
}

# Count the sites that cells, taps and fillers take inside the box
# Fillers count as free, because the change removes them where it places.
set held 0
set taps 0
set fillers 0
set held_cells 0
foreach inst [$block getInsts] {
  set inst_box [$inst getBBox]
  if {[$inst_box xMax] <= $box_x1 || [$inst_box xMin] >= $box_x2 ||
      [$inst_box yMax] <= $box_y1 || [$inst_box yMin] >= $box_y2} { continue }
  set taken 0
  foreach {row_y span_x1 span_x2 step} $site_spans {
    if {$row_y < [$inst_box yMin] || $row_y >= [$inst_box yMax]} { continue }
    set overlap [expr {min($span_x2, [$inst_box xMax]) - max($span_x1, [$inst_box xMin])}]
    if {$overlap > 0} { incr taken [expr {$overlap / $step}] }
  }
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} {
    incr fillers $taken
  } elseif {$type eq "CORE_WELLTAP"} {
    incr taps $taken
  } elseif {$taken > 0} {
    incr held $taken
    incr held_cells
  }
}
set free [expr {$sites - $held - $taps}]
set box [join [lmap value $box { format %.3f $value }] " "]
puts [format "room %s: box %s um, %d sites in %d rows, %d held by %d cells, %d by taps, %d by fillers, %d free (%.1f%%)" \
  $top_module $box $sites $rows $held $held_cells $taps $fillers $free [expr {100.0 * $free / $sites}]]
