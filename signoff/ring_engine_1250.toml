# Ring engine with lane parity and the lane error bits at 1.25 GHz: partition sign-off

include = "signoff/ring_engine_1250.limits.toml"
design = "designs/ring_engine_1250.json"

[files]
synth = "build/g1250/build/synth/ring_engine/netlist.v"
def = "build/g1250/build/ring_engine/8_final.def"
gds = "build/g1250/build/ring_engine/8_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ring_engine_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_engine_1250.shift.sdc"]

# Port budgets in both modes, derived in the specification's section Partition budgets at 1.25 GHz
[[timing.port]]
name = ["rst_n", "part_valid*", "part_data*", "rb_req", "rb_we", "rb_addr*", "rb_wdata*"]
input_ns = [0.030, 0.380]

[[timing.port]]
name = ["part_credit", "rb_ack", "rb_rdata*"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ring_in_valid", "ring_in_hdr*", "ring_in_data*", "ring_out_credit"]
input_ns = [-0.010, 0.410]

[[timing.port]]
name = ["ring_in_credit", "ring_out_valid", "ring_out_hdr*", "ring_out_data*"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "res_ready"
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["res_valid", "res_data*"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.540]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.510]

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

# Register-bus bits that no register uses, and the reserved header bits
[[allow]]
what = "unread_input"
names = ["rb_addr[0]", "rb_addr[1]"]
reason = "register addresses are word aligned, so address bits 1:0 select only a byte and are ignored, as the register map of the interface specification states"

[[allow]]
what = "unread_input"
names = ["rb_wdata[5]", "rb_wdata[6]", "rb_wdata[7]", "rb_wdata[8]", "rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "no writable field of the ring engine's registers lies above bit 4 (RING_RANK and RING_TAG are 3 bits, the drop clear and the parity error clear are bit 0, the lane error clears are bits 4:1, and a write to RING_PARITY_ERRORS clears it whatever its data), and the register map defines the other write-data bits as ignored"

[[allow]]
what = "constant_output"
names = ["ring_out_hdr[16]", "ring_out_hdr[17]", "ring_out_hdr[18]", "ring_out_hdr[19]"]
reason = "the ring engine sends the flit header's bits 19:16 as zero, as the interface specification defines, and reads them only on the ring-in link, where they carry the lanes' parity"

# Macros of the rest of the tile, for the testbench
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

