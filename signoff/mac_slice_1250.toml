# MAC slice partition at 1.25 GHz: sign-off

include = "signoff/mac_slice_1250.limits.toml"
design = "designs/mac_slice_1250.json"

[files]
synth = "build/g1250/build/synth/mac_slice/netlist.v"
def = "build/g1250/build/mac_slice/8_final.def"
gds = "build/g1250/build/mac_slice/8_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/mac_slice_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mac_slice_1250.shift.sdc"]

# Port budgets in both modes, derived in the specification's section Partition budgets at 1.25 GHz
[[timing.port]]
name = ["rst_n", "cmd_*", "wfill_*"]
input_ns = [0.030, 0.600]

[[timing.port]]
name = "part_*"
output_ns = [0.0, 0.290]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.420]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.610]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.640]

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
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]
