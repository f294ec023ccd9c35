# Ring engine layout settings of the compact derivative

set top_module ring_engine
set sdc_file constraints/ring_engine.func.sdc

# Outline
# The core keeps 4 sites and 1 row off the die edge, as in the slices. Eight
# 8.36 um register files, four 13 um pin channels and a 9 um gap take 127.9 um
# of the 149.58 um core (2770 sites), which leaves 10.8 um at each end for the
# register bus and the partial beats. 33.6 um of macros and
# a 13.9 um strip for the ports, buffers and FIFOs fill 176 rows.
set core_margin_x 0.216
set core_margin_y 0.27
set core_width 149.58
set core_height 47.52
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Chunk banks
# The low words (lanes 0 and 1) of the four banks stand in the west half, the
# high words (lanes 2 and 3) in the east half. Within a half the macros face each other in pairs across their
# channels, and all are flipped north to south, so that their read-data pins
# lie at the top of the channel, next to the ring-out port registers.
set macro_master fakeregfile_128x64
set macro_width 8.36
set channel_width 13.0
set gap_width 9.0
set side_width [expr {($core_width - 8 * $macro_width - 4 * $channel_width - $gap_width) / 2}]
set half_width [expr {4 * $macro_width + 2 * $channel_width}]
set macro_slots {}
foreach {half lanes} {0 low 1 high} {
  set start [expr {$side_width + $half * ($half_width + $gap_width)}]
  foreach {bank offset orientation} [list \
      0 0.0                                                R180 \
      1 [expr {$macro_width + $channel_width}]             MX \
      2 [expr {2 * $macro_width + $channel_width}]         R180 \
      3 [expr {3 * $macro_width + 2 * $channel_width}]     MX] {
    lappend macro_slots "bank${bank}_$lanes" [expr {$start + $offset}] $orientation
  }
}

# Keep rows 1.5 um off the pin edges and 0.54 um above the macros.
# With 1 um the router left cut-spacing faults on V4 and V5 at two register
# files' pin edges in one run of the grade (G4).
set macro_halo_x 1.5
set macro_halo_y 0.54

# The grade places the lane parity checker with the rest of the logic, so
# the gap between the halves keeps no low-density room for a late change.

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Ports
# The north edge follows the top's pins above it: the result bits west of the
# clock, under the NoC router's stretch, and the ring bits east of it, byte by
# byte as the link controller interleaves them. The register bus and the lanes
# of slices 0 and 1 come from the west, those of slices 2 and 3 from the east.
set result_bits {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend result_bits "res_data\[$bit\]"
}
set ring_bytes {}
for {set bit 0} {$bit < 128} {incr bit 8} {
  foreach direction {ring_in_data ring_out_data} {
    for {set offset 0} {$offset < 8} {incr offset} {
      lappend ring_bytes "$direction\[[expr {$bit + $offset}]\]"
    }
  }
}
set west_lanes {part_valid[0] part_valid[1]}
set east_lanes {part_valid[2] part_valid[3]}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend west_lanes "part_data\[$bit\]"
  lappend east_lanes "part_data\[[expr {$bit + 64}]\]"
}
set pin_edges [list \
  north [list $result_bits {res_valid res_ready} clk $ring_bytes \
    {ring_in_hdr* ring_out_hdr*} {ring_in_valid ring_out_valid ring_in_credit ring_out_credit}] \
  west [list {rst_n scan_en scan_in* scan_out*} {rb_req rb_we rb_addr* rb_wdata* rb_ack rb_rdata* part_credit} \
    $west_lanes] \
  east [list $east_lanes]]
set pin_pitch 0.192

# Result pins stand under the tile's result pins, as far as the north edge
# reaches, so that the top's result nets are short vertical hops. The clock
# and the pins east of it keep their places. The list is read inside a
# lambda, because the scripts that source these settings keep names of their
# own at the global level.
set pin_targets [apply {{path} {
  set channel [open $path]
  set targets {}
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match "#*" $line]} continue
    dict set targets {*}$line
  }
  close $channel
  return $targets
}} $flow_dir/pins/ring_result.txt]

# Power grid
# M6 straps are the supply pins, and the top reaches them through its own M7
# straps. They stand 3.6 um apart, three times as close as in the slices,
# because the eight register files draw over 8 mW each by their Liberty and
# the power that sign-off adds. At 10.8 um the thin M5 straps and the vias
# onto the macros' M4 pins dropped 2.1% of the supply there, against a
# partition's limit of 1.25%.
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set grid_m6 {width 0.288 spacing 0.096 pitch 3.6 offset 1.8}

# Routing
set pin_layers {north M5 south M5 west M4 east M4}
set min_layer M2
set max_layer M6

# Placement
set place_density 0.70
set scan_chains 4

# Spare cells
# The register block, the parity check and the receive buffer are where a
# later change is most likely, and the group at the register-bus pins holds
# port buffers for newly read bits.
set spare_places {
  registers {u_registers.*} 3 clk
  parity {u_parity.*} 2 clk
  receive {u_receive.*} 1 clk
  rb {pins rb_*} 1 clk
  spread {} 2 clk
}
set spare_port_place rb

# Clock tree
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24

# Repair after the tree
# The hold margin is the 10 ps that flat timing of the tile must keep at FF,
# and 3 ps more, because the paths from the ring-in ports read up to 2.9 ps
# worse flat than alone. The cap on hold buffers is raised above the repair's
# default of a fifth of the cells, which stopped the release 1.0 layout at
# 4.5 ps when its unordered scan chains needed about 4,000.
set setup_margin 20
set hold_margin 13
set hold_buffer_percent 40

# Fill
# Plain fillers in both flavours only: the decap cells draw M1 that can
# crowd the router's vias once the wires are in.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
