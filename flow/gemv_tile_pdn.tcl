# GEMV tile power grid

source [file dirname [info script]]/gemv_tile_setup.tcl
read_lefs
read_db $out_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top cells
# Rails, then M5 and M6 straps where the partitions leave the layers free,
# M7 straps, and the M8 and M9 mesh whose M9 straps are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  dict with grid_[string tolower $layer] {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Partitions
# M6 and M8 are both horizontal, so M7 straps over each partition join its
# M6 supply pins to the mesh. They are laid from the partition's origin.
foreach {grid master strap} [list slices $slice_master $grid_m7_slice ring $ring_master $grid_m7] {
  define_pdn_grid -name $grid -macro -cells $master -voltage_domains CORE -grid_over_boundary
  dict with strap {
    add_pdn_stripe -grid $grid -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
  }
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
if {$problems || [llength $blocked_pins]} { error "the grid misses its targets" }

write_db $out_dir/3_pdn.odb
