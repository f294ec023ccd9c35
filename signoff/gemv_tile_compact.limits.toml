# GEMV tile top level, compact derivative: limits from the specification
kind = "block"
kit = "asap7"
cells = 5400                   # ceiling: twice the top's own 2,688 cells at first synthesis

[limits]
ir_drop_pct = 1.75             # this level's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0   # per instance, for IR analysis

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ring links
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# Weight fill and result
[[timing.port]]
name = "wfill_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Activation
[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

# Register port
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Neighbours' drivers and loads, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Throughput
[[goal]]
figure = "macs_per_column_cycle"
value = "bench_macs_per_cycle / bench_mac_columns"
min = 8.0

[[goal]]
figure = "bench_batch_tokens"
max = 4

[[goal]]
figure = "bench_ring_in_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_ring_out_flits_per_cycle"
min = 1.0

# Outline of the compact derivative: 60% of the released ECO design's 40,568 um2
# of cells and macros gives a core of 367.7 x 183.9 um and a die of about
# 373.1 x 186.6 um (69,600 um2)
[[goal]]
figure = "die_area_um2"
min = 69000
max = 70300
