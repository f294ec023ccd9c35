# MAC slice layout settings of the compact derivative

set top_module mac_slice
set sdc_file constraints/mac_slice.func.sdc

# Outline
# The core keeps 4 sites and 1 row off the die edge, so that only the M6
# straps become supply pins. Four 16.72 um SRAMs and two pin channels of
# 9.81 um fill its 1602 sites of 0.054 um, and 84 um of SRAM with 37.2 um
# for the MAC array above fill its 451 rows of 0.27 um, as the
# specification's section Compact derivative floorplan derives.
set core_margin_x 0.216
set core_margin_y 0.27
set core_width 86.508
set core_height 121.77
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Weight SRAMs
# Each pair faces its own channel: the even SRAM is mirrored, so that its pins
# look east, and the odd SRAM keeps its pins on the west edge. The two pairs
# stand back to back in the middle, where neither has pins. Places count
# from the core's lower left corner.
set macro_master fakeram_256x128
set macro_width 16.72
set channel_width [expr {($core_width - 4 * $macro_width) / 2}]
set macro_slots [list \
  wmem_even0 0.0                                             MY \
  wmem_odd0  [expr {$macro_width + $channel_width}]          R0 \
  wmem_even1 [expr {2 * $macro_width + $channel_width}]      MY \
  wmem_odd1  [expr {$core_width - $macro_width}]             R0]

# Keep rows 1 um off the pin edges and 0.54 um above the SRAMs.
set macro_halo_x 1.0
set macro_halo_y 0.54

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Ports
# All ports are on the north edge, west to east in the order of the groups.
# The command comes from the sequencer in the west of the band, the fill from
# the strip's centre stage, and the partials go east to the ring engine. The
# clock enters at the middle, between the halves of the fill data.
set fill_low {}
set fill_high {}
for {set bit 0} {$bit < 128} {incr bit} {
  lappend fill_low "wfill_data\[$bit\]"
  lappend fill_high "wfill_data\[[expr {$bit + 128}]\]"
}
set pin_edges [list north [list \
  {scan_en scan_in*} \
  {rst_n cmd_valid cmd_first cmd_last cmd_pair cmd_addr* cmd_act0* cmd_act1*} \
  [concat {wfill_valid wfill_pair wfill_addr*} $fill_low] \
  clk \
  $fill_high \
  {part_valid part_data* scan_out*}]]
set pin_pitch 0.192

# Power grid
# M6 straps are the supply pins, 10.8 um apart, and the top reaches them
# through its own M7 straps. The first pair stands 1.35 um above the core's
# floor, so that the last one is 1.3 um below its top: at the released
# 5.4 um the top 9 um of the MAC area hung on one pair, and sign-off read
# 1.30% of drop on VDD and 1.43% on VSS there (run C1), against 1.25%.
set grid_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 2.7}
set grid_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 1.35}

# Routing
set pin_layers {north M5 south M5 west M4 east M4}
set min_layer M2
set max_layer M6

# Placement
set place_density 0.70
set scan_chains 4

# Spare cells
# The command and fill control are where a later change is most likely.
set spare_places {
  command {cmd_* beat* read_valid* weight_valid*} 3 clk
  fill {wfill_addr_q* wfill_valid_q* wfill_pair_q*} 3 clk
  spread {} 5 clk
}
set spare_port_place {}

# Clock tree
# The strong clock buffers stand at least 3 um in from a row end at a macro,
# so that the straps on the row's other side are near.
set clock_buffer_row_end_keepout 3.0
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24

# Repair after the tree
# The hold margin is the 10 ps that flat timing of the tile must keep at FF.
# Flat timing reads a slice's own paths as alone, and the paths into it
# 9.5 ps better or more, so nothing is added.
set setup_margin 20
set hold_margin 10

# Hold margin of the repair on the routed and extracted layout
# Sign-off's extraction read the slice's hold at FF 2.4 ps worse than the
# flow's in grade run G8 (+7.7 against +10.1 ps), so the last repair aims 3 ps
# higher than the earlier ones.
set routed_hold_margin 13
set hold_buffer_percent 40

# Fill
# Plain fillers in both flavours only: the decap cells draw M1 that can
# crowd the router's vias once the wires are in.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
