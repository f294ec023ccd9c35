# Port timing of the tile

set corner $::env(TILE_CORNER)
set out_file $::env(TILE_OUT)

# Read the kit's cells of every threshold and the memories
# The memories have one typical view, which serves every corner.
set lib_dir $::env(TILE_LIBERTY)
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$memory.lib
}

# Read the partitions' models, when the top is timed with them
foreach view $::env(TILE_VIEWS) {
  read_liberty $view
}

# Link the top and read each level's parasitics
foreach netlist $::env(TILE_NETLISTS) {
  read_verilog $netlist
}
link_design gemv_tile
foreach {path spef} $::env(TILE_SPEFS) {
  if {$path eq "top"} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
puts "tile_models: linked gemv_tile, [llength [get_cells -hierarchical *]] instances"

# Take the functional constraints without their port budgets
# The model is written without the driving cell and holds no uncertainty.
# A Liberty arc can't carry a bound, so the resets' and the crossings'
# bounds go, and each port gets plain checks against its clock. A false path
# from a port alone takes its arc out of the model, so those stay.
set source [open $::env(TILE_SDC)]
set kept {}
foreach line [split [read $source] \n] {
  set words [string trim $line]
  if {[regexp {^(set_input_delay|set_output_delay|set_driving_cell|set_clock_uncertainty)\M} $words]} continue
  if {[regexp {^(set_max_delay|set_min_delay|set_multicycle_path)\M} $words]} continue
  if {[regexp {^set_false_path\M} $words] && [regexp {\s-(to|through)\M} $words]} continue
  lappend kept $line
}
close $source
set measure_sdc [file rootname $out_file].sdc
set target [open $measure_sdc w]
puts $target [join $kept \n]
close $target
read_sdc $measure_sdc
set_propagated_clock [all_clocks]

# Derate every memory by 10%, as its own level's constraints do
if {$::env(TILE_VIEWS) eq ""} {
  foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$memory]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$memory]
  }
}

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property [get_clocks $clock] sources] { lappend clock_ports [get_full_name $source] }
}
# Leave out the clock ports and the ports that case analysis holds
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] in {0 1}} {
    puts "tile_models: [get_full_name $port] is held constant"
    continue
  }
  lappend data_inputs $port
}

# Return a property of a port, or none where no path is timed
proc port_value {port property} {
  set value [get_property $port $property]
  if {$value eq "" || abs($value) > 1e20} { return none }
  return [format %.3f $value]
}

# Time each clock alone, with every data port at zero against it
# An input's setup arc is then the period less its slack and its hold arc
# the negated hold slack, and an output's late and early clock-to-output
# times are the period less its setup slack and its hold slack.
set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks { list -group $clock }]]
set results [open $out_file w]
puts $results "corner $corner"
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  puts $results "clock $clock $period"
  set_input_delay -clock $clock 0 $data_inputs
  set_output_delay -clock $clock 0 [all_outputs]
  puts "tile_models: $clock timed, worst setup [format %.1f [worst_slack -max]] ps and hold [format %.1f [worst_slack -min]] ps"

  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [port_value $port slack_max_$edge]
      set setup [expr {$slack eq "none" ? "none" : [format %.3f [expr {$period - $slack}]]}]
      set slack [port_value $port slack_min_$edge]
      set hold [expr {$slack eq "none" ? "none" : [format %.3f [expr {-$slack}]]}]
      puts $results "input $name $clock $edge $setup $hold"
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [port_value $port slack_max_$edge]
      set late [expr {$slack eq "none" ? "none" : [format %.3f [expr {$period - $slack}]]}]
      set early [port_value $port slack_min_$edge]
      puts $results "output $name $clock $edge $late $early"
    }
  }
  flush $results

  # Take this clock's port delays off again
  unset_input_delay $data_inputs
  unset_output_delay [all_outputs]
}
puts $results "done"
close $results
puts "tile_models: wrote $out_file"
