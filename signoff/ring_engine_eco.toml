# Ring engine with the lane parity ECO: partition sign-off

include = "signoff/ring_engine.limits.toml"
design = "designs/ring_engine_eco.json"

[files]
synth = "build/eco/synth/ring_engine/netlist.v"
def = "build/ring_engine_eco/8_final.def"
gds = "build/ring_engine_eco/8_final.gds"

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
reason = "the layout swaps every flop for a scan flop and stitches four chains, and the ECO appends its new flops to chain 2"

# Register-bus bits that no register uses, and the reserved header bits
[[allow]]
what = "unread_input"
names = ["rb_addr[0]", "rb_addr[1]"]
reason = "register addresses are word aligned, so address bits 1:0 select only a byte and are ignored, as the register map of the interface specification states"

[[allow]]
what = "unread_input"
names = ["rb_wdata[3]", "rb_wdata[4]", "rb_wdata[5]", "rb_wdata[6]", "rb_wdata[7]", "rb_wdata[8]", "rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "no writable field of the ring engine's registers lies above bit 2 (RING_RANK and RING_TAG are 3 bits, the drop and parity clears are bit 0, and a write to RING_PARITY_ERRORS clears it whatever its data), and the register map defines the other write-data bits as ignored"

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

# The frozen layout that the ECO starts from
# Sign-off reads the start as DEF, since its tools cannot read the layout
# database. The cells listed are the frozen read-data multiplexer of
# rdata_q[15:0], which only the replaced cones read.
[frozen]
start = "build/ring_engine/8_final.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_12369_", "_12370_", "_12375_", "_12383_", "_12387_", "_12389_", "_12390_", "_12392_", "_12395_", "_12396_", "_12401_", "_12402_", "_12403_", "_12404_", "_12405_", "_12408_", "_12409_", "_12412_", "_12413_", "_12417_", "_12418_", "_12421_", "_12425_", "_12429_", "_12432_", "_12435_", "_12438_", "_12440_", "_12441_"]
reason = "the ECO removes the frozen read-data multiplexer of rdata_q[15:0], whose cones it rebuilds from the patched netlist with RING_PARITY and RING_PARITY_ERRORS, and moves no other frozen cell"

# Size of the change
# The rebuilt cones hold 372 cells (21 flops and 351 gates), and a clock and
# a scan-enable buffer serve the new flops, which leaves 26 cells of the bound
# of 400 for the repair's buffers. The nets that the ECO connects, about
# 630 with the repair, and the neighbours that the router moves aside stay
# within a tenth of the 15,867 routed nets.
[[goal]]
figure = "cells_added"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 1600

[[goal]]
figure = "cells_removed"
max = 31

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
