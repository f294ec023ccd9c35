# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/$::env(MACRO).lef
read_def $::env(DEF)

# Hide the layers named in HIDDEN
# Display controls reach save_image only as its options, outside the GUI.
set options {}
foreach layer $::env(HIDDEN) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $::env(RESOLUTION) {*}$options $::env(PNG)
puts "wrote $::env(PNG)"
