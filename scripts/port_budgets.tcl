# Partition port delays in the flat tile

set platform $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set_thread_count $::env(THREADS)
file mkdir $out_dir
set results [open $out_dir/results.txt w]
puts $results "corner $corner"
flush $results

# Read the cells of each threshold at the corner
set process [dict get {slow SS fast FF} $corner]
set lib_dir $platform/lib/NLDM
foreach vt $::env(FLAT_FLAVOURS) {
  foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
}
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

# Read every copy's parasitics under its instance, then the top's
set copy_spefs $::env(FLAT_COPY_SPEFS)
set copies [lmap cell [get_cells -filter "is_hierarchical == 1" *] { get_full_name $cell }]
foreach name $copies {
  if {![dict exists $copy_spefs $name]} { error "no parasitics for $name" }
  read_spef -path $name [dict get $copy_spefs $name]
  puts $results "copy $name [get_property [get_cells $name] ref_name]"
}
if {$::env(FLAT_TOP_SPEF) eq ""} { error "no parasitics for the top" }
read_spef $::env(FLAT_TOP_SPEF)

# Read the top's constraints with the tree marked as built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts $results "period [get_property [get_clocks clk] period]"

# Give every macro the 10% that its own level gives it
foreach macro $::env(FLAT_MACROS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
puts "port_budgets: $corner loaded, [llength [get_cells -hierarchical *]] instances"

# Read the times of the data that the rising clk edge launches at a pin, over
# both transitions: the least early, the greatest late and the least late
# time. A pin with no such data (a constant output) gives an empty list, and
# one that the timer cannot report (an input that no cell reads) "unread".
proc clk_times {command pin} {
  if {[catch {with_output_to_variable text { $command $pin }}]} { return unread }
  set early {}
  set late {}
  foreach {-> rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    foreach value [list $rise_early $fall_early] {
      if {[string is double -strict $value]} { lappend early $value }
    }
    foreach value [list $rise_late $fall_late] {
      if {[string is double -strict $value]} { lappend late $value }
    }
  }
  if {$early eq "" && [regexp {\(\w+ [\^v]\) r} $text]} { return other }
  if {$early eq ""} { return {} }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$late]]
}

# Take the rising clk edge at a register clock pin midway between early and late
proc clock_arrival_at {pin} {
  with_output_to_variable text { report_arrival $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cannot read the clock arrival at [get_full_name $pin]: $text"
  }
  return [expr {($early + $late) / 2}]
}

# Average the clock arrival at each copy's registers
# Macros are no sinks of the tree, as in the partitions' own port budgets.
set sums {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  set owner [lindex [split [get_full_name $pin] /] 0]
  if {$owner ni $copies} continue
  dict lappend sums $owner [clock_arrival_at $pin]
}
foreach name $copies {
  if {![dict exists $sums $name]} { error "no register of $name is clocked by clk" }
  set arrivals [dict get $sums $name]
  puts $results [format "mean %s %d %.3f" $name [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}
flush $results

# Record each partition pin's data arrival, and an output's required time
# The timer gives a hierarchical pin the times of its net's driver, so the
# wire across the boundary counts inside the partition for an input and
# outside it for an output.
foreach name $copies {
  foreach pin [get_pins $name/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "clk"} continue
    set direction [get_property $pin direction]
    set arrival [clk_times report_arrival $pin]
    if {$direction eq "input"} {
      set required {}

      # Time an input that no cell reads at the top's driver of its net
      # A later change may read it, so its arrival is held to its class's
      # budget like any other.
      if {$arrival eq "unread"} {
        set drivers {}
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {![string match $name/* [get_full_name $candidate]]} { lappend drivers $candidate }
          }
        }
        if {[llength $drivers] == 1} {
          set arrival [clk_times report_arrival [lindex $drivers 0]]
          puts $results "driven $name $port [get_full_name [lindex $drivers 0]]"
        }
      }
    } elseif {$direction eq "output"} {
      set required [clk_times report_required $pin]
    } else {
      error "[get_full_name $pin] is neither input nor output"
    }
    set words [list pin $name $port $direction]
    foreach times [list $arrival $required] {
      if {$times in {other unread}} {
        lappend words $times $times $times
      } elseif {$times eq ""} {
        lappend words none none none
      } else {
        lappend words {*}[lmap value $times { format %.3f $value }]
      }
    }
    puts $results [join $words]
  }
}
flush $results

# Record the data arrival at the top's ring and result pins
foreach port [get_ports {ring_* res_*}] {
  set times [clk_times report_arrival $port]
  if {[llength $times] != 3} {
    puts $results "tile_pin [get_full_name $port] [get_property $port direction] none none none"
  } else {
    puts $results [format "tile_pin %s %s %.3f %.3f %.3f" [get_full_name $port] [get_property $port direction] {*}$times]
  }
}

puts $results "done"
close $results
puts "port_budgets: $corner reported in $out_dir"
