# Hand-off parasitics of one level

set platform $::env(PLATFORM_DIR)
set def_file $::env(HANDOFF_DEF)
set spef_file $::env(HANDOFF_SPEF)

# Read the technology, the cells, the memories and the partitions' abstracts
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
  read_lef $platform/lef/$memory.lef
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $def_file

# Give the cuts the kit's via resistances
# The technology LEF has none. The kit's RC file gives them in kilohms for
# the estimates before routing, and extraction takes ohms from the layers.
set rc_file [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $rc_file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000}]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} { error "$platform/setRC.tcl gives no via resistance" }

# Extract with the kit's one set of rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef_file
puts "handoff parasitics: $def_file to $spef_file, $cuts cut layers with the kit's via resistance"
