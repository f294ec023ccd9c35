# Hand-off timing of one level, mode and corner

set folder $::env(HANDOFF_DIR)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set suffix [string tolower $corner]

# Read the kit's cells of every threshold and the memories
# The memories have one typical view, which serves every corner.
set lib_dir $::env(HANDOFF_LIBERTY)
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_liberty $lib_dir/$memory.lib
}

# Read the partitions' models for the top
if {$level eq "gemv_tile"} {
  foreach partition {mac_slice ring_engine} {
    read_liberty $folder/${partition}_$suffix.lib
  }
}

# Link the level and read its parasitics and constraints
read_verilog $folder/$level.v
link_design $level
read_spef $folder/$level.spef
read_sdc $::env(HANDOFF_SDC)

# Report the worst slacks, the reference pins' clock arrivals and the paths
report_units
report_worst_slack -max -digits 6
report_worst_slack -min -digits 6
foreach {role clock pin} $::env(HANDOFF_PINS) {
  puts "reference $role $clock $pin"
  report_arrival -digits 6 [get_pins $pin]
}
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
