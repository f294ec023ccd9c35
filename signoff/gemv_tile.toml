# GEMV tile top-level sign-off

include = "signoff/gemv_tile.limits.toml"
design = "designs/gemv_tile.json"

# Partition views: the hand-off views once the partitions are routed
[vars]
views = "build/views"

[files]
synth = "build/synth/gemv_tile/netlist.v"
def = "build/gemv_tile/6_final.def"
gds = "build/gemv_tile/6_final.gds"

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "mac_slice"
lef = "$views/mac_slice.lef"
gds = "build/mac_slice/6_final.gds"
lib = { slow = "$views/mac_slice_slow.lib", typical = "$views/mac_slice_typical.lib", fast = "$views/mac_slice_fast.lib" }

[[macro]]
name = "ring_engine"
lef = "$views/ring_engine.lef"
gds = "build/ring_engine/6_final.gds"
lib = { slow = "$views/ring_engine_slow.lib", typical = "$views/ring_engine_typical.lib", fast = "$views/ring_engine_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemv_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_tile.shift.sdc"]

# Scan ports in the functional mode, and the functional budgets in shift mode
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.100]

[[timing.port]]
name = ["scan_in[23]", "scan_out[23]"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["wfill_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop of the top for a scan flop and stitches chains 20 to 23"
