# Hold buffer chains

set level $::env(CHAIN_LEVEL)
set level_dir $::env(CHAIN_DIR)
set result_dir $::env(CHAIN_OUT)
set stage $::env(CHAIN_STAGE)
set chain_count $::env(CHAIN_COUNT)
file mkdir $result_dir

# Check the inputs of the stage
if {$stage eq "final"} {
  set database $level_dir/8_final.odb
  set inputs [list $database $level_dir/8_final.spef]
} elseif {$stage eq "cts"} {
  set database $level_dir/5_cts.odb
  set inputs [list $database $::env(CHAIN_ENDS)]
} elseif {$stage eq "groute"} {
  set database $level_dir/6_groute.odb
  set inputs [list $database]
} else {
  error "hold chains: stage $stage is not final, cts or groute"
}
foreach path $inputs {
  if {![file exists $path]} { error "hold chains: $path not found" }
}

# Load the level at both corners, as its stage timed it
if {$level eq "gemv_tile"} {
  source flow/gemv_tile_setup.tcl
} else {
  set ::env(LEVEL) $level
  set ::env(LEVEL_DIR) $level_dir
  source flow/common.tcl
}
read_corner_liberties {slow SS fast FF}
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Take the final parasitics, or estimate them from the placement as the
# clock-tree stage does before its hold repair
proc load_parasitics {} {
  global stage level level_dir
  if {$stage eq "final"} {
    foreach corner {slow fast} {
      read_spef -corner $corner $level_dir/8_final.spef
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
load_parasitics
puts [format "hold chains: %s %s loaded, hold WNS %.1f ps at SS and %.1f ps at FF" $level $stage \
  [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

set results [open $result_dir/results.txt w]
puts $results "level $level"
puts $results "stage $stage"
puts $results "database $database"
puts $results [format "worst %.2f %.2f" [worst_slack -min -corner slow] [worst_slack -min -corner fast]]

# Find the repair's buffers, which it alone names holdN
set block [ord::get_db_block]
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} { lappend buffers [$inst getName] }
}
puts "hold chains: [llength $buffers] hold buffers"
if {$stage ne "final"} {
  foreach name $buffers { puts $results "present $name" }
}

# Return the pin's owner: a port, or the cell's master, instance and pin
proc pin_owner {name} {
  set split [string last / $name]
  if {$split < 0} { return [list port $name none] }
  set cell [get_cells [string range $name 0 $split-1]]
  return [list [get_property $cell ref_name] [get_full_name $cell] [string range $name $split+1 end]]
}

# Class of a hold path from its startpoint and endpoint
proc path_class {start end} {
  lassign [pin_owner $start] start_ref
  lassign [pin_owner $end] end_ref end_cell end_pin
  if {$start_ref eq "port"} { return input_port }
  if {$end_ref eq "port"} { return output_port }
  if {[string match fake* $end_ref] || $end_ref in {mac_slice ring_engine}} { return macro_pin }
  switch -- $end_pin {
    SI { return scan_hop }
    SE { return scan_enable }
    D { return register }
  }
  return other
}

# Return the worst path to a pin at a corner, or an empty list
proc worst_path {pin kind corner} {
  return [lindex [find_timing_paths -path_delay $kind -to $pin -corner $corner] 0]
}

# Return the hold buffers on a path with the delay of each, in order
proc chain_delays {path_end} {
  set chain {}
  set input_arrival {}
  foreach point [get_property $path_end points] {
    set pin_name [get_full_name [get_property $point pin]]
    if {[regexp {^(hold\d+)/A$} $pin_name -> owner]} {
      set input_arrival [get_property $point arrival]
    } elseif {[regexp {^(hold\d+)/Y$} $pin_name -> owner] && $input_arrival ne ""} {
      lappend chain $owner [expr {[get_property $point arrival] - $input_arrival}]
      set input_arrival {}
    }
  }
  return $chain
}

if {$stage eq "groute"} {
  puts "hold chains: $level global-route buffers listed"
} elseif {$stage eq "final"} {
  # Count the chain in front of each endpoint from the worst hold path through every buffer
  set lengths {}
  set count 0
  foreach name $buffers {
    set path_end [lindex [find_timing_paths -path_delay min -through [get_pins $name/A]] 0]
    if {$path_end eq ""} continue
    set end [get_full_name [get_property $path_end endpoint]]
    set length [expr {[llength [chain_delays $path_end]] / 2}]
    if {![dict exists $lengths $end] || $length > [dict get $lengths $end]} { dict set lengths $end $length }
    incr count
    if {$count % 1000 == 0} { puts "hold chains: $count of [llength $buffers] buffers traced" }
  }
  puts "hold chains: [dict size $lengths] endpoints behind hold buffers"
  foreach length [dict values $lengths] { incr histogram($length) }
  foreach length [lsort -integer [array names histogram]] {
    puts $results "histogram $length $histogram($length)"
  }

  # Time the endpoints with the longest chains at both corners
  set ranked [lsort -stride 2 -index 1 -integer -decreasing $lengths]
  set taken 0
  foreach {end length} $ranked {
    if {$taken >= $chain_count} break
    set pin [get_pins -quiet $end]
    if {$pin eq ""} { set pin [get_ports $end] }
    set hold_slow [worst_path $pin min slow]
    set hold_fast [worst_path $pin min fast]
    set setup_slow [worst_path $pin max slow]
    set start [get_full_name [get_property $hold_fast startpoint]]
    set delays_slow [chain_delays $hold_slow]
    set delays_fast [chain_delays $hold_fast]
    set cells {}
    foreach {name delay} $delays_fast {
      set slow_delay [expr {[dict exists $delays_slow $name] ? [format %.2f [dict get $delays_slow $name]] : "none"}]
      set master [get_property [get_cells $name] ref_name]
      lappend cells [format "%s:%s:%s:%.2f" $name $master $slow_delay $delay]
    }
    set setup [expr {$setup_slow eq "" ? "none" : [format %.2f [get_property $setup_slow slack]]}]

    # Time the worst hold path through the chain's first buffer, which may end elsewhere
    set shared none
    if {$delays_fast ne {}} {
      set first [get_pins [lindex $delays_fast 0]/A]
      set through_slow [lindex [find_timing_paths -path_delay min -through $first -corner slow] 0]
      set through_fast [lindex [find_timing_paths -path_delay min -through $first -corner fast] 0]
      set shared [format "%.2f:%.2f" [get_property $through_slow slack] [get_property $through_fast slack]]
    }
    puts $results [format "chain %s %s %s %d %.2f %.2f %s %s %s" $end [path_class $start $end] $start \
      [expr {[llength $delays_fast] / 2}] [get_property $hold_slow slack] [get_property $hold_fast slack] \
      $setup $shared [expr {$cells eq {} ? "none" : [join $cells ,]}]]
    incr taken
  }
  puts "hold chains: $taken endpoints timed"
} else {
  # Time each endpoint with the clock-tree stage's chain, then with no hold buffer
  set file [open $::env(CHAIN_ENDS)]
  set ends [split [string trim [read $file]] "\n"]
  close $file
  set pins {}
  foreach end $ends {
    set pin [get_pins -quiet $end]
    if {$pin eq ""} { set pin [get_ports -quiet $end] }
    if {$pin eq ""} { error "hold chains: $end is not in $database" }
    dict set pins $end $pin
  }
  dict for {end pin} $pins {
    set hold_slow [worst_path $pin min slow]
    set hold_fast [worst_path $pin min fast]
    puts $results [format "repaired %s %d %.2f %.2f" $end [expr {[llength [chain_delays $hold_fast]] / 2}] \
      [get_property $hold_slow slack] [get_property $hold_fast slack]]
  }

  # Take out every hold buffer and time the bare netlist again
  remove_buffers [get_cells $buffers]
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} { incr left }
  }
  if {$left} { error "hold chains: $left hold buffers left after their removal" }
  load_parasitics
  puts $results [format "bare_worst %.2f %.2f" [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
  dict for {end pin} $pins {
    puts $results [format "bare %s %.2f %.2f" $end \
      [get_property [worst_path $pin min slow] slack] [get_property [worst_path $pin min fast] slack]]
  }
  puts "hold chains: [llength $buffers] buffers taken out, [dict size $pins] endpoints timed bare"
}

puts $results "done"
close $results
puts "hold chains: $level $stage written to $result_dir"
