# Spare flop clock arrivals

if {$::env(LEVEL) eq "gemv_tile"} {
  source [file dirname [info script]]/gemv_tile_setup.tcl
} else {
  source [file dirname [info script]]/common.tcl
}
read_corner_liberties {slow SS fast FF}
read_db $out_dir/8_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $out_dir/8_final.spef
}

# Compare each spare flop with its clock's mean register arrival
# Sign-off holds the registers on port paths within 5% of the period or
# 30 ps of the mean, whichever is wider, at every corner. A spare flop taken
# as a port register later must already sit inside that window, because no
# change by wires alone can move it on the tree. SPARE_WINDOW_PS narrows the
# window for the self-test.
set report_path $out_dir/spare_clocks.rpt
set report [open $report_path w]
puts $report [format "%-28s %-8s %-6s %10s %10s %10s %10s" flop clock corner "arrival" "mean" "offset" "window"]
set spares 0
set outside 0
foreach clock {clk reg_clk} {
  if {[llength [get_clocks -quiet $clock]] == 0} continue
  set period [get_property [get_clocks $clock] period]
  set window [expr {max(0.05 * $period, 30.0)}]
  if {[info exists ::env(SPARE_WINDOW_PS)]} { set window $::env(SPARE_WINDOW_PS) }
  set sinks [::clock_arrival::sinks $clock]
  if {[dict size $sinks] == 0} { error "spare clocks: no register arrivals of $clock" }
  dict for {corner pins} $sinks {
    set mean [::clock_arrival::mean $pins]
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      if {![string match spare_*_flop*/CLK $name]} continue
      set offset [expr {$time - $mean}]
      set verdict [expr {abs($offset) <= $window ? "" : "outside"}]
      if {$verdict ne ""} { incr outside }
      incr spares
      puts $report [format "%-28s %-8s %-6s %10.1f %10.1f %10.1f %10.1f %s" [file dirname $name] $clock $corner \
        $time $mean $offset $window $verdict]
    }
  }
}
close $report
puts [read [open $report_path]]
if {$spares == 0} { error "spare clocks: no spare flop found on a clock" }
if {$outside} {
  puts "spare clocks $::env(LEVEL): FAILED, $outside of $spares arrivals outside the window"
  exit 1
}
puts "spare clocks $::env(LEVEL): $spares arrivals, all within the port-register window"
