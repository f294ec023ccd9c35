# Hand-off views of one corner

source [file dirname [info script]]/common.tcl
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
read_corner_liberties [list $corner [dict get {slow SS typical TT fast FF} $corner]]
read_db $out_dir/8_final.odb

# Drop the driving cells from a copy of the constraints
# A timing model would count the clock port's driver into every arc.
set source_sdc [open $sdc_file]
set view_sdc_file $views_dir/${level}_$corner.views.sdc
set view_sdc [open $view_sdc_file w]
foreach line [split [read $source_sdc] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $view_sdc $line }
}
close $source_sdc
close $view_sdc
# Read the constraints between two reads of the extracted parasitics
# The first read lets the port budgets find the register at the mean clock
# arrival on real wires, and the second times the loads that the constraints set.
read_spef $out_dir/8_final.spef
set ::clock_tree_built 1
set sdc_file $view_sdc_file
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/8_final.spef

# Write the timing model of this corner
write_timing_model -library_name ${level}_$corner $views_dir/${level}_$corner.lib
puts [format "views %s %s: setup WNS %.1f ps, hold WNS %.1f ps, insertion delay %.1f ps" $level $corner \
  [worst_slack -max] [worst_slack -min] [mean_clock_arrival clk]]

# Write the abstract with the slow corner's views
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
}
