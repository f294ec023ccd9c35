# GEMV tile with lane parity and the lane error bits at 1.25 GHz: top-level sign-off

include = "signoff/gemv_tile_1250.limits.toml"
design = "designs/gemv_tile_1250.json"

# The top's run reads the partitions' layouts too, so its tools get twice the time
patience = 2

# Partition views: the hand-off views once the partitions are routed
[vars]
views = "build/g1250/build/views"

[files]
synth = "build/g1250/build/synth/gemv_tile/netlist.v"
def = "build/g1250/build/gemv_tile/8_final.def"
gds = "build/g1250/build/gemv_tile/8_final.gds"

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
gds = "build/g1250/build/mac_slice/8_final.gds"
lib = { slow = "$views/mac_slice_slow.lib", typical = "$views/mac_slice_typical.lib", fast = "$views/mac_slice_fast.lib" }
report = "build/signoff/mac_slice_1250/report.json"

[[macro]]
name = "ring_engine"
lef = "$views/ring_engine.lef"
gds = "build/g1250/build/ring_engine/8_final.gds"
lib = { slow = "$views/ring_engine_slow.lib", typical = "$views/ring_engine_typical.lib", fast = "$views/ring_engine_fast.lib" }
report = "build/signoff/ring_engine_1250/report.json"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gemv_tile_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gemv_tile_1250.shift.sdc"]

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

# Clock-domain crossings of the register port and the reset synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_core.ack_level", "u_reg_core.busy_level", "u_reg_port.request_level"]
reason = "the request, busy and acknowledge levels of the register-port handshake, each registered in its own domain and taken into the other through a two-flop synchronizer, as the specification's section Register port crossing describes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_we", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
reason = "the captured access is held stable from a full reg_clk period before the request level rises until the access ends, and the clk side copies it only on the start that follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.rdata_hold"]
reason = "the read data is loaded one clk period before the acknowledge level rises and held while it is high, and the reg_clk side takes it only when the synchronized acknowledge arrives"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-flop synchronizer on clk, as the specification's section Resets describes"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1", "u_reg_reset_sync.stage2"]
modes = ["func"]
reason = "the register-port reset is asserted asynchronously and released through a two-flop synchronizer on reg_clk, as the specification's section Resets describes"
