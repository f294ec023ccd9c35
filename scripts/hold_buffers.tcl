# Hold buffers by path class

set level $::env(HOLD_LEVEL)
set level_dir $::env(HOLD_DIR)
set result_dir $::env(HOLD_OUT)
set database $level_dir/8_final.odb
set spef $level_dir/8_final.spef
foreach path [list $database $spef] {
  if {![file exists $path]} { error "hold buffers: $path not found" }
}
file mkdir $result_dir

# Load the routed level at both corners, as its final stage times it
if {$level eq "gemv_tile"} {
  source flow/gemv_tile_setup.tcl
  read_corner_liberties {slow SS fast FF}
  read_db $database
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  set ::env(LEVEL) $level
  set ::env(LEVEL_DIR) $level_dir
  source flow/common.tcl
  read_corner_liberties {slow SS fast FF}
  read_db $database
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $spef
}
puts "hold buffers: $level loaded, hold WNS [format %.1f [worst_slack -min]] ps"

set results [open $result_dir/results.txt w]
puts $results "level $level"
puts $results "database $database"

# Sum the cell area and find the repair's buffers
# The hold repair names each buffer it inserts holdN, and no other step of
# the flow uses that prefix.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend buffers [list [$inst getName] [$master getName] $area]
  }
}
puts $results [format "cells %d %.4f" $cell_count $cell_area]
puts $results [format "macros %d %.4f" $macro_count $macro_area]
puts "hold buffers: $cell_count cells, [llength $buffers] hold buffers"

# Name the kind of macro an instance is, or none
proc macro_kind {ref} {
  switch -glob $ref {
    fakeregfile* { return register_file }
    fakeram* { return sram }
    mac_slice - ring_engine { return partition }
  }
  return none
}

# Return the instance and the library pin of a pin, or the port and none
proc pin_owner {name} {
  set split [string last / $name]
  if {$split < 0} { return [list port $name none] }
  set cell [get_cells [string range $name 0 $split-1]]
  return [list [get_property $cell ref_name] [get_full_name $cell] [string range $name $split+1 end]]
}

proc bus_stem {name} {
  regsub {\[\d+\]$} $name "" stem
  return $stem
}

# Class of a hold path from its startpoint and endpoint
# Port budgets come first, because a port path that ends at a macro is set
# by the port's -min delay and not by the macro.
proc path_class {start end} {
  lassign [pin_owner $start] start_ref start_cell start_pin
  lassign [pin_owner $end] end_ref end_cell end_pin
  if {$start_ref eq "port"} {
    set stem [bus_stem $start_cell]
    if {[string match ring_* $stem]} { return [list ring_in_port $stem] }
    return [list input_port $stem]
  }
  if {$end_ref eq "port"} { return [list output_port [bus_stem $end_cell]] }
  set end_kind [macro_kind $end_ref]
  if {$end_kind ne "none"} { return [list ${end_kind}_in [bus_stem $end_pin]] }
  set start_kind [macro_kind $start_ref]
  if {$start_kind ne "none"} { return [list ${start_kind}_out [bus_stem $start_pin]] }
  if {[string match ICG* $end_ref]} { return [list clock_gate $end_pin] }
  if {$end_pin eq "SI"} { return [list scan_hop SI] }
  if {$end_pin eq "D"} { return [list register $end_pin] }
  return [list other "$start_pin-$end_pin"]
}

# Return the rising clock edge's mean arrival at a register's clock pin at FF
proc clock_arrival {cell} {
  set pin [get_pins -quiet $cell/CLK]
  if {$pin eq ""} { return none }
  with_output_to_variable text { report_arrival -scene fast -digits 3 $pin }
  if {![regexp {\(\w+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} { return none }
  return [expr {($early + $late) / 2}]
}

# Return how much later the capture clock arrives than the launch clock
proc path_skew {start end} {
  lassign [pin_owner $start] start_ref start_cell
  lassign [pin_owner $end] end_ref end_cell
  if {$start_ref eq "port" || $end_ref eq "port"} { return none }
  set launch [clock_arrival $start_cell]
  set capture [clock_arrival $end_cell]
  if {$launch eq "none" || $capture eq "none"} { return none }
  return [format %.2f [expr {$capture - $launch}]]
}

# Classify each buffer by the worst hold path through it, at either corner
set count 0
set representatives {}
foreach buffer $buffers {
  lassign $buffer name master area
  set ends [find_timing_paths -path_delay min -through [get_pins $name/A]]
  if {[llength $ends] == 0} {
    puts $results [format "buffer %s %s %.4f no_path - - - none 0 none" $name $master $area]
  } else {
    set path_end [lindex $ends 0]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    set chain {}
    foreach point [get_property $path_end points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {[regexp {^(hold\d+)/} $pin_name -> owner]} { dict set chain $owner 1 }
    }
    if {![dict exists $chain $name]} { error "the worst hold path through $name does not list it" }
    lassign [path_class $start $end] class detail
    puts $results [format "buffer %s %s %.4f %s %s %s %s %.2f %d %s" $name $master $area $class $detail \
      $start $end [get_property $path_end slack] [dict size $chain] [path_skew $start $end]]
    if {![dict exists $representatives $class] || [dict size $chain] > [lindex [dict get $representatives $class] 1]} {
      dict set representatives $class [list $name [dict size $chain]]
    }
  }
  incr count
  if {$count % 500 == 0} { puts "hold buffers: $count of [llength $buffers] classified" }
}

# Return the net that clocks a register, or none
proc clock_net {cell} {
  set pin [get_pins -quiet $cell/CLK]
  if {$pin eq ""} { return none }
  return [get_full_name [get_nets -of_objects $pin]]
}

# Sort every scan hop by whether both registers hang on one clock net
# Registers on one leaf net share their whole clock path, so the derates
# cancel on it, and a hop across two leaves carries them on both branches.
set hops 0
foreach pin [get_pins -hierarchical */SI] {
  set ends [find_timing_paths -path_delay min -to $pin]
  if {[llength $ends] == 0} continue
  set path_end [lindex $ends 0]
  lassign [pin_owner [get_full_name [get_property $path_end startpoint]]] start_ref start_cell
  lassign [pin_owner [get_full_name $pin]] end_ref end_cell
  if {$start_ref eq "port" || [macro_kind $start_ref] ne "none"} continue
  set buffered 0
  foreach point [get_property $path_end points] {
    if {[regexp {^hold\d+/Y$} [get_full_name [get_property $point pin]]]} { set buffered 1 }
  }
  set leaf [expr {[clock_net $start_cell] eq [clock_net $end_cell] ? "same" : "other"}]
  puts $results [format "hop %s %d %s %.2f" [get_full_name $pin] $buffered $leaf [get_property $path_end slack]]
  incr hops
}
puts "hold buffers: $hops scan hops sorted by clock net"

# Report the path of the longest chain in each class
set report $result_dir/representatives.rpt
close [open $report w]
dict for {class found} $representatives {
  lassign $found name length
  puts $results "representative $class $name $length"
  with_output_to_variable text {
    report_checks -path_delay min -through [get_pins $name/A] -format full_clock_expanded -digits 2
  }
  set file [open $report a]
  puts $file "Class $class, through $name, $length hold buffers on the path\n$text"
  close $file
}

puts $results "done"
close $results
puts "hold buffers: $level, [llength $buffers] buffers classified into $result_dir"
