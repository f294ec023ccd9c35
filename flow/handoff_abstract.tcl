# GEMV tile hand-off abstract

source [file dirname [info script]]/gemv_tile_setup.tcl
read_corner_liberties {slow SS}
read_db $out_dir/8_final.odb
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/gemv_tile.lef
puts "handoff gemv_tile: wrote $::env(HANDOFF_DIR)/gemv_tile.lef"
