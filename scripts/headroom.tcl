# Setup headroom by path class

set kind $::env(HEADROOM_KIND)
set level_dir $::env(HEADROOM_DIR)
set variant_sdc $::env(HEADROOM_SDC)
set result_dir $::env(HEADROOM_OUT)
file mkdir $result_dir
if {![file exists $variant_sdc]} { error "headroom: $variant_sdc not found" }
set ::clock_tree_built 1

# Load the design with the constraints of the variant
# A level is read at both corners, as its final stage times it, because the
# port budgets' reference register moves by a few ps with one corner alone.
# The flat tile is read at SS alone, as the flat timing check reads it.
switch $kind {
  partition {
    foreach path [list $level_dir/8_final.odb $level_dir/8_final.spef] {
      if {![file exists $path]} { error "headroom: $path not found" }
    }
    set ::env(LEVEL) $::env(HEADROOM_LEVEL)
    set ::env(LEVEL_DIR) $level_dir
    source flow/common.tcl
    set sdc_file $variant_sdc
    read_corner_liberties {slow SS fast FF}
    read_db $level_dir/8_final.odb
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $level_dir/8_final.spef
    set corner {-corner slow}
  }
  top {
    foreach path [list $level_dir/8_final.odb $level_dir/8_final.spef] {
      if {![file exists $path]} { error "headroom: $path not found" }
    }
    source flow/gemv_tile_setup.tcl
    set sdc_file $variant_sdc
    read_corner_liberties {slow SS fast FF}
    read_db $level_dir/8_final.odb
    read_constraints
    set_propagated_clock [all_clocks]
    foreach name {slow fast} {
      read_spef -corner $name $level_dir/8_final.spef
    }
    set corner {-corner slow}
  }
  flat {
    # Read the netlists and parasitics as the flat timing check does
    set_thread_count $::env(THREADS)
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt $::env(FLAT_FLAVOURS) {
      foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                     AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
      }
    }
    foreach macro $::env(FLAT_MACROS) {
      read_liberty $lib_dir/$macro.lib
    }
    foreach netlist $::env(FLAT_NETLISTS) {
      read_verilog $netlist
    }
    if {![link_design $::env(FLAT_TOP) -no_black_boxes]} { error "headroom: $::env(FLAT_TOP) does not link" }
    dict for {name spef} $::env(FLAT_COPY_SPEFS) {
      read_spef -path $name $spef
    }
    read_spef $::env(FLAT_TOP_SPEF)
    read_sdc $variant_sdc
    set_propagated_clock [all_clocks]
    set corner {}

    # Give every macro the 10% that its own level gives it, as the flat check does
    foreach macro $::env(FLAT_MACROS) {
      set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
      set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
    }
  }
  default { error "headroom: no kind $kind" }
}
puts "headroom: $::env(HEADROOM_NAME) loaded with $variant_sdc"

set results [open $result_dir/results.txt w]
puts $results "design $::env(HEADROOM_NAME)"
puts $results "period [get_property [get_clocks clk] period]"
puts $results [format "wns %.2f" [worst_slack -max {*}$corner]]

# Sort the leaf cells into macros by kind and standard cells by flavour
proc macro_kind {ref} {
  switch -glob $ref {
    fakeregfile* { return register_file }
    fakeram* { return sram }
    mac_slice - ring_engine { return partition }
  }
  return none
}
proc flavour {ref} {
  switch -regexp $ref {
    {_ASAP7_75t_L$} { return LVT }
    {_ASAP7_75t_SL$} { return SLVT }
    {_ASAP7_75t_R$} { return RVT }
  }
  return macro
}
set macros {register_file {} sram {} partition {}}
set cell_counts {LVT 0 SLVT 0 RVT 0}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  set ref [get_property $cell ref_name]
  set macro [macro_kind $ref]
  if {$macro ne "none"} { dict lappend macros $macro $cell }

  # Leave out the physical cells, which the databases hold and the flat netlists do not
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $ref]} continue
  set vt [flavour $ref]
  if {$vt ne "macro"} { dict incr cell_counts $vt }
}
dict for {vt count} $cell_counts {
  puts $results "cells $vt $count"
}
set macro_names {}
foreach cell [concat {*}[dict values $macros]] { dict set macro_names [get_full_name $cell] 1 }
set flops [lmap cell [all_registers -edge_triggered -cells] {
  if {[dict exists $macro_names [get_full_name $cell]]} continue
  set cell
}]
puts "headroom: [llength $flops] registers, [dict size $macro_names] macros"

# Write the worst setup path of one class
proc class_slack {class args} {
  global results corner
  set worst {}
  foreach path_end [find_timing_paths -path_delay max {*}$corner {*}$args] {
    set slack [get_property $path_end slack]
    if {$worst ne "" && $slack >= [lindex $worst 0]} continue
    set holds 0
    foreach point [get_property $path_end points] {
      if {[regexp {(^|/)hold\d+/Y$} [get_full_name [get_property $point pin]]]} { incr holds }
    }
    set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]] $holds]
  }
  if {$worst eq ""} {
    puts $results "class $class none - - 0"
  } else {
    puts $results [format "class %s %.2f %s %s %d" $class {*}$worst]
  }
}

# Time each class
class_slack port_in -from [all_inputs -no_clocks]
class_slack port_out -to [all_outputs]
class_slack register -from $flops -to $flops
dict for {macro cells} $macros {
  if {[llength $cells] == 0} continue
  class_slack ${macro}_read -from $cells -to $flops
  class_slack ${macro}_write -from $flops -to $cells
}

# Ring loop, from the ring-in port registers through the adder to the ring-out port registers
# The view of the ring engine hides its registers, so the top alone has no loop to time.
set ring_in [get_ports -quiet {ring_in_valid ring_in_hdr* ring_in_data*}]
set ring_out [get_ports -quiet {ring_out_valid ring_out_hdr* ring_out_data*}]
if {$kind ne "top" && [llength $ring_in] && [llength $ring_out]} {
  set in_registers {}
  foreach pin [get_fanout -from $ring_in -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set in_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set out_registers {}
  foreach pin [get_fanin -to $ring_out -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    dict set out_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
  set adder_registers [lmap cell $flops {
    if {![string match *u_adder.* [get_full_name $cell]]} continue
    set cell
  }]
  puts "headroom: ring loop of [dict size $in_registers] ring-in, [llength $adder_registers] adder and\
    [dict size $out_registers] ring-out registers"
  class_slack ring_from_in -from [get_cells [dict keys $in_registers]] -to $flops
  class_slack ring_adder -from $flops -to $adder_registers
  class_slack ring_to_out -from $adder_registers -to [get_cells [dict keys $out_registers]]
}

# Count the threshold flavours of the cells on the worst setup paths, one path per endpoint
if {$::env(HEADROOM_FLAVOURS) > 0} {
  set ends [find_timing_paths -path_delay max {*}$corner -group_path_count $::env(HEADROOM_FLAVOURS) \
    -endpoint_path_count 1 -sort_by_slack]
  set ends [lrange $ends 0 [expr {$::env(HEADROOM_FLAVOURS) - 1}]]
  set cells {}
  foreach path_end $ends {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] [get_property $cell ref_name]
    }
  }
  set counts {LVT 0 SLVT 0 RVT 0 macro 0}
  foreach ref [dict values $cells] {
    dict incr counts [flavour $ref]
  }
  puts $results [format "flavour_paths %d %.2f" [llength $ends] [get_property [lindex $ends end] slack]]
  dict for {flavour count} $counts {
    puts $results "flavour $flavour $count"
  }
}

puts $results "done"
close $results
puts "headroom: $::env(HEADROOM_NAME) timed at [get_property [get_clocks clk] period] ps"
