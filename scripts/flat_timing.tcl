# Flat timing of the tile

set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set_thread_count $::env(THREADS)
file mkdir $out_dir
set results [open $out_dir/results.txt w]
puts $results "mode $mode"
puts $results "corner $corner"
flush $results

# Read the cells of each threshold that the netlists use
set process [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt $::env(FLAT_FLAVOURS) {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
}

# Read the macros, whose one typical view serves both corners
foreach macro $::env(FLAT_MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# Link the top with the partitions as netlists
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
if {![link_design $::env(FLAT_TOP) -no_black_boxes]} {
  error "$::env(FLAT_TOP) does not link: a cell is in no Liberty file read"
}
puts "flat: linked $::env(FLAT_TOP), [llength [get_cells -hierarchical *]] instances"

# Read each partition copy's parasitics under its instance
set copy_spefs $::env(FLAT_COPY_SPEFS)
set copies [lmap cell [get_cells -filter "is_hierarchical == 1" *] { get_full_name $cell }]
foreach name $copies {
  set cell [get_cells $name]
  puts $results "copy $name [get_property $cell ref_name]"
  if {![dict exists $copy_spefs $name]} {
    puts $results "missing_spef $name"
    continue
  }
  read_spef -path $name [dict get $copy_spefs $name]
  puts "flat: read [dict get $copy_spefs $name] for $name"
}

# Read the top's parasitics
if {$::env(FLAT_TOP_SPEF) eq ""} {
  puts $results "development no top parasitics"
} else {
  read_spef $::env(FLAT_TOP_SPEF)
  puts "flat: read $::env(FLAT_TOP_SPEF) for the top"
}
flush $results

# Read the top's constraints of the mode
# The port delays count from the mean clock arrival at the registers only
# once the tree is marked as built, as in the flow's stages after the tree.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach {clock words} [list clk $core reg_clk $register] {
  set reference [expr {[llength $words] > 2 ? [get_full_name [lindex $words end]] : "none"}]
  puts $results "reference $clock $reference"
}

# Compare the clock arrival at the top's own registers with that at all
# The port delays count from the register nearest the mean of every register
# here, but from the mean of the top's own registers in the top's sign-off,
# where the partitions are timing views.
# For clk, also keep the earliest and latest register arrival of each level
# (the top's own registers and each partition copy's) for its clock tree.
proc clock_arrival_at {pin clock} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
    error "cannot read the clock arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2}]
}
foreach clock {clk reg_clk} {
  set sums {top {0.0 0} all {0.0 0}}
  set trees {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} continue
    set arrival [clock_arrival_at $pin $clock]
    set owner [lindex [split [get_full_name $pin] /] 0]
    set groups [expr {$owner in $copies ? "all" : "top all"}]
    foreach group $groups {
      lassign [dict get $sums $group] total count
      dict set sums $group [list [expr {$total + $arrival}] [incr count]]
    }
    set level [expr {$owner in $copies ? $owner : "top"}]
    if {[dict exists $trees $level]} {
      lassign [dict get $trees $level] low high total count
      dict set trees $level [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}] \
        [expr {$total + $arrival}] [incr count]]
    } else {
      dict set trees $level [list $arrival $arrival $arrival 1]
    }
  }
  dict for {group sum} $sums {
    lassign $sum total count
    if {$count == 0} { error "no register of $clock in $group is clocked" }
    puts $results [format "arrival %s %s %d %.2f" $clock $group $count [expr {$total / $count}]]
  }
  if {$clock ne "clk"} continue
  foreach level [concat top $copies] {
    if {![dict exists $trees $level]} {
      puts $results "tree clk $level 0 none none none"
      continue
    }
    lassign [dict get $trees $level] low high total count
    puts $results [format "tree clk %s %d %.2f %.2f %.2f" $level $count $low [expr {$total / $count}] $high]
  }
  # The arrival at each partition copy's clock pin starts its own tree
  foreach name $copies {
    set pin [get_pins -quiet $name/clk]
    if {$pin eq ""} { error "$name has no clk pin" }
    if {[catch {clock_arrival_at $pin clk} arrival]} {
      puts $results "tree_pin clk $name none"
    } else {
      puts $results [format "tree_pin clk %s %.2f" $name $arrival]
    }
  }
}
flush $results

# The top's constraints derate only the activation buffer's SRAMs. The
# partitions' SRAMs and register files also have a typical view only, so
# every macro gets the 10% that its own level's constraints give it.
foreach macro $::env(FLAT_MACROS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Count the drivers without parasitics, by copy, leaving out those with no load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set file [open $out_dir/annotation.txt w]
puts -nonewline $file $annotation
close $file
set kind ""
set counts {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count found]} {
    set kind [expr {$found eq "unannotated" ? "unannotated" : "partial"}]
    puts $results "reported_$kind $count"
    continue
  }
  set pin [string trim $line]
  if {$pin eq ""} continue
  if {$kind eq ""} { error "cannot read the annotation report line: $line" }
  set object [get_pins -quiet $pin]
  if {$object eq ""} { set object [get_ports -quiet $pin] }
  if {$object eq ""} { error "the annotation report names $pin, which is no pin or port" }
  set loads 0
  if {[get_nets -of_objects $object] ne ""} {
    with_output_to_variable net_report { report_net $pin }
    if {![regexp {Number of loads: (\d+)} $net_report -> loads]} {
      error "report_net gives no load count for $pin"
    }
  }
  set owner [lindex [split $pin /] 0]
  if {$owner ni $copies} { set owner top }
  if {$loads == 0} { set owner no_load }
  dict incr counts "$kind $owner"
}
dict for {key count} $counts {
  puts $results "$key $count"
}
if {$kind eq ""} { error "the annotation report has no count" }

# Count the unclocked register pins and the unconstrained endpoints
foreach {key option} {unclocked -no_clock unconstrained -unconstrained_endpoints} {
  with_output_to_variable text { check_setup -verbose $option }
  set count 0
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) (\d+) } $line -> found]} {
      incr count $found
    } elseif {$line ne "" && ![string match " *" $line]} {
      error "cannot read the check_setup line: $line"
    }
  }
  puts $results "$key $count"
  set file [open $out_dir/$key.txt w]
  puts -nonewline $file $text
  close $file
}
flush $results

# Report the worst slack and the total negative slack of each side
foreach {side label} {max setup min hold} {
  puts $results [format "%s_wns %.2f" $label [worst_slack -$side]]
  puts $results [format "%s_tns %.2f" $label [total_negative_slack -$side]]
  report_checks -path_delay $side -format full_clock_expanded -fields {fanout cap slew} \
    -digits 2 > $out_dir/$label.rpt
  report_checks -path_delay $side -group_path_count 50 -format end -digits 2 >> $out_dir/$label.rpt
}
puts "flat: $mode $corner timed"

# Report the worst path through each partition copy's pins
foreach {side label} {max setup min hold} {
  set report $out_dir/crossing_$label.rpt
  close [open $report w]
  foreach name $copies {
    with_output_to_variable text {
      report_checks -path_delay $side -through [get_pins $name/*] -format full_clock_expanded \
        -fields {fanout cap slew} -digits 2
    }
    set file [open $report a]
    puts $file "Through the pins of $name\n$text"
    close $file
    if {[regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
      puts $results "crossing_$label $name $slack"
    } else {
      puts $results "crossing_$label $name none"
    }
  }
}

# Report the worst path from each class of the tile's inputs and to each class of its outputs
set port_classes {
  ring_in       {ring_in_valid ring_in_hdr* ring_in_data* ring_out_credit}
  ring_out      {ring_in_credit ring_out_valid ring_out_hdr* ring_out_data*}
  fill_in       {wfill_valid wfill_data*}
  fill_out      {wfill_ready}
  activation_in {act_valid act_data*}
  activation_out {act_ready}
  result_in     {res_ready}
  result_out    {res_valid res_data*}
  register_in   {reg_req reg_we reg_addr* reg_wdata*}
  register_out  {reg_ack reg_rdata*}
  scan_in       {scan_in* scan_en}
  scan_out      {scan_out*}
}
foreach {side label} {max setup min hold} {
  set report $out_dir/ports_$label.rpt
  close [open $report w]
  foreach {class patterns} $port_classes {
    set ports [get_ports $patterns]
    set direction [expr {[string match *_out $class] ? "-to" : "-from"}]
    with_output_to_variable text {
      report_checks -path_delay $side $direction $ports -format full_clock_expanded -fields {fanout cap slew} -digits 2
    }
    set file [open $report a]
    puts $file "Ports of class $class\n$text"
    close $file
    if {[regexp {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack]} {
      puts $results "port_$label $class $slack"
    } else {
      puts $results "port_$label $class none"
    }
  }
}

puts $results "done"
close $results
puts "flat: $mode $corner reported in $out_dir"
