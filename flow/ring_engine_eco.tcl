# Ring engine ECO

source [file dirname [info script]]/common.tcl
read_corner_liberties {slow SS fast FF}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed layout and time it at both corners
proc time_extracted {name} {
  global out_dir platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out_dir/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out_dir/$name.spef
  }
  return [list [worst_slack -max -corner slow] [worst_slack -max -corner fast] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
}

# Cells that carry logic, by name, with their masters
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict set cells [$inst getName] [[$inst getMaster] getName]
  }
  return $cells
}

# Each routed net's wire, as its length, its count of shapes and its box
proc wire_prints {} {
  set prints {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set prints [$net getName] [list [$wire length] [$wire count] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $prints
}

set start_slacks [time_extracted 8_eco_start]
set start_cells [logic_cells]
set start_places {}
foreach name [dict keys $start_cells] {
  dict set start_places $name [[$block findInst $name] getLocation]
}
set start_wires [wire_prints]
puts [format "eco start: setup WNS %.1f ps at SS, %.1f ps at FF, hold WNS %.1f ps at SS, %.1f ps at FF" \
  {*}$start_slacks]

# Edit the netlist
# The edit script comes from the patched netlist. It creates every cell and
# net and makes every connection before it removes a frozen cell, so that the
# frozen pins that it names still exist when they are looked up.
set new_cells {}
set touched_nets {}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} { dict set touched_nets [$net getName] 1 }
}

proc eco_flop {name master} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create flop $name of $master" }
  dict set new_cells $name flop
}

proc eco_gate {name master} {
  global block db new_cells
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} { error "cannot create gate $name of $master" }
  dict set new_cells $name gate
}

proc eco_net {name} {
  global block
  odb::dbNet_create $block $name
}

proc eco_find_net {reference} {
  global block
  lassign $reference kind name pin
  switch $kind {
    new { set net [$block findNet $name] }
    port { set net [[$block findBTerm $name] getNet] }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "the frozen layout has no cell $name" }
      set net [[$inst findITerm $pin] getNet]
    }
  }
  if {$net eq "NULL"} { error "no net for $reference" }
  return $net
}

proc eco_connect {name pin reference} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name to connect" }
  set iterm [$inst findITerm $pin]
  set net [eco_find_net $reference]
  touch [$iterm getNet]
  touch $net
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

set removed_cells 0
proc eco_remove {name} {
  global block removed_cells
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "no cell $name to remove" }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      touch $net
    }
  }
  incr removed_cells
}

set_routing_layers -signal $min_layer-$max_layer
global_route -start_incremental
remove_fillers
source $::env(ECO_EDITS)
puts "eco edits: [dict size $new_cells] cells created, $removed_cells removed"

# The room for the change
lassign $low_density_box x1 y1 x2 y2
set room [list [expr {round(($core_margin_x + $x1) * $dbu)}] [expr {round(($core_margin_y + $y1) * $dbu)}] \
  [expr {round(($core_margin_x + $x2) * $dbu)}] [expr {round(($core_margin_y + $y2) * $dbu)}]]
lassign $room room_x1 room_y1 room_x2 room_y2

# Return the centre of an instance
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Move a new cell to a point, kept inside the room
proc place_in_room {inst x y} {
  global room_x1 room_y1 room_x2 room_y2
  set master [$inst getMaster]
  set x [expr {min(max(int($x), $room_x1), $room_x2 - [$master getWidth])}]
  set y [expr {min(max(int($y), $room_y1), $room_y2 - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Start every new cell at the middle of the room
foreach name [dict keys $new_cells] {
  place_in_room [$block findInst $name] [expr {($room_x1 + $room_x2) / 2}] [expr {($room_y1 + $room_y2) / 2}]
}

# Pull each new cell towards the pins that it connects to
# Nets of over 30 pins, such as the clock and the scan enable, do not pull.
for {set round 0} {$round < 8} {incr round} {
  foreach name [dict keys $new_cells] {
    set inst [$block findInst $name]
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 30} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        lassign [centre [$other getInst]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach port [$net getBTerms] {
        set box [$port getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count} { place_in_room $inst [expr {$sum_x / $count}] [expr {$sum_y / $count}] }
  }
}

# Find the centre of the new flops
set new_flops [lmap name [dict keys $new_cells] {
  if {[dict get $new_cells $name] ne "flop"} continue
  $block findInst $name
}]
set sum_x 0
set sum_y 0
foreach inst $new_flops {
  lassign [centre $inst] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set flops_x [expr {$sum_x / [llength $new_flops]}]
set flops_y [expr {$sum_y / [llength $new_flops]}]

# Return the nearest of some instances to a point
proc nearest {insts x y} {
  set best ""
  foreach inst $insts {
    lassign [centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  return [lindex $best 1]
}

# Copy a buffer onto its own input, beside the new flops, with a new output net
proc copy_driver {driver name} {
  global block new_cells flops_x flops_y
  set copy [odb::dbInst_create $block [$driver getMaster] $name]
  set input_net [[$driver getFirstInput] getNet]
  set driven_net [[$driver getFirstOutput] getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType [$driven_net getSigType]
  if {[$driven_net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule [$driven_net getNonDefaultRule] }
  [$copy getFirstInput] connect $input_net
  [$copy getFirstOutput] connect $net
  touch $input_net
  touch $net
  place_in_room $copy $flops_x $flops_y
  dict set new_cells $name gate
  return $net
}

# Clock the new flops from a copy of the nearest leaf buffer of the ungated
# tree, on the same input
# Only leaves that clock flops alone are taken. A leaf that feeds clock gates
# sits a level up the tree, and flops hung on one were clocked 84 ps before
# the mean arrival, against the 44 ps that sign-off allows a port register.
set leaves {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output_net [[$inst getFirstOutput] getNet]
    set kinds {}
    foreach load [$output_net getITerms] {
      if {![$load isInputSignal]} continue
      set master [[[$load getInst] getMaster] getName]
      dict set kinds [expr {[string match BUF* $master] ? "buffer" : [string match SDFH* $master] ? "flop" : "other"}] 1
    }
    if {[dict exists $kinds buffer]} {
      lappend nets $output_net
    } elseif {[dict keys $kinds] eq "flop"} {
      lappend leaves $inst
    }
  }
}
set leaf [nearest $leaves $flops_x $flops_y]
set clock_net [copy_driver $leaf eco_clock_buffer]
foreach inst $new_flops {
  [$inst findITerm CLK] connect $clock_net
}
puts "eco clock: [llength $new_flops] flops on a copy of [$leaf getName] ([[$leaf getMaster] getName])"

# Give the new flops their scan enable from a copy of the nearest buffer of
# the scan enable's tree, on the same input
set enable_buffers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_cells [$inst getName]]} continue
  set driver [[[$inst findITerm SE] getNet] getFirstOutput]
  if {$driver ne "NULL"} { dict set enable_buffers [[$driver getInst] getName] [$driver getInst] }
}
set enable_buffer [nearest [dict values $enable_buffers] $flops_x $flops_y]
set enable_net [copy_driver $enable_buffer eco_scan_enable]
foreach inst $new_flops {
  [$inst findITerm SE] connect $enable_net
}
puts "eco scan enable: [llength $new_flops] flops on a copy of [$enable_buffer getName]\
  ([[$enable_buffer getMaster] getName])"

# Walk a chain back from its scan output, through the buffers, to its last
# flop. The tap is the pin where the path to the scan output leaves the
# nets that other logic reads too. A hold buffer on the last flop's output
# can feed both, and moving it cut entry_match[2] off one header bit.
proc chain_tail {chain} {
  global block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  set tap $port
  set own 1
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan_out\[$chain\] has no driver" }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} { error "scan_out\[$chain\] is driven by [$inst getName], no buffer" }
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    if {$loads > 1} { set own 0 }
    if {$own} { set tap [lindex $inputs 0] }
    set net [[lindex $inputs 0] getNet]
  }
  return [list $inst $tap]
}

proc chain_flops {chain} {
  global block
  set flops {}
  set inst [lindex [chain_tail $chain] 0]
  while {1} {
    set flops [linsert $flops 0 $inst]
    set net [[$inst findITerm SI] getNet]
    while {1} {
      if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$chain\]"} {
        return $flops
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} { error "chain $chain breaks at [$inst getName]" }
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} break
      set net [[$inst getFirstInput] getNet]
    }
  }
}

# Splice the new flops into the chain between the frozen flop nearest the
# room and the flop after it. At a chain's end the last new flop drove the
# scan output across the partition from the room, and missed its budget by
# 25 ps. The new chain takes the net that fed the next flop's scan input, with
# its hold buffers, and the next flop then takes the last new flop's output.
set best {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set chain_list [chain_flops $chain]
  for {set index 0} {$index < [llength $chain_list] - 1} {incr index} {
    lassign [centre [lindex $chain_list $index]] x y
    set distance [expr {abs($x - $flops_x) + abs($y - $flops_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $chain [lindex $chain_list $index] [lindex $chain_list [expr {$index + 1}]]]
    }
  }
}
lassign $best distance chain before after
set length_before [llength [chain_flops $chain]]
set after_input [$after findITerm SI]
set net [$after_input getNet]
touch $net
set left $new_flops
lassign [centre $before] x y
while {[llength $left]} {
  set next [nearest $left $x $y]
  set left [lsearch -all -inline -not -exact $left $next]
  [$next findITerm SI] connect $net
  touch $net
  set net [[$next findITerm QN] getNet]
  lassign [centre $next] x y
}
$after_input disconnect
$after_input connect $net
touch $net
set flops [chain_flops $chain]
puts "scan chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName],\
  $length_before before the ECO"

# Set the new cells in the room's rows, each in the row nearest its pull
# that still has space. Left to legalization, the cells that the pull had
# stacked at the edges of the narrow room spilled out of it.
set room_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $room_y1 || [$box yMax] > $room_y2 || [$box xMax] <= $room_x1 || [$box xMin] >= $room_x2} continue
  set site_width [[$row getSite] getWidth]
  set start [expr {[$box xMin] + int(ceil(double($room_x1 - [$box xMin]) / $site_width)) * $site_width}]
  lappend room_rows [list [expr {([$box yMin] + [$box yMax]) / 2}] $start [$row getOrient] [$box yMin]]
}
set pulls [lmap name [dict keys $new_cells] { list $name [lindex [centre [$block findInst $name]] 1] }]
foreach entry [lsort -integer -index 1 $pulls] {
  lassign $entry name y
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  set best ""
  for {set index 0} {$index < [llength $room_rows]} {incr index} {
    lassign [lindex $room_rows $index] row_y next
    if {$next + $width > $room_x2} continue
    set distance [expr {abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $index] }
  }
  if {$best eq ""} { error "the room has no space left for $name" }
  set index [lindex $best 1]
  lassign [lindex $room_rows $index] row_y next orient row_bottom
  $inst setOrient $orient
  $inst setLocation $next $row_bottom
  lset room_rows $index 1 [expr {$next + $width}]
}

# Open the room
# Legalization keeps cells out of a partial blockage whatever its limit,
# and check_placement counts a cell under one as outside the rows, so the
# room's blockage is taken out now that the change fills it.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
  }
}

# Legalize the new cells with every frozen cell locked
proc legalize_new {} {
  global block new_cells
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

legalize_new
set outside 0
set farthest 0
foreach name [dict keys $new_cells] {
  set box [[$block findInst $name] getBBox]
  set distance [expr {max($room_x1 - [$box xMin], [$box xMax] - $room_x2, $room_y1 - [$box yMin], [$box yMax] - $room_y2)}]
  if {$distance > 0} {
    incr outside
    set farthest [expr {max($farthest, $distance)}]
  }
}
puts [format "eco placement: %d new cells, %d of them outside the room, by %.2f um at most" \
  [dict size $new_cells] $outside [expr {double($farthest) / $dbu}]]

# Stop on a frozen cell that moved
proc check_frozen_places {} {
  global start_places block
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [dict get $start_places $name] ne [$inst getLocation]} {
      error "frozen cell $name moved"
    }
  }
}

# Route the changed nets
# Every net whose pins changed loses its wires, so that the router wires it
# whole. One call of the router left up to 342 violations, mostly shorts on M6
# over the register files, which later calls cleared, so it is called up to
# six times. A pin that the router cannot reach (DRT-1231) has its nets'
# wires removed too before the next call.
proc route_changes {report} {
  global block touched_nets min_layer max_layer
  foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $report -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1
    } message]
    if {!$failed} {
      set file [open $report]
      set violations [regexp -all -line {^\s*violation type} [read $file]]
      close $file
      puts "eco route: attempt $attempt left $violations violations"
      if {$violations == 0 || $attempt > 5} break
      if {$attempt < 3} continue

      # Route the signal nets of the faults again from new guides, from the third call
      # A further call keeps their wires, and one cut-spacing fault on V5 stood
      # through six calls in run K2. Clock nets keep their wires, since routing
      # a leaf net again moved a frozen hold path by 11 ps at FF in run K3. The
      # first two calls go on from the wires: a rip-up after the first call moved
      # 1,374 nets and took 32 repair cells in run K5, against 1,250 and 14 in K6.
      set file [open $report]
      set text [read $file]
      close $file
      global_route -start_incremental
      foreach {-> sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
        foreach source $sources {
          if {![string match net:* $source]} continue
          set net [$block findNet [string range $source 4 end]]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
      continue
    }
    if {$attempt > 5 || ![string match *DRT-1231* $message]} { error $message }
    set cleared 0
    foreach {whole name} [regexp -all -inline {([^ ]+)/[A-Za-z0-9]+} $message] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr cleared
        }
      }
    }
    puts "eco route: DRT-1231, wires of $cleared nets removed, routing again"
    if {!$cleared} { error $message }
  }
  return $violations
}

set violations [route_changes $out_dir/8_eco_drc.rpt]
puts "eco route: $violations violations, [dict size $touched_nets] nets wired again"
check_frozen_places

# Repair hold, and setup if it misses its margin, on the extracted wires
# Every frozen cell, and every net that the ECO left alone, is dont_touch,
# so the repair sizes only new cells and buffers only the nets of the change.
# Setup repair only buffers, because its cell moves shifted a frozen gate
# (_13865_) despite dont_touch, and the frozen cells are held firm while it
# runs, because its buffer placement shifted another (_11212_ in run P2).
# About 400 frozen hold paths sit just above the hold margin and drift below
# it by a picosecond once their neighbours are wired again, and a free repair
# padded them with 801 buffers.
set routed_slacks [time_extracted 8_eco_routed]
puts [format "eco routed: setup WNS %.1f ps at SS, %.1f ps at FF, hold WNS %.1f ps at SS, %.1f ps at FF" \
  {*}$routed_slacks]
set eco_nets $touched_nets
foreach name [dict keys $new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set eco_nets [$net getName] 1 }
  }
}
set frozen_status {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    dict set frozen_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $eco_nets [$net getName]]} { $net setDoNotTouch 1 }
}
set before {}
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  set nets [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    [$iterm getNet] getName
  }]
  dict set before $name [list [$inst getLocation] [[$inst getMaster] getName] $nets]
}
set touched_nets {}
global_route -start_incremental

# Buffer the change's taps on frozen nets far from their frozen drivers, which
# the slew limit would otherwise fail (a 67 um tap on a flop output in run P1)
repair_design
repair_timing -hold -hold_margin $hold_margin
if {[worst_slack -max -corner slow] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -sequence buffer
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isDoNotTouch]} continue
  if {![dict exists $new_cells $name]} { dict set new_cells $name repair }
  if {[dict exists $before $name] &&
      [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}

# Wire again the nets of any new cell that the repair took out
dict for {name entry} $before {
  if {[$block findInst $name] ne "NULL"} continue
  dict unset new_cells $name
  foreach net_name [lindex $entry 2] { touch [$block findNet $net_name] }
}
legalize_new
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  if {[dict exists $frozen_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $frozen_status [$inst getName]]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set violations [route_changes $out_dir/8_eco_drc.rpt]
puts "eco repair: [expr {[dict size $new_cells] - [dict size $before]}] cells added,\
  [dict size $touched_nets] nets wired again, $violations violations"
check_frozen_places
if {$violations} {
  write_db $out_dir/8_eco_failed.odb
  error "the router left $violations violations, see $out_dir/8_eco_drc.rpt"
}

# Fill the rows again, and stop on any supply pin left open
filler_placement $filler_cells
global_connect
check_placement
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
  }
}
if {$open_supplies} { error "$open_supplies supply pins are not connected" }

# Save the database and the DEF before extraction, which drops the router's patches
write_db $out_dir/8_final.odb
write_def $out_dir/8_final.def
write_verilog $out_dir/8_final.v

# Extract and time the final layout
set final_slacks [time_extracted 8_final]
puts "final $level eco: [report_corners 8_final]"
report_clock_skew

# Count the changes
set final_cells [logic_cells]
set added 0
set resized 0
dict for {name master} $final_cells {
  if {![dict exists $start_cells $name]} {
    incr added
  } elseif {[dict get $start_cells $name] ne $master} {
    incr resized
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $final_cells $name]} { incr removed }
}
set final_wires [wire_prints]
set rerouted 0
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $final_wires]]] {
  if {![dict exists $start_wires $name] || ![dict exists $final_wires $name] ||
      [dict get $start_wires $name] ne [dict get $final_wires $name]} { incr rerouted }
}
puts [format "eco ring_engine: %d cells added, %d removed, %d resized, %d nets rerouted;\
  setup WNS %.1f to %.1f ps at SS, %.1f to %.1f ps at FF; hold WNS %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" \
  $added $removed $resized $rerouted \
  [lindex $start_slacks 0] [lindex $final_slacks 0] [lindex $start_slacks 1] [lindex $final_slacks 1] \
  [lindex $start_slacks 2] [lindex $final_slacks 2] [lindex $start_slacks 3] [lindex $final_slacks 3]]
