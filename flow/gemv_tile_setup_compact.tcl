# GEMV tile session set-up of the compact derivative

set platform $::env(PLATFORM_DIR)
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)
source $flow_dir/gemv_tile_settings.tcl

# Cells that have no scan twin, weak sizes, and every RVT cell but those
# that the RTL instantiates
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# Read the technology, the cells, the SRAMs and the partition abstracts
proc read_lefs {} {
  global platform abuf_master views_dir partitions
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/$abuf_master.lef
  foreach partition $partitions {
    read_lef $views_dir/$partition.lef
  }
}

# Return a partition's timing view at a corner
# The hand-off views have a file for each corner, the development views one
# slow-corner file.
proc partition_liberty {partition corner} {
  global views_dir
  set corner_view $views_dir/${partition}_$corner.lib
  if {[file exists $corner_view]} { return $corner_view }
  if {$corner ne "slow"} { error "$views_dir has no $corner view of $partition" }
  return $views_dir/$partition.lib
}

# Read the cells, the SRAMs and the partitions at the corners given as name
# and process pairs (slow SS, fast FF): LVT and SLVT, and the RVT clock gate.
# The SRAMs have one typical view, which serves every corner.
proc read_corner_liberties {corners} {
  global platform abuf_master partitions
  set lib_dir $platform/lib/NLDM
  set several [expr {[dict size $corners] > 1}]
  if {$several} { define_corners {*}[dict keys $corners] }
  dict for {corner process} $corners {
    set options [expr {$several ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
      foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
        read_liberty {*}$options $lib_dir/asap7sc7p5t_[format $group $vt $process]
      }
    }
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_RVT_${process}_nldm_220123.lib
    read_liberty {*}$options $lib_dir/$abuf_master.lib
    foreach partition $partitions {
      read_liberty {*}$options [partition_liberty $partition $corner]
    }
  }
}

# Read the slow corner alone
proc read_liberties {} {
  read_corner_liberties {slow SS}
}

# Read the constraints and the wire model
proc read_constraints {} {
  global sdc_file platform dont_use_cells m8_resistance m9_resistance
  read_sdc $sdc_file
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance $m8_resistance
  set_layer_rc -layer M9 -resistance $m9_resistance
  set_dont_use [get_lib_cells $dont_use_cells]
}

# Return the latest time at SS at which the rising clk edge changes a pin,
# or nothing for a pin that no clk edge changes
proc latest_change {pin} {
  with_output_to_variable text { report_arrival $pin -scene slow }
  set times [regexp -all -inline {\(clk \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text]
  set late [lmap value [lrange $times 1 end] { if {![string is double -strict $value]} continue; set value }]
  if {$late eq ""} { return "" }
  return [tcl::mathfunc::max {*}$late]
}

# Return the setup required time at a pin at SS, in ps, or nothing
proc setup_required {pin} {
  with_output_to_variable text { report_checks -to $pin -path_delay max -scene slow -format end -digits 3 }
  if {![regexp {\)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+-?[0-9.]+ \((?:MET|VIOLATED)\)} $text -> required]} { return "" }
  return $required
}

# Hold every partition pin to its budget
# A budget counts from the partition's mean register clock arrival: the
# top's arrival at its clock pin plus the latency that its view gives at
# that pin's slew, at SS for the latest time and at FF for the earliest.
# An input pin gets its latest and earliest arrival as a maximum and a
# minimum delay, and its view's own checks at the pin are switched off, so
# that the repairs work to the budget and a top run cannot spend the
# partition's slack. An input that keeps its view's hold check gets only the
# maximum, less what the view's setup check adds to a maximum delay there
# (the capture clock, the uncertainty and the setup time), which is read from
# its required time. An output pin that reaches the top's registers or pins
# keeps its view's arcs, and the paths through it get a maximum delay that
# leaves the top the external delay of its budget from the partition's
# latest change there. Outputs into another partition are held at that
# partition's input, and outputs without a clocked change (tied header
# bits) have nothing to hold. Run it after every change of the parasitics,
# since the references move with the clock's wires.
# The hold repair pads to its margin above a minimum delay, so the margin
# comes off the earliest input time here, since padding above the budget
# would only add hold buffers. The setup repair keeps its margin inside the
# latest time, which covers the flow's estimate of the reference.
proc hold_partition_budgets {} {
  global partition_budgets hold_margin budget_uncertainty disabled_inputs view_limits
  set masters [dict keys $partition_budgets]
  set period [get_property [get_clocks clk] period]
  set first [expr {![info exists disabled_inputs]}]
  set disabled_inputs 1
  if {$first} { set view_limits {} }

  # A maximum delay to a port counts without the clock latency of the port
  # budgets' reference register, which the constraints name in core
  if {![info exists ::core] || [lsearch -exact $::core -reference_pin] < 0} {
    error "the constraints give the port budgets no reference pin"
  }
  set reference_pin [lindex $::core [expr {[lsearch -exact $::core -reference_pin] + 1}]]
  with_output_to_variable text { report_arrival $reference_pin -scene slow }
  if {![regexp {\(clk \^\) r ([-0-9.]+):} $text -> port_reference]} {
    error "cannot read the clock arrival at the port budgets' reference [get_full_name $reference_pin]"
  }
  set inputs 0
  set outputs 0
  dict for {master classes} $partition_budgets {
    foreach inst [instances_of $master] {
      set name [$inst getName]
      set clock_pin [get_pins $name/clk]
      set slew [get_property $clock_pin slew_max_rise]
      set reference {}
      foreach corner {slow fast} {
        lassign [view_latency [partition_liberty $master $corner] $slew] early late
        dict set reference $corner [expr {[clock_arrival $clock_pin $corner] + ($early + $late) / 2}]
      }
      foreach {patterns direction latest earliest} $classes {
        set pins [get_pins [lmap pattern $patterns { string cat $name / $pattern }]]
        if {[llength $pins] == 0} { error "no pin of $name matches $patterns" }
        foreach pin $pins {
          if {$direction eq "input" && $earliest eq "view"} {
            set limit [expr {[dict get $reference slow] + $latest}]
            set required [setup_required $pin]
            if {$required eq ""} { error "no setup check at [get_full_name $pin]" }
            set pin_name [get_full_name $pin]
            set offset [expr {$required - ([dict exists $view_limits $pin_name] ?
              [dict get $view_limits $pin_name] : $period)}]
            set value [format %.1f [expr {$limit - $offset}]]
            set_max_delay $value -to $pin
            dict set view_limits $pin_name $value
            incr inputs
            continue
          }
          if {$direction eq "input"} {
            set port [lindex [split [get_full_name $pin] /] end]
            if {$first} { set_disable_timing -from clk -to $port [get_cells $name] }
            set_max_delay [format %.1f [expr {[dict get $reference slow] + $latest}]] -to $pin
            set_min_delay [format %.1f [expr {[dict get $reference fast] + $earliest - $hold_margin}]] -to $pin
            incr inputs
            continue
          }
          set change [latest_change $pin]
          if {$change eq ""} continue
          set ends [get_fanout -from $pin -endpoints_only]
          if {[lsearch -exact [lmap end $ends {
            expr {[get_property [get_property $end instance] ref_name] in $masters}
          }] 1] >= 0} continue
          set limit [expr {$change + $latest - [dict get $reference slow] + $budget_uncertainty}]
          set registers [lmap end $ends { if {[get_property $end is_port]} continue; set end }]
          set ports [lmap end $ends { if {![get_property $end is_port]} continue; set end }]
          if {[llength $registers]} { set_max_delay [format %.1f $limit] -through $pin -to $registers }
          if {[llength $ports]} {
            set_max_delay [format %.1f [expr {$limit + $port_reference}]] -through $pin -to $ports
          }
          incr outputs
        }
      }
    }
  }
  puts "partition budgets: $inputs input and $outputs output pins held to their budgets"
}


# Repair hold at both corners, with the delay cells that only this repair uses
proc repair_hold {} {
  global hold_cells hold_margin
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin {*}$::env(HOLD_OPTIONS)
  set_dont_use [get_lib_cells $hold_cells]
}

# Return the instances whose master has the given name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Return the one instance whose name matches the pattern, or stop
proc instance_matching {pattern master_name} {
  set found [lmap inst [instances_of $master_name] {
    if {![string match $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "$pattern matches [llength $found] instances of $master_name, not one"
  }
  return [lindex $found 0]
}

# Return a value rounded to a multiple of step, down with -floor
proc snap {value step {mode round}} {
  set count [expr {$value / $step}]
  set count [expr {$mode eq "-floor" ? floor($count + 1e-9) : round($count)}]
  return [expr {round($count * $step * 1000) / 1000.0}]
}

# Return the x of clk on the north edge: the M5 track nearest the middle
proc clock_pin_x {die_width} {
  set track_offset 0.012
  set track_pitch 0.048
  return [expr {round(($track_offset + round(($die_width / 2 - $track_offset) / $track_pitch) * $track_pitch)
    * 1000) / 1000.0}]
}

# Return the x of the ring engine's origin: at the offset from clk that the
# released top's rule gave, centred on its die and snapped to the 0.432 um
# grid. clk moves by whole M5 tracks, so the ring engine's north pins stay
# on the top's tracks.
proc ring_origin_x {ring_width} {
  global die_width block_grid released_die_width
  set released [snap [expr {($released_die_width - $ring_width) / 2}] $block_grid]
  set shift [expr {[clock_pin_x $die_width] - [clock_pin_x $released_die_width]}]
  set tracks [expr {$shift / 0.048}]
  if {abs($tracks - round($tracks)) > 1e-6} { error "clk moves by $shift um, which is not a whole number of M5 tracks" }
  return [expr {round(($released + $shift) * 1000) / 1000.0}]
}

# Anchor the vertical straps of a core grid to clk: return the offset from
# the core's west edge that keeps each strap at its released distance from clk
proc anchored_offset {grid} {
  global die_width core_margin_x released_die_width released_core_margin_x released_grid_offset
  dict with grid {
    set phase [expr {$released_core_margin_x + $released_grid_offset - [clock_pin_x $released_die_width]}]
    set anchored [expr {fmod([clock_pin_x $die_width] + $phase - $core_margin_x, $pitch)}]
    if {$anchored < 0} { set anchored [expr {$anchored + $pitch}] }
  }
  return [expr {round($anchored * 1000) / 1000.0}]
}
set grid_m7_partition $grid_m7
foreach grid_name {grid_m5 grid_m7} {
  if {[dict get [set $grid_name] offset] != $released_grid_offset} {
    error "$grid_name does not start at the released offset of $released_grid_offset um"
  }
  dict set $grid_name offset [anchored_offset [set $grid_name]]
}
puts [format "straps anchored to clk at %.3f um: M5 and M7 offsets %.3f and %.3f um" \
  [clock_pin_x $die_width] [dict get $grid_m5 offset] [dict get $grid_m7 offset]]

# Read a generated pin order
proc read_order {path} {
  set file [open $path]
  set first [gets $file]
  if {![string match "# Generated by*" $first]} { error "$path is not a generated pin order" }
  set names {}
  while {[gets $file name] >= 0} { if {$name ne ""} { lappend names $name } }
  close $file
  return $names
}

# Tell whether a pin at x touches one of the spans
proc under_span {x spans} {
  foreach span $spans {
    if {$x + 0.012 > [lindex $span 0] && $x - 0.012 < [lindex $span 1]} { return 1 }
  }
  return 0
}

# Return the x of every north pin, by name
# Pins stand on every fourth M5 track with clk at the middle of the edge,
# and skip the places under the M5 supply straps of the grid, the first
# strap of each pair being centred on its offset from the core edge. The
# grid also lays a strap of its own beside each edge of the ring engine,
# to feed the strip's rails there, so those places are skipped too.
proc north_pin_places {order ring_left ring_right} {
  global die_width core_margin_x core_width grid_m5 pin_pitch pin_strap_clearance
  set track_offset 0.012
  set track_pitch 0.048
  set spans {}
  dict with grid_m5 {
    for {set x [expr {$core_margin_x + $offset}]} {$x < $core_margin_x + $core_width} {set x [expr {$x + $pitch}]} {
      lappend spans [list [expr {$x - $width / 2 - $pin_strap_clearance}] \
        [expr {$x + 1.5 * $width + $spacing + $pin_strap_clearance}]]
    }
  }
  lappend spans [list [expr {$ring_left - 0.5}] [expr {$ring_left + 0.2}]] \
    [list [expr {$ring_right - 0.2}] [expr {$ring_right + 0.5}]]
  set clock_index [lsearch -exact $order clk]
  if {$clock_index < 0} { error "the north order has no clk" }
  set centre [clock_pin_x $die_width]
  set places [dict create clk $centre]
  foreach direction {-1 1} {
    set x $centre
    for {set index [expr {$clock_index + $direction}]} {$index >= 0 && $index < [llength $order]} {incr index $direction} {
      set x [expr {$x + $direction * $pin_pitch}]
      while {[under_span $x $spans]} { set x [expr {$x + $direction * $track_pitch}] }
      dict set places [lindex $order $index] $x
    }
  }
  return $places
}

# Print the worst slack and write the path behind it
proc report_stage {stage} {
  global out_dir
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $out_dir/$stage.timing.rpt
  report_checks -path_delay min -digits 1 >> $out_dir/$stage.timing.rpt
  report_design_area
}

# Put each free cell that stands in a region into that region's group
# The legalizer keeps cells outside a group out of its region, so a buffer
# that repair or the tree left in the strip would otherwise be pushed out.
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region [$block getRegions] {
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} break
    }
  }
  puts "$joined cells in the strip joined its groups"
}

# Return setup at the slow corner and hold at both, and keep the worst paths
proc report_corners {stage} {
  global out_dir
  set setup [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $out_dir/$stage.timing.rpt
  report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $out_dir/$stage.hold.rpt
  report_checks -path_delay min -corner slow -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 >> $out_dir/$stage.hold.rpt
  report_design_area
  return [format "setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
    $setup $tns $hold_slow $hold_fast]
}

# Return the rising clk edge's arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "clk reaches [get_full_name $pin] with no rising edge at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# Return the earliest and the latest register latency inside a partition at
# a clock-pin slew, from the clock-tree-path tables of its timing view
proc view_latency {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set latency {}
  foreach kind {min max} {
    set table_pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $table_pattern $text -> template values]} {
      error "$view has no ${kind}_clock_tree_path table"
    }
    set template_pattern [string map [list TEMPLATE $template] \
      {lu_table_template\(TEMPLATE\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)}]
    if {![regexp $template_pattern $text -> slews]} {
      error "$view has no template $template of one input slew"
    }
    set slews [split $slews ,]
    set values [split $values ,]
    set index 0
    while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} { incr index }
    lassign [lrange $slews $index $index+1] slew0 slew1
    lassign [lrange $values $index $index+1] value0 value1
    lappend latency [expr {$value0 + ($value1 - $value0) * ($slew - $slew0) / ($slew1 - $slew0)}]
  }
  return $latency
}

# Return the clock pins of the top's registers that launch into or capture
# from the pins of one partition
proc port_registers {inst} {
  set found {}
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  foreach pin [get_fanin -to $inputs -startpoints_only] {
    if {[get_property $pin is_port]} continue
    if {[get_property [get_property $pin instance] is_macro]} continue
    dict set found [get_full_name $pin] $pin
  }
  foreach pin [get_fanout -from $outputs -endpoints_only] {
    if {[get_property $pin is_port]} continue
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro]} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin]} { dict set found [get_full_name $clock_pin] $clock_pin }
  }
  return [dict values $found]
}

# Report each partition's clock: the arrival at its pin, the latency that
# its view gives, and the offset of its registers' mean from the mean of
# the top's registers that talk to it, at each corner
proc report_partition_clocks {stage} {
  global out_dir partitions
  set report [open $out_dir/$stage.partition_clocks.rpt w]
  puts $report [format "%-9s %-6s %8s %14s %10s %10s %14s %8s" instance corner "pin (ps)" "view (ps)" \
    "regs (ps)" "top (ps)" "top range" "offset"]
  set worst 0.0
  foreach partition $partitions {
    foreach inst [get_cells -filter "ref_name == $partition" *] {
      set top_pins [port_registers $inst]
      foreach corner {slow fast} {
        set pin [get_pins [get_full_name $inst]/clk]
        set arrival [clock_arrival $pin $corner]
        lassign [view_latency [partition_liberty $partition $corner] [get_property $pin slew_max_rise]] early late
        set registers [expr {$arrival + ($early + $late) / 2}]
        set times [lmap top_pin $top_pins { clock_arrival $top_pin $corner }]
        set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set offset [expr {$registers - $top}]
        if {abs($offset) > abs($worst)} { set worst $offset }
        puts $report [format "%-9s %-6s %8.1f %6.1f to %5.1f %10.1f %10.1f %6.1f to %5.1f %8.1f" \
          [get_full_name $inst] $corner $arrival $early $late $registers $top \
          [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $offset]
      }
    }
  }
  close $report
  puts [read [open $out_dir/$stage.partition_clocks.rpt]]
  return $worst
}
