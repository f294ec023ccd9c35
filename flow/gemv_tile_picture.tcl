# GEMV tile picture

set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/gemv_tile_settings.tcl

# Read the views and the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$abuf_master.lef
foreach partition $partitions {
  read_lef $views_dir/$partition.lef
}
read_def $::env(DEF)

# Show the cells, blocks and pins with the upper layers, or hide the layers
# named in HIDDEN
# Display controls reach save_image only as its options, outside the GUI.
set hidden {M1 M2 M3 M4 M5 M6}
if {[info exists ::env(HIDDEN)]} {
  set hidden $::env(HIDDEN)
}
set options {}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
set resolution 0.2
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(PNG)
puts "wrote $::env(PNG)"
