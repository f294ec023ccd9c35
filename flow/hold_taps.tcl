# Hold chain taps on the routed layout

# A hold chain on a net to two or more macros serves every load behind it,
# and the routed wires add hold slack of their own, so a macro input can end
# far above its margin (up to 55 ps at FF in compact run C4). Each load at
# the end of a chain moves up it, onto the net in front of the hold buffers that it does
# not need, as far as its hold slack at each corner less the delay that it
# skips there keeps the routed margin and a guard. Buffers left without a load are
# removed, the touched nets are routed again, and the routed hold repair that
# follows mends any load that the moves took below its margin.
set block [ord::get_db_block]
set tap_guard 4.0
set tap_margin [expr {[info exists routed_hold_margin] ? $routed_hold_margin : $hold_margin}]

# Return the earliest arrival of the rising clk edge's data at a pin, in ps,
# at a corner
proc early_arrival {pin corner} {
  with_output_to_variable text { report_arrival $pin -scene $corner }
  set times {}
  foreach {-> rise fall} [regexp -all -inline {\(clk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text] {
    foreach value [list $rise $fall] {
      if {[string is double -strict $value]} { lappend times $value }
    }
  }
  if {![llength $times]} { return "" }
  return [tcl::mathfunc::min {*}$times]
}

# Return the worst hold slack through a pin at a corner, in ps, or nothing
proc corner_hold_slack {pin corner} {
  with_output_to_variable text { report_checks -through $pin -path_delay min -scene $corner -format end }
  if {![regexp {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text -> slack]} { return "" }
  return $slack
}

# Return the hold buffer that drives a net, or NULL
proc hold_driver {net} {
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match hold* [[$driver getInst] getName]]} {
      return [$driver getInst]
    }
  }
  return NULL
}

# Return a buffer's input pin
proc buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

# Move each load at the end of a chain up as far as its slack allows
# The chain's last buffer can drive a macro input straight, or a gate in
# front of one, so every load of a hold buffer that is not itself a hold
# buffer is taken, with the worst hold path through it at each corner.
set ends {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal] || [string match hold* [[$load getInst] getName]]} continue
      lappend ends $load
    }
  }
}
set touched {}
set moved 0
set skipped 0
foreach iterm $ends {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || $slack < $tap_margin + $tap_guard + 5.0} continue
  set here {}
  set slacks {}
  foreach corner {slow fast} {
    dict set here $corner [early_arrival $pin $corner]
    dict set slacks $corner [corner_hold_slack $pin $corner]
  }
  if {[lsearch [concat [dict values $here] [dict values $slacks]] ""] >= 0} { incr skipped; continue }

  # Walk up while the skipped delay leaves the margin and the guard
  set target NULL
  set net [$iterm getNet]
  while {[set buffer [hold_driver $net]] ne "NULL"} {
    set input [buffer_input $buffer]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set input_pin [get_pins "[$buffer getName]/[[$input getMTerm] getName]"]
    set short 0
    foreach corner {slow fast} {
      set upstream [early_arrival $input_pin $corner]
      if {$upstream eq "" ||
          [dict get $slacks $corner] - ([dict get $here $corner] - $upstream) < $tap_margin + $tap_guard} {
        set short 1
      }
    }
    if {$short} break
    set net [$input getNet]
    set target $net
  }
  if {$target eq "NULL"} continue
  dict set touched [[$iterm getNet] getName] 1
  dict set touched [$target getName] 1
  $iterm disconnect
  $iterm connect $target
  incr moved
}

# Remove the hold buffers that drive nothing now, back along their chains
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set output NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] { if {[$iterm isInputSignal]} { incr loads } }
      incr loads [llength [$output getBTerms]]
    }
    if {$loads} continue
    set input [buffer_input $inst]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { dict set touched [[$input getNet] getName] 1 }
    if {$output ne "NULL"} {
      dict unset touched [$output getName]
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed
    set found 1
  }
}
puts "hold taps: $moved loads moved up their chains, $removed hold buffers removed, $skipped unread"

# Route the touched nets again
if {$moved} {
  global_route -start_incremental
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $out_dir/7_route_drc.rpt -bottom_routing_layer $min_layer \
    -top_routing_layer $max_layer -verbose 1
  route_again
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/7_route.spef
  read_spef $out_dir/7_route.spef
}
