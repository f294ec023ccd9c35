# GEMV tile hand-off views of one corner

source [file dirname [info script]]/gemv_tile_setup.tcl
set corner $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set process [dict get {slow SS typical TT fast FF} $corner]
set suffix [string tolower $process]
read_corner_liberties [list $corner $process]
read_db $out_dir/8_final.odb

# Drop the driving cells from a copy of the constraints
# A timing model would count the input ports' driver into every arc.
set source_sdc [open $sdc_file]
set view_sdc_file $work_dir/gemv_tile_$suffix.views.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc

# Read the constraints between two reads of the extracted parasitics
# The first read lets the port budgets find the mean clock arrival on real
# wires, and the second times the loads that the constraints set.
read_spef $out_dir/8_final.spef
set ::clock_tree_built 1
set sdc_file $view_sdc_file
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/8_final.spef

# Write the timing model of this corner
set lib_file $handoff_dir/gemv_tile_$suffix.lib
write_timing_model -library_name gemv_tile_$suffix $lib_file

# Count the arcs written
set lib [open $lib_file]
set arcs [regexp -all {\ytiming\s*\(\s*\)\s*\{} [read $lib]]
close $lib
puts [format "handoff gemv_tile %s: setup WNS %.1f ps, hold WNS %.1f ps, %d timing arcs in %s" $process \
  [worst_slack -max] [worst_slack -min] $arcs $lib_file]

# Write the abstract in the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/gemv_tile.lef
}
