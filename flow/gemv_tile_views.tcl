# Development views of one partition

source [file dirname [info script]]/gemv_tile_setup.tcl

set partition $::env(PARTITION)
set partition_dir build/$partition
file mkdir $views_dir

# Take the partition's latest database, if its flow has made one
set database ""
foreach stage {4_place 3_pdn 2_floorplan} {
  if {[file exists $partition_dir/$stage.odb]} {
    set database $partition_dir/$stage.odb
    break
  }
}

# Read the slow corner of the cells, LVT, SLVT and the RVT clock gate
proc read_cell_liberties {} {
  global platform
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}
set lib_dir $platform/lib/NLDM

if {$database ne ""} {
  puts "writing the views of $partition from $database"
  read_db $database

  # Read the cell libraries and those of the partition's own macros
  read_cell_liberties
  set macro_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $macro_masters} {
      lappend macro_masters [$master getName]
    }
  }
  foreach name $macro_masters {
    read_liberty $lib_dir/$name.lib
  }

  # Drop the driving cells from a copy of the constraints, because a timing
  # model would otherwise count the clock port's driver into every arc.
  set source_sdc [open constraints/$partition.func.sdc]
  set view_sdc [open $views_dir/$partition.views.sdc w]
  foreach line [split [read $source_sdc] \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $view_sdc $line }
  }
  close $source_sdc
  close $view_sdc
  read_sdc $views_dir/$partition.views.sdc
  source $platform/setRC.tcl

  # Write the abstract and the slow-corner timing model
  estimate_parasitics -placement
  write_abstract_lef -bloat_occupied_layers $views_dir/$partition.lef
  write_timing_model -library_name ${partition}_ss $views_dir/$partition.lib
  puts "wrote $views_dir/$partition.lef and $partition.lib from $database"
  exit 0
}

# Without a database, draw the planned outline with the synthesized ports
puts "no database of $partition: writing planned views"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_cell_liberties
foreach macro {fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $lib_dir/$macro.lib
}
read_verilog build/synth/$partition/netlist.v
link_design $partition

# Collect the port bits with their directions, buses by their widest index
set directions {}
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  dict set directions $name [get_property $port direction]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    if {![dict exists $buses $bus] || [dict get $buses $bus] < $bit} { dict set buses $bus $bit }
  }
}

# Group the pins that meet no north port: the register bus and lanes 0
# and 1 come from the west, lanes 2 and 3, the credit and scan from the east
proc bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
  return $names
}
set west_group [list rb_req rb_we {*}[bits rb_addr 0 11] {*}[bits rb_wdata 0 31] rb_ack {*}[bits rb_rdata 0 31]]
for {set lane 0} {$lane < 2} {incr lane} {
  lappend west_group "part_valid\[$lane\]" {*}[bits part_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}
set east_group {}
for {set lane 2} {$lane < 4} {incr lane} {
  lappend east_group "part_valid\[$lane\]" {*}[bits part_data [expr {32 * $lane}] [expr {32 * $lane + 31}]]
}
lappend east_group part_credit scan_en {*}[bits scan_in 0 3] {*}[bits scan_out 0 3]

# Place a pin that meets a north port right under it, so that its wire
# drops straight through the strip
lassign $ring_planned_size outline_width outline_height
set ring_x [ring_origin_x $outline_width]
set die_places [north_pin_places [read_order [dict get $pin_orders north]] $ring_x [expr {$ring_x + $outline_width}]]
set edge_margin 0.2
set places {}
set overhang {}
dict for {name die_x} $die_places {
  if {![dict exists $directions $name]} continue
  set x [expr {$die_x - $ring_x}]
  if {$x > $edge_margin && $x < $outline_width - $edge_margin} {
    dict set places $name $x
  } else {
    lappend overhang $name
  }
}
set west_group [concat $overhang $west_group]
set aligned [dict size $places]

# Give the others the free places on every second M5 track, the west group
# from the west end and the east group from the east end
set slot_pitch 0.096
set free {}
for {set x [expr {0.012 + $slot_pitch * ceil(($edge_margin - 0.012) / $slot_pitch)}]} \
    {$x < $outline_width - $edge_margin} {set x [expr {$x + $slot_pitch}]} {
  set taken 0
  foreach placed_x [dict values $places] {
    if {abs($placed_x - $x) < $slot_pitch - 0.001} {
      set taken 1
      break
    }
  }
  if {!$taken} { lappend free $x }
}
foreach name $west_group {
  if {![dict exists $directions $name]} continue
  if {![llength $free]} { error "no free place left for $name" }
  dict set places $name [lindex $free 0]
  set free [lrange $free 1 end]
}
foreach name [lreverse $east_group] {
  if {![dict exists $directions $name]} continue
  if {![llength $free]} { error "no free place left for $name" }
  dict set places $name [lindex $free end]
  set free [lrange $free 0 end-1]
}
foreach name [dict keys $directions] {
  if {![dict exists $places $name]} { error "port $name of $partition has no planned place" }
}
set order [lsort -command {apply {{a b} {
  upvar 1 places places
  expr {[dict get $places $a] < [dict get $places $b] ? -1 : 1}
}}} [dict keys $places]]

# Write the planned abstract
set lef [open $views_dir/$partition.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO $partition\n  FOREIGN $partition 0 0 ;\n  CLASS BLOCK ;\n  SIZE $outline_width BY $outline_height ;"

# Draw the signal pins on M5
set pin_layer [dict get $ring_planned_pins layer]
set pin_depth [dict get $ring_planned_pins depth]
set half_width [expr {[dict get $ring_planned_pins width] / 2}]
foreach name $order {
  set x [dict get $places $name]
  set lef_direction [dict get {input INPUT output OUTPUT inout INOUT} [dict get $directions $name]]
  puts $lef "  PIN $name\n    DIRECTION $lef_direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER $pin_layer ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - $half_width}] \
    [expr {$outline_height - $pin_depth}] [expr {$x + $half_width}] $outline_height]
  puts $lef "    END\n  END $name"
}

# Draw the supply straps across the outline
dict with ring_planned_supply {
  foreach net {VDD VSS} use {POWER GROUND} shift [list 0 $step] {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
    for {set y [expr {$offset + $shift}]} {$y + $width < $outline_height} {set y [expr {$y + $pitch}]} {
      puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $inset $y [expr {$outline_width - $inset}] \
        [expr {$y + $width}]]
    }
    puts $lef "    END\n  END $net"
  }
}

# Block M1 to M6 over the whole outline
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
  puts $lef "    LAYER $layer ;\n      RECT 0 0 $outline_width $outline_height ;"
}
puts $lef "  END\nEND $partition\n\nEND LIBRARY"
close $lef

# Write the planned timing view
# Every partition port is registered, so each input has a setup and hold
# check and each output a clock-to-output arc. The figures are estimates
# for a port flop with its buffer at SS under an ideal clock.
set setup_ps 60
set hold_ps 10
set clock_to_output_ps 110
set output_slew_ps 25
set lib [open $views_dir/$partition.lib w]
puts $lib "library (${partition}_planned) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  capacitive_load_unit (1,ff);
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;"
dict for {bus last} $buses {
  puts $lib "  type (${bus}_bits) {
    base_type : array;
    data_type : bit;
    bit_width : [expr {$last + 1}];
    bit_from : $last;
    bit_to : 0;
  }"
}
puts $lib "  cell ($partition) {\n    area : [expr {$outline_width * $outline_height}];\n    dont_touch : true;\n    dont_use : true;"

# Return the Liberty body of one port
proc port_body {direction} {
  global setup_ps hold_ps clock_to_output_ps output_slew_ps
  if {$direction eq "input"} {
    return "      direction : input;
      capacitance : 1.0;
      timing () {
        related_pin : \"clk\";
        timing_type : setup_rising;
        rise_constraint (scalar) { values (\"$setup_ps\"); }
        fall_constraint (scalar) { values (\"$setup_ps\"); }
      }
      timing () {
        related_pin : \"clk\";
        timing_type : hold_rising;
        rise_constraint (scalar) { values (\"$hold_ps\"); }
        fall_constraint (scalar) { values (\"$hold_ps\"); }
      }"
  }
  return "      direction : output;
      timing () {
        related_pin : \"clk\";
        timing_type : rising_edge;
        cell_rise (scalar) { values (\"$clock_to_output_ps\"); }
        cell_fall (scalar) { values (\"$clock_to_output_ps\"); }
        rise_transition (scalar) { values (\"$output_slew_ps\"); }
        fall_transition (scalar) { values (\"$output_slew_ps\"); }
      }"
}

puts $lib "    pin (clk) {\n      direction : input;\n      clock : true;\n      capacitance : 2.0;\n    }"
set written {clk}
foreach name $order {
  if {$name in $written} continue
  set direction [dict get $directions $name]
  if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
    if {$bus in $written} continue
    puts $lib "    bus ($bus) {\n      bus_type : ${bus}_bits;\n[port_body $direction]\n    }"
    lappend written $bus
  } else {
    puts $lib "    pin ($name) {\n[port_body $direction]\n    }"
    lappend written $name
  }
}
puts $lib "  }\n}"
close $lib
puts [format "wrote planned %s/%s.lef and .lib: %d pins on a %.2f x %.2f um outline, %d under their north ports" \
  $views_dir $partition [llength $order] $outline_width $outline_height \
  $aligned]
