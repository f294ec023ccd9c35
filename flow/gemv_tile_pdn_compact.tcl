# GEMV tile power grid of the compact derivative

source [file dirname [info script]]/gemv_tile_setup.tcl
source [file dirname [info script]]/gemv_tile_feed_check.tcl
read_lefs
read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
# Straps that stand alone repeat at more than the core's size
set single_pitch [expr {2 * max($core_x1 - $core_x0, $core_y1 - $core_y0)}]

# Feed columns and pin pairs of every partition copy
set feed_columns {}
set pair_rows {}
foreach master [list $slice_master $ring_master] {
  lassign [supply_pins $master] pin_middle($master) rows
  foreach inst [instances_of $master] {
    lassign [$inst getOrigin] x y
    lappend feed_columns [expr {$x / double($dbu) + $pin_middle($master)}]
    foreach row $rows {
      lassign $row pin_y net
      if {$net ne "VDD"} continue
      set vss_y [expr {$pin_y - $pin_pair_step}]
      if {[lsearch -exact [lmap r $rows {expr {abs([lindex $r 0] - $vss_y) < 0.002 && [lindex $r 1] eq "VSS"}}] 1] < 0} {
        error "$master: no VSS pin row $pin_pair_step um below the VDD row at $pin_y"
      }
      lappend pair_rows [expr {$y / double($dbu) + $pin_y}]
    }
  }
}
set pair_rows [lsort -unique -real $pair_rows]

# M8: narrow rows over each pin pair, and up to two wide rows in each band
# between pairs, a wide space clear of them
set m8_pairs {}
foreach vdd_y $pair_rows {
  lappend m8_pairs [list [expr {$vdd_y - $pin_pair_step - $row_m8_overhang}] [expr {$vdd_y + $row_m8_overhang}]]
}
set m8_wide {}
set below [expr {$core_y0 - 0.5}]
foreach span [concat $m8_pairs [list [list [expr {$core_y1 + 0.5}] {}]]] {
  set lo [expr {$below + ($below < $core_y0 ? 0.5 : $wide_space)}]
  set hi [expr {[lindex $span 0] - ([lindex $span 1] eq {} ? 0.5 : $wide_space)}]
  set count [expr {min(2, int(($hi - $lo + $wide_space) / ($wide_width + $wide_space)))}]
  if {$count > 0} {
    set used [expr {$count * $wide_width + ($count - 1) * $wide_space}]
    lappend m8_wide [list [expr {($lo + $hi - $used) / 2}] $count]
  }
  set below [lindex $span 1]
}

# M9: the feed columns, and pairs at the mesh pitch that keep a wide space
# and a margin from them
set column_half [expr {-$feed_start + $feed_m9_width / 2}]
set m9_pairs {}
dict with grid_m9 {
  for {set x [expr {$core_x0 + $offset}]} {$x + 3 * $wide_width < $core_x1} {set x [expr {$x + $pitch}]} {
    set clear 1
    foreach column $feed_columns {
      if {$x < $column + $column_half + $wide_space + 0.5 && $x + 3 * $wide_width > $column - $column_half - $wide_space - 0.5} {
        set clear 0
      }
    }
    if {$clear} { lappend m9_pairs $x }
  }
}
puts [format "feed columns %d, M8 pin-pair rows %d, wide M8 sets %d, M9 pairs %d" \
  [llength $feed_columns] [llength $m8_pairs] [llength $m8_wide] [llength $m9_pairs]]

# Top cells
# Rails, then M5 and M6 straps where the partitions leave the layers free,
# M7 straps, and the M8 and M9 layout above. Offsets of single straps give
# their centre lines.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7} {
  dict with grid_[string tolower $layer] {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
foreach span $m8_pairs {
  lassign $span lo hi
  add_pdn_stripe -grid core -layer M8 -starts_with GROUND -width $row_m8_width \
    -spacing [format %.3f [expr {$hi - $lo - 2 * $row_m8_width}]] -pitch $single_pitch \
    -offset [format %.3f [expr {$lo + $row_m8_width / 2 - $core_y0}]] -number_of_straps 2
}
set first POWER
foreach set $m8_wide {
  lassign $set lo count
  add_pdn_stripe -grid core -layer M8 -starts_with $first -width $wide_width -spacing $wide_space \
    -pitch $single_pitch -offset [format %.3f [expr {$lo + $wide_width / 2 - $core_y0}]] -number_of_straps $count
  if {$count == 1} { set first [expr {$first eq "POWER" ? "GROUND" : "POWER"}] }
}
foreach column $feed_columns {
  add_pdn_stripe -grid core -layer M9 -starts_with POWER -width $feed_m9_width \
    -spacing [expr {$feed_pitch / 2 - $feed_m9_width}] -pitch $feed_pitch \
    -offset [format %.3f [expr {$column + $feed_start - $core_x0}]] -number_of_straps $feed_sets
}
foreach x $m9_pairs {
  add_pdn_stripe -grid core -layer M9 -starts_with POWER -width $wide_width -spacing $wide_width \
    -pitch $single_pitch -offset [format %.3f [expr {$x + $wide_width / 2 - $core_x0}]] -number_of_straps 2
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Partitions
# M6 and M8 are both horizontal, so M7 straps over each partition join its
# M6 supply pins to M8. They are laid from the partition's origin, so that
# every copy gets the same vias.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE -grid_over_boundary
dict with grid_m7_slice {
  add_pdn_stripe -grid slices -layer M7 -starts_with POWER -width $width -spacing $spacing -pitch $pitch \
    -offset [format %.3f [expr {fmod($pin_middle($slice_master) - $feed_pitch / 4, $pitch)}]]
}
define_pdn_grid -name ring -macro -cells $ring_master -voltage_domains CORE -grid_over_boundary
dict with grid_m7_partition {
  add_pdn_stripe -grid ring -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_stripe -grid ring -layer M7 -starts_with POWER -width $feed_m7_width \
  -spacing [expr {$feed_pitch / 2 - $feed_m7_width}] -pitch $feed_pitch \
  -offset [format %.3f [expr {$pin_middle($ring_master) + $feed_start}]] -number_of_straps $feed_sets
foreach grid {slices ring} {
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
}

# Activation SRAMs
# Their M4 supply pins are reached from M5 straps of their own across them.
define_pdn_grid -name srams -macro -cells $abuf_master -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
dict with grid_m5_sram {
  add_pdn_stripe -grid srams -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Feed columns
# pdngen drops a strap that it finds too close to another set's strap of
# the other net, without a message, so every feed shape is looked for.
set ring_offsets {}
for {set k 0} {$k < 2 * $feed_sets} {incr k} {
  lappend ring_offsets [expr {$feed_start + $k * $feed_pitch / 2}] [expr {$k % 2 ? "VSS" : "VDD"}]
}
set feed_offsets [list $slice_master [list [expr {-$feed_pitch / 4}] VDD [expr {$feed_pitch / 4}] VSS] \
  $ring_master $ring_offsets]
set missing_feed [check_feed $feed_offsets]
puts "feed check: $missing_feed shapes missing"

# Straps over each partition
# Count the M7 straps of each net that run over at least half of every
# partition's height, and their largest gap, which must stay within 20 um.
set max_gap 20.0
set problems 0
foreach inst [concat [instances_of $slice_master] [instances_of $ring_master]] {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M7"} continue
        set overlap [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
        if {2 * $overlap < [$box yMax] - [$box yMin]} continue
        set middle [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {$middle > [$box xMin] && $middle < [$box xMax]} { lappend xs $middle }
      }
    }
    set xs [lsort -integer -unique $xs]
    set edges [list [$box xMin] {*}$xs [$box xMax]]
    set widest 0
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
      set widest [expr {max($widest, $right - $left)}]
    }
    set widest [expr {$widest / double($dbu)}]
    puts [format "%s %s: %d M7 straps over it, widest gap %.2f um" [$inst getName] $net_name [llength $xs] $widest]
    if {$widest > $max_gap} { incr problems }
  }
}

# Pins and straps
# No north pin may stand under an M5 strap that reaches the top strip, or
# its wire could not leave the pin.
set north_layer [dict get $pin_layers north]
set strip_bottom [[[instances_of $ring_master] getBBox] yMax]
set strap_spans {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $north_layer} continue
      if {[$shape yMax] <= $strip_bottom} continue
      lappend strap_spans [list [$shape xMin] [$shape xMax]]
    }
  }
}
set clearance [expr {round($pin_strap_clearance * $dbu)}]
set blocked_pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $north_layer} continue
      foreach span $strap_spans {
        if {[$box xMax] + $clearance > [lindex $span 0] && [$box xMin] - $clearance < [lindex $span 1]} {
          lappend blocked_pins [$bterm getName]
          break
        }
      }
    }
  }
}
puts "[llength $strap_spans] $north_layer strap pieces in the strip, [llength $blocked_pins] north pins under them"
if {[llength $blocked_pins]} { puts "pins under straps: [lrange $blocked_pins 0 9]" }
if {$problems || [llength $blocked_pins] || $missing_feed} { error "the grid misses its targets" }

write_db $out_dir/3_pdn.odb.new

# Self-test of the feed check
# Once the database is written, take the first VDD M9 strap of the ring
# engine's column and the VSS M8 row over the slices' lowest pin pair out of
# the grid in memory: the check must then find those two shapes missing.
proc feed_shapes_at {block net layer axis at} {
  set found {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
      if {$axis eq "x" && abs([$shape xMin] + [$shape xMax] - 2 * $at) <= 6} { lappend found $shape }
      if {$axis eq "y" && abs([$shape yMin] - $at) <= 3} { lappend found $shape }
    }
  }
  return $found
}
lassign [[lindex [instances_of $ring_master] 0] getOrigin] ring_x
set cut_x [expr {round(($pin_middle($ring_master) + $feed_start) * $dbu) + $ring_x}]
set cut_y [expr {round(([lindex $pair_rows 0] - $pin_pair_step - $row_m8_overhang) * $dbu)}]
set cut [concat [feed_shapes_at $block VDD M9 x $cut_x] [feed_shapes_at $block VSS M8 y $cut_y]]
foreach shape $cut { odb::dbSBox_destroy $shape }
set caught [check_feed $feed_offsets]
puts "feed check self-test: [llength $cut] shapes cut, $caught missing"
if {[llength $cut] != 2 || $caught < 2} { error "the feed check did not catch the cut shapes" }
file rename -force $out_dir/3_pdn.odb.new $out_dir/3_pdn.odb
