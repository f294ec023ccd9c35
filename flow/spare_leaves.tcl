# Spare flops on register-only clock leaves

# A spare flop taken into use later can't be given a new leaf by wires alone,
# so each one must hang on a leaf that clocks flops only. A leaf that also
# feeds clock gates or partitions is balanced for them, and a flop there can
# fall outside the port-register window.
set block [ord::get_db_block]

# Return the driving pin of a net, or NULL
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Name the clock port above a net, or "gated" behind a clock gate
proc leaf_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [leaf_driver $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return gated }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Tell whether a leaf net clocks scan flops and nothing else
proc flops_only {net} {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} { return 0 }
    incr flops
  }
  return [expr {$flops > 0 && [llength [$net getBTerms]] == 0}]
}

# Find the register-only leaves of each clock port
set leaves [dict create]
foreach net [$block getNets] {
  if {![flops_only $net]} continue
  set driver [leaf_driver $net]
  if {$driver eq "NULL"} continue
  set root [leaf_root $net]
  if {$root in {"" gated}} continue
  set box [[$driver getInst] getBBox]
  dict lappend leaves $root [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move every spare flop on another leaf to the nearest register-only leaf
set kept 0
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_*_flop* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  set root [leaf_root $net]
  if {$root in {"" gated}} { error "spare leaves: [$inst getName] is not on an ungated clock tree" }
  if {[flops_only $net]} {
    incr kept
    continue
  }
  if {![dict exists $leaves $root]} { error "spare leaves: $root has no leaf that clocks flops only" }
  lassign [$inst getLocation] x y
  set best {}
  set best_distance -1
  foreach entry [dict get $leaves $root] {
    lassign $entry candidate leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  puts [format "spare leaves: %s moved from %s to %s, %.1f um from its driver" [$inst getName] \
    [$net getName] [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  incr moved
}
puts "spare leaves: $kept spare flops on register-only leaves, $moved moved to one"
