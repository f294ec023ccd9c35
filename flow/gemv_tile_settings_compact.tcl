# GEMV tile layout settings of the compact derivative

set top_module gemv_tile
set sdc_file constraints/gemv_tile.func.sdc
set netlist build/synth/gemv_tile/netlist.v
set out_dir build/gemv_tile

# Partition views
# The routed partitions' hand-off views, or the development views in
# $out_dir/dev_views before the partitions are routed
set views_dir build/views
if {[info exists ::env(GEMV_TILE_VIEWS)]} { set views_dir $::env(GEMV_TILE_VIEWS) }
set partitions {mac_slice ring_engine}

# Planned ring engine, for its development view only
# 136 x 48 um from the specification's floorplan, rounded up to 2,520 sites
# and 178 rows. Its pins and M6 supply straps copy the slice's abstract:
# M5 pins 0.084 um deep on the north edge, straps 0.288 um wide at 10.8 um
# with VSS 0.384 um above VDD.
set ring_planned_size {136.08 48.06}
set ring_planned_pins {layer M5 depth 0.084 width 0.024}
set ring_planned_supply {layer M6 width 0.288 step 0.384 pitch 10.8 offset 5.91 inset 0.216}

# Outline
# The derivative's outline, from the specification's section Compact
# derivative floorplan: 6,810 sites of 0.054 um by 686 rows of 0.27 um make
# the core 367.74 x 185.22 um, and the released margins of 2.70 um west and
# east and 1.35 um north and south keep the die 373.14 x 187.92 um
# (70,121 um2). The height puts the band's floor on the ring engine's
# 2.16 um grid with the released 6.75 um strip above it and a 8.1 um
# channel under it, and gives each slice 451 rows.
set core_margin_x 2.70
set core_margin_y 1.35
set core_width 367.74
set core_height 185.22
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

# Partitions
# Slices stand west to east in the order of their names with 5 um plain
# channels, and the ring engine at the centre of the north band. The strip
# above the band is 7 um, not the 10 um of the plan, and the channel above
# the slices gets the other 3 um. With 10 and 4.6 um the global route
# overflowed that channel, whose buffers carry the fill broadcast under
# u_ring, while 7 um of strip stays under half full. A partition's origin
# sits on a 0.432 um grid, the least common multiple of the 0.054 um site
# and the 0.048 um M5 pitch, so that its north pins fall on the top's M5
# tracks.
set slice_master mac_slice
set ring_master ring_engine
set slice_channel 5.0
set strip_height 7.0
set block_grid 0.432

# The ring engine also has M4 pins on its west and east edges, so its origin
# sits on a 2.16 um grid in y, the least common multiple of the 0.27 um row
# and the 0.048 um M4 pitch. Off that grid the router finds no access to
# them. The nearest grid line leaves a strip of 6.75 um.
set ring_grid_y 2.16

# Activation buffer
# The two SRAMs face each other across a 13.05 um pin channel, the same as
# in a slice, at the east end of the west region and level with the band's
# floor. The 5 um gap to u_ring matches the slice channels.
set abuf_master fakeram_256x64
set abuf_west *u_abuf0*
set abuf_east *u_abuf1*
set abuf_channel 13.05
set abuf_ring_gap 5.0

# Rows and taps
# Rows keep 1 um off macro pin edges and 0.54 um (two rows) above and below.
set macro_halo_x 1.0
set macro_halo_y 0.54
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Top strip
# The fill and activation port registers, with their clock gates and ready
# flops, go into the strip. The fill stage that drives both broadcast buses
# gets a box of its own at the centre, sized from its cells at the density
# below. The fill counters stay free, because the strip has no room for
# their logic.
# The broadcast buses drop from the fill stage on M7 over u_ring into the
# channel above the slices. At 35% the box was 42 um wide, and the drops
# crowded the channel at its two ends, where the detailed route left 515
# to 749 violations. At 12% the box spans 121 um, most of u_ring, and the
# drops spread along the channel.
set strip_members {u_fill_path.port_* u_fill_path.u_port_gate.* u_fill_path.wfill_ready*
                   u_act_buffer.port_* u_act_buffer.u_port_gate.* u_act_buffer.act_ready*}
set centre_members {u_fill_path.slice_* u_fill_path.u_centre_gate.*}
set centre_density 0.12

# Pins
# Orders come from the pin-order tables, north west to east and west north
# to south. M5 pins skip places under the top's M5 supply straps.
set pin_orders {north flow/pins/north.txt west flow/pins/west.txt}
set pin_layers {north M5 west M4}
set pin_pitch 0.192
set pin_strap_clearance 0.072

# Routing
set min_layer M2
set max_layer M7
set m2_adjustment 0.3

# Power grid
# Top cells: M1 and M2 rails, M5 and M6 straps in the top regions only
# (the partitions block M1 to M6), and M7 straps over the whole core. M8
# and M9 carry no signal, so they are laid out for the partitions' feed.
# The sign-off drop analysis feeds each partition's whole current into the
# middle of each of its M6 supply pin shapes, so the ring engine's 72 mW
# arrive at 13 points a net, 7.9 mA each, on 0.288 um pins of 1.3 ohm a
# micron. Under M7 straps at 10.8 um and M8 and M9 at 10.8 and 21.6 um that
# point sagged by 6.5% (VDD) and 5.4% (VSS) in run R21. Each partition so
# gets a feed column over the middle of its pins: M7 straps of 0.544 um at
# 0.64 um alternating VDD and VSS, a narrow M8 row over each pin row, and
# M9 straps stacked over the M7 straps, so that the current climbs from
# the pin to the supply pins without running sideways. The columns'
# M9 straps are supply pins like the others. Elsewhere M8 gets wide rows
# between the pin rows and M9 pairs at 21.6 um, clear of the columns.
# Widths and gaps keep to the ASAP7 technology LEF: M8 and M9 below
# 0.5 um wide need 0.04 um, 1.6 um wide straps 1.0 um (spacing table),
# M7 straps of 0.544 um 0.072 um.
set grid_m5 {width 0.12 spacing 0.072 pitch 10.8 offset 2.7}
set grid_m6 {width 0.288 spacing 0.096 pitch 10.8 offset 5.4}
set grid_m7 {width 0.288 spacing 0.096 pitch 10.8 offset 2.7}
# Anchors to the die's centre
# Every north pin keeps its released offset from clk, which stands on the M5
# track nearest the middle of the north edge. The pin rule skips places under
# the M5 straps and beside the ring engine's edges, so the straps and the
# ring engine's origin keep their released offsets from clk too, instead of
# starting 2.7 um from the west core edge and snapping to the 0.432 um grid
# as in the released top. The M7 straps move with them, so that those over
# the ring engine stand where they stood. The offsets below are worked out
# from the released outline by the set-up's procedures. The M7 straps that
# a partition's own grid lays count from its origin, so they keep the
# released offset.
set released_die_width 397.44
set released_core_margin_x 2.70
set released_grid_offset 2.7
set grid_m5_sram {width 0.12 spacing 0.072 pitch 2.16 offset 0.54}
# Over the slices the M7 straps stand at 0.544 um and 5.4 um, laid so that
# one pair sits astride the middle of the pins; no top signal needs M7 over
# a slice. Over the ring engine the 10.8 um straps stay, since the fill
# broadcast drops on M7 over it, and the feed column is added.
set grid_m7_slice {width 0.544 spacing 0.096 pitch 5.4}
# Feed column: sets of a VDD and a VSS strap at this pitch, the first VDD
# strap this far left of the pin middle
set feed_sets 3
set feed_pitch 1.28
set feed_start -1.6
set feed_m7_width 0.544
set feed_m9_width 0.48
# M8 rows over a pin pair: VSS 0.384 um below VDD in both partitions; each
# row is 0.48 um wide and 0.32 um of it lies away from the other net's row
set pin_pair_step 0.384
set row_m8_width 0.48
set row_m8_overhang 0.32
# Wide M8 rows and M9 pairs
set wide_width 1.6
set wide_space 1.0
set grid_m9 {pitch 21.6 offset 6.4}

# Via cut pitches that the ASAP7 rule deck needs above M6
set cut_pitch_m6_m7 0.078
set cut_pitch_m7_m8 0.078
set cut_pitch_m8_m9 0.114

# M8 and M9 resistance, which the platform leaves at zero, from the
# extraction rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# Placement
set place_density 0.60

# Ports
# Every port that switches gets an LVT buffer, which repair sizes later.
set port_buffer BUFx2_ASAP7_75t_L

# Partition budgets
# The port budgets of the partitions' own constraints, in ps from the mean
# clock arrival at the partition's registers: ports, direction, latest,
# earliest. The top's layout holds every partition pin to them once the
# tree is built. An output's latest time is its external delay, which
# includes the setup uncertainty of the constraints. Inputs straight from
# tile pins (ring and result links, scan) have no earliest time here: their
# earliest arrival counts from the tile's port reference, which the top
# picks among its own registers and macros and flat timing among all
# registers, and held to an earliest time the top's repair padded them by
# up to 120 ps at SS (run C3). Their views keep the hold checks.
set partition_budgets {
  mac_slice {
    {rst_n cmd_* wfill_*} input 570 30
    {scan_en} input 480 view
    {scan_in*} input 650 view
    {part_*} output 450 -
    {scan_out*} output 650 -
  }
  ring_engine {
    {rst_n part_valid* part_data* rb_req rb_we rb_addr* rb_wdata*} input 470 30
    {ring_in_valid ring_in_hdr* ring_in_data* ring_out_credit} input 460 view
    {res_ready} input 520 view
    {scan_en} input 370 view
    {scan_in*} input 520 view
    {part_credit rb_ack rb_rdata*} output 320 -
    {ring_in_credit ring_out_valid ring_out_hdr* ring_out_data*} output 440 -
    {res_valid res_data*} output 520 -
    {scan_out*} output 470 -
  }
}
set budget_uncertainty 27

# Clock tree
# The tree drives each partition's clock pin early by the latency of its
# view, so the registers on both sides of a partition port meet. The cells
# and clusters are the partitions' own.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24

# Repair after the tree
# The hold margin covers the few picoseconds by which the input ports'
# paths read worse once the routes are extracted, and the top's paths read
# worse again in flat timing with the partitions' own clock trees: at a
# margin of 10 ps the routed top held +3.3 ps at FF alone and +0.7 ps flat.
set setup_margin 20
set hold_margin 15
# Hold margin of the repair on the routed and extracted layout: the 10 ps
# that flat timing must keep at FF, and 7 ps more, because flat timing takes
# the port budgets' reference from the mean clock arrival of every register
# and reads the top's port paths up to 6.5 ps worse
set eco_hold_margin 17

# Hold cells
# An input port's hold check starts at a register near the mean clock
# arrival, early by its 5% derate, and ends at a port register late by its
# own, about 35 ps apart at SS with the top's latency of some 340 ps. Every
# input so needs that much delay, and plain buffers took 1,400 cells a
# repair, crowding the strip. The LVT delay cells, which the bar on weak
# sizes would keep out, give the same delay with a third of the cells.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Fill
# Plain fillers only, as in the partitions: the decap cells draw M1 that
# can crowd the router's vias.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
