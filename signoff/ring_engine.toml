# Ring engine partition sign-off

include = "signoff/ring_engine.limits.toml"
design = "designs/ring_engine.json"

[files]
synth = "build/synth/ring_engine/netlist.v"
def = "build/ring_engine/6_final.def"
gds = "build/ring_engine/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ring_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_engine.shift.sdc"]

# Port budgets in both modes, derived in the specification's section Partition budgets
[[timing.port]]
name = ["rst_n", "part_valid*", "part_data*", "part_credit", "rb_*"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "res_*"
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.430]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]

# The top's drivers and loads, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches four chains"

# Macros of the rest of the tile, for the testbench
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
