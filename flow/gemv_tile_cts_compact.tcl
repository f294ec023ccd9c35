# GEMV tile clock tree of the compact derivative, with the scan chains ordered by leaf

source [file dirname [info script]]/gemv_tile_setup.tcl
read_corner_liberties {slow SS fast FF}
read_db $out_dir/4_place.odb
read_constraints

# Buffer every port
# The clock ports keep their own nets, since the trees start there.
buffer_ports -buffer_cell $port_buffer
join_regions

# Build the trees
# The tree balances each partition's clock pin by the clock-tree-path
# latency of its view, and the SRAMs with the registers.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size {*}$::env(CTS_OPTIONS)
report_cts

# Connect and legalize the tree's buffers
global_connect
join_regions
detailed_placement

# Keep the spare flops on leaves that clock flops only
source $flow_dir/spare_leaves.tcl

# Order the scan chains by clock leaf
# Chains 20 to 22 are on clk and 23 on reg_clk. A hop between two leaf nets
# carries the skew of both branches and needs hold buffers.
set scan_chain_ids {20 21 22 23}
source $flow_dir/scan_order.tcl

# Time against the built tree
# The constraints are read again so that the port budgets count from a
# register at the mean clock arrival, which needs the tree.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
hold_partition_budgets
puts "after the tree: [report_corners 5_cts_built]"

# Repair slew and load, then setup
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# Repair hold at both corners
repair_hold
join_regions
detailed_placement
check_placement
global_connect
check_setup -verbose

# Report the clocks of the partitions and of the top
estimate_parasitics -placement
hold_partition_budgets
foreach corner {slow fast} {
  set latency($corner) [mean_clock_arrival clk $corner]
}
set offset [report_partition_clocks 5_cts]
puts [format "insertion delay of gemv_tile: %.1f ps at SS, %.1f ps at FF" $latency(slow) $latency(fast)]
puts [format "partition registers: at most %.1f ps from the top's port registers" $offset]
puts "clock tree gemv_tile: [report_corners 5_cts]"

write_db $out_dir/5_cts.odb
