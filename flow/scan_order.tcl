# Scan chain order by clock leaf

set order_start [clock milliseconds]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell a buffer or inverter from other cells
proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# Return the output pin on a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Name the clock net of a flop
proc flop_leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# Return the centre of a flop
proc flop_point {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace a chain from its scan output back to its scan input
# Repeaters on a hop must invert an even number of times, because the hop
# becomes a wire.
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      if {[$block findBTerm "scan_in\[$chain\]"] ni [$net getBTerms]} {
        error "scan order: chain $chain stops at the net [$net getName]"
      }
      break
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[llength $flops] && $inversions % 2} {
        error "scan order: the hop into [[lindex $flops 0] getName] inverts"
      }
      set flops [linsert $flops 0 $inst]
      set inversions 0
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_repeater $inst]} {
      if {[string match INV* [[$inst getMaster] getName]]} { incr inversions }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan order: chain $chain passes [$inst getName] ([[$inst getMaster] getName])"
    }
    if {$net eq "NULL"} { error "scan order: chain $chain has an open pin at [$inst getName]" }
  }
  if {$inversions % 2} { error "scan order: the path from scan_in\[$chain\] inverts" }
  return $flops
}

# Count leaf changes and the flop-to-flop length of a chain
proc chain_figures {flops} {
  global dbu
  set changes 0
  set length 0
  set previous {}
  foreach inst $flops {
    set leaf [flop_leaf $inst]
    lassign [flop_point $inst] x y
    if {$previous ne {}} {
      lassign $previous last_leaf last_x last_y
      if {$leaf ne $last_leaf} { incr changes }
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set previous [list $leaf $x $y]
  }
  return [list $changes [expr {double($length) / $dbu}]]
}

# Order flops by nearest neighbour from a point
proc tour {entries x y} {
  set ordered {}
  while {[llength $entries]} {
    set best 0
    set best_distance -1
    set index 0
    foreach entry $entries {
      set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set entry [lindex $entries $best]
    lappend ordered $entry
    set entries [lreplace $entries $best $best]
    lassign $entry -> x y
  }
  return $ordered
}

# Take away repeaters that drive nothing after the rewiring
proc remove_unloaded {net_name} {
  set block [ord::get_db_block]
  set removed 0
  set net [$block findNet $net_name]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return $removed }
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return $removed }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      error "scan order: [$inst getName] would be left driving nothing"
    }
    set next [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  return $removed
}

set order_report {}
set rewired 0
set removed 0
if {![info exists scan_chain_ids]} {
  set scan_chain_ids {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} { lappend scan_chain_ids $chain }
}
foreach chain $scan_chain_ids {
  set flops [trace_chain $chain]
  set first [lindex $flops 0]
  set last [lindex $flops end]
  lassign [chain_figures $flops] changes_before length_before

  # Group the inner flops by clock leaf
  # The first and last flops keep their places, so the scan ports and the
  # buffers at both ends of the chain are left as they are.
  set groups [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [flop_leaf $inst] [list $inst {*}[flop_point $inst]]
  }
  set leaves [llength [lsort -unique [lmap inst $flops {flop_leaf $inst}]]]

  # Start with the rest of the first flop's leaf
  set first_leaf [flop_leaf $first]
  set last_leaf [flop_leaf $last]
  lassign [flop_point $first] x y
  set ordered [list $first]
  if {[dict exists $groups $first_leaf]} {
    foreach entry [tour [dict get $groups $first_leaf] $x $y] {
      lappend ordered [lindex $entry 0]
      lassign $entry -> x y
    }
    dict unset groups $first_leaf
  }

  # Keep the last flop's leaf for the end
  set final_group {}
  if {[dict exists $groups $last_leaf]} {
    set final_group [dict get $groups $last_leaf]
    dict unset groups $last_leaf
  }

  # Visit the nearest leaf next
  while {[dict size $groups]} {
    set best_leaf {}
    set best_distance -1
    dict for {leaf entries} $groups {
      foreach entry $entries {
        set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best_leaf $leaf
          set best_distance $distance
        }
      }
    }
    foreach entry [tour [dict get $groups $best_leaf] $x $y] {
      lappend ordered [lindex $entry 0]
      lassign $entry -> x y
    }
    dict unset groups $best_leaf
  }

  # End on the last flop's leaf, walked back from the last flop
  lassign [flop_point $last] x y
  set tail {}
  foreach entry [tour $final_group $x $y] {
    set tail [linsert $tail 0 [lindex $entry 0]]
  }
  lappend ordered {*}$tail $last
  if {[llength $ordered] != [llength $flops] ||
      [lsort [lmap inst $ordered {$inst getName}]] ne [lsort [lmap inst $flops {$inst getName}]]} {
    error "scan order: chain $chain lost or repeated flops"
  }

  # Wire each flop's QN to the next flop's SI
  set old_nets {}
  set previous $first
  foreach inst [lrange $ordered 1 end] {
    set source [[$previous findITerm QN] getNet]
    set scan_input [$inst findITerm SI]
    set old_net [$scan_input getNet]
    if {$old_net ne $source} {
      lappend old_nets [$old_net getName]
      $scan_input disconnect
      $scan_input connect $source
      incr rewired
    }
    set previous $inst
  }
  foreach name [lsort -unique $old_nets] {
    incr removed [remove_unloaded $name]
  }

  # Trace the chain again and compare it with the order
  set traced [trace_chain $chain]
  if {[lmap inst $traced {$inst getName}] ne [lmap inst $ordered {$inst getName}]} {
    error "scan order: chain $chain does not trace as ordered"
  }
  lassign [chain_figures $traced] changes_after length_after
  lappend order_report [format "scan order of chain %d: %d flops on %d leaves, leaf changes %d to %d, hops %.0f um to %.0f um" \
    $chain [llength $traced] $leaves $changes_before $changes_after $length_before $length_after]
}
puts [join $order_report \n]
puts [format "scan order: %d SI pins rewired, %d repeaters removed, %.2f s" \
  $rewired $removed [expr {([clock milliseconds] - $order_start) / 1000.0}]]
