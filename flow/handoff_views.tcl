# GEMV tile hand-off timing model of one corner

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set process [dict get {slow SS typical TT fast FF} $corner]
set suffix [string tolower $process]

# Read the kit's cells of every threshold and the memories
# The memories have one typical view, which serves every corner.
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $process]
  }
}
set macros {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Link the tile flat from the folder's netlists
# The model is written from every level's netlist and the folder's own
# parasitics. Written from the top with the partitions' views and the
# router's extraction, its arcs were up to 21 ps off flat timing.
# The fill and tap cells have no Liberty view and no connection, so copies
# of the netlists without them are read.
set levels {mac_slice ring_engine gemv_tile}
set masters {}
foreach level $levels {
  set source [open $handoff_dir/$level.v]
  set copy [open $work_dir/$level.$suffix.v w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*\S+\s+\S+\s*\(\);\s*$} $line]} continue
    if {[regexp {^\s*([A-Za-z_]\w*)\s+\S+\s*\(} $line -> master] && $master ne "module"} {
      dict set masters $master 1
    }
    puts $copy $line
  }
  close $source
  close $copy
  read_verilog $work_dir/$level.$suffix.v
}
link_design gemv_tile

# Stop on a cell that no Liberty file gives, which would link as a black box
foreach master [dict keys $masters] {
  if {$master ni $levels && [llength [get_lib_cells -quiet */$master]] == 0} {
    error "gemv_tile does not link flat: $master is in no Liberty file read"
  }
}

# Read the parasitics of the top and of each partition copy
read_spef $handoff_dir/gemv_tile.spef
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  read_spef -path $copy $handoff_dir/mac_slice.spef
}
read_spef -path u_ring $handoff_dir/ring_engine.spef

# Drop the driving cells from a copy of the resolved constraints
# A timing model would count the input ports' driver into every arc.
set source_sdc [open $handoff_dir/gemv_tile.func.sdc]
set view_sdc_file $work_dir/gemv_tile_$suffix.views.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc
read_sdc $view_sdc_file

# Derate every memory by 10%
# The top's constraints name only the activation buffer's SRAMs. The
# partitions' memories also have a typical view only, and their own
# levels' constraints give them the same 10%.
foreach macro $macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Write the timing model of this corner
set lib_file $handoff_dir/gemv_tile_$suffix.lib
write_timing_model -library_name gemv_tile_$suffix -cell_name gemv_tile $lib_file

# Add the supply pins
# The flat link has no supply nets, so the writer leaves out the pg_pin
# groups and voltage maps that a model written from the top's database has.
# They are added as those models hold them, to match VDD and VSS of the
# abstract.
set lib [open $lib_file]
set text [read $lib]
close $lib
if {![regexp {\ynom_voltage\s*:\s*([\d.]+)\s*;\n} $text -> voltage]} { error "$lib_file has no nom_voltage" }
if {![string match "*voltage_map*" $text]} {
  regsub {(\ynom_voltage\s*:[^\n]*\n)} $text "\\1\n  voltage_map(\"VDD\", $voltage);\n  voltage_map(\"VSS\", 0.00);\n" text
}
if {![string match "*pg_pin*" $text]} {
  set supplies ""
  foreach {net type} {VDD primary_power VSS primary_ground} {
    append supplies "    pg_pin(\"$net\") \{\n      pg_type : $type;\n      voltage_name : \"$net\";\n    \}\n"
  }
  if {![regsub {(\ytiming_model_type\s*:[^\n]*\n)} $text "\\1$supplies" text]} {
    error "$lib_file has no timing_model_type line to put the supply pins after"
  }
}
set lib [open $lib_file w]
puts -nonewline $lib $text
close $lib

# Count the arcs written
set arcs [regexp -all {\ytiming\s*\(\s*\)\s*\{} $text]
puts [format "handoff gemv_tile %s: setup WNS %.1f ps, hold WNS %.1f ps, %d timing arcs in %s" $process \
  [worst_slack -max] [worst_slack -min] $arcs $lib_file]
