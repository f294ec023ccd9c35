# Clock tree of the compact derivative, with the scan chains ordered by leaf

source [file dirname [info script]]/common.tcl
read_corner_liberties {slow SS fast FF}
read_db $out_dir/4_place.odb
read_constraints

# Buffer every port
# Sign-off wants a buffer at each port that switches. The clock port keeps
# its own net, since the tree starts there.
buffer_ports

# Build the tree
# Clock wires go on M5, which has under half the resistance per micron that
# the platform's estimate takes for every clock wire. The macros stay on the
# tree, which balances their clock pins with the registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$::env(CTS_OPTIONS)
report_cts

# Connect and legalize the tree's buffers
global_connect
detailed_placement

# Keep the strong clock buffers off the inner row ends
# A row that ends at a macro's halo is fed from the supply straps on one side
# only. In grade base run B6 three BUFx12f at the east end of a slice's SRAM
# channel read 1.28% of drop against the 1.25% limit, so a level may ask for
# its strong clock buffers to stand some way in from such ends.
if {[info exists clock_buffer_row_end_keepout]} {
  set block [ord::get_db_block]
  set keepout [expr {round($clock_buffer_row_end_keepout * [$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUFx(12|16)} [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] != [$box yMin] || [$box xMin] < [$row_box xMin] || [$box xMax] > [$row_box xMax]} continue
      set x [$box xMin]
      if {[$row_box xMax] < [$core xMax] && [$row_box xMax] - [$box xMax] < $keepout} {
        set x [expr {[$row_box xMax] - $keepout - [$box dx]}]
      }
      if {[$row_box xMin] > [$core xMin] && [$box xMin] - [$row_box xMin] < $keepout} {
        set x [expr {[$row_box xMin] + $keepout}]
      }
      if {$x != [$box xMin]} {
        $inst setLocation $x [$box yMin]
        incr moved
      }
      break
    }
  }
  detailed_placement
  puts "clock buffers: $moved strong clock buffers moved in from inner row ends"
}

# Keep the spare flops on leaves that clock flops only
source $flow_dir/spare_leaves.tcl

# Order the scan chains by clock leaf
# A hop between two leaf nets carries the skew of both branches and needs hold
# buffers, so the chains are stitched again before any repair sees them.
source $flow_dir/scan_order.tcl

# Time against the built tree
# The constraints are read again so that the port budgets count from a
# register at the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
puts "after the tree: [report_corners 5_cts_built]"

# Repair slew and load, then setup
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Find the nets that reach pins of two or more macros
set shared_macro_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set macros {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend macros [[$iterm getInst] getName]
    }
  }
  if {[llength [lsort -unique $macros]] > 1} { lappend shared_macro_nets [$net getName] }
}
puts "hold repair: [llength $shared_macro_nets] nets to two or more macros kept whole"

# Repair hold at both corners
# The nets to the macros are kept whole, so their hold buffers go in at the
# driver. A buffer at one macro's pin speeds up the other's, which then needs
# one at the driver too, and the first chain ends three steps long.
if {[llength $shared_macro_nets]} { set_dont_touch [get_nets $shared_macro_nets] }
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent {*}$::env(HOLD_OPTIONS)
if {[llength $shared_macro_nets]} { unset_dont_touch [get_nets $shared_macro_nets] }
detailed_placement
check_placement
check_constraints

# Report the insertion delay at each corner
estimate_parasitics -placement
foreach corner {slow fast} {
  set latency($corner) [mean_clock_arrival clk $corner]
}
report_clock_skew
puts [format "insertion delay of %s: %.1f ps at SS, %.1f ps at FF" $level $latency(slow) $latency(fast)]
puts "clock tree $level: [report_corners 5_cts]"

write_db $out_dir/5_cts.odb
