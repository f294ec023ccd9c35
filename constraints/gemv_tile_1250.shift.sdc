# GEMV tile at 1.25 GHz, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock, asynchronous to clk, with every crossing bounded below
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The activation-buffer SRAMs have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan shift
# Hold scan_en and test_mode at 1, so that every scan flop takes SI, the clock
# gates pass every edge, and the reset synchronizers hand the reset to the pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Reserved header bits
# The ring engine drives ring_out_hdr[19:16] from ties, so its timing view has
# no arc to them. Hold them at 0, the value the interface defines, so that the
# outputs are known constants and not unclocked ends.
set_case_analysis 0 [get_pins {u_ring/ring_out_hdr[16] u_ring/ring_out_hdr[17] u_ring/ring_out_hdr[18] u_ring/ring_out_hdr[19]}]

# Neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Ring links
set ring_inputs [get_ports {ring_in_valid ring_in_hdr* ring_in_data* ring_out_credit}]
set_input_delay {*}$core -max 320 $ring_inputs
set_input_delay {*}$core -min 0 $ring_inputs
set ring_outputs [get_ports {ring_in_credit ring_out_valid ring_out_hdr* ring_out_data*}]
set_output_delay {*}$core -max 320 $ring_outputs
set_output_delay {*}$core -min 0 $ring_outputs

# Weight fill
set_input_delay {*}$core -max 400 [get_ports {wfill_valid wfill_data*}]
set_input_delay {*}$core -min 0 [get_ports {wfill_valid wfill_data*}]
set_output_delay {*}$core -max 400 [get_ports wfill_ready]
set_output_delay {*}$core -min 0 [get_ports wfill_ready]

# Activation
set_input_delay {*}$core -max 360 [get_ports {act_valid act_data*}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_data*}]
set_output_delay {*}$core -max 360 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# Result
set_input_delay {*}$core -max 400 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 400 [get_ports {res_valid res_data*}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data*}]

# Register port
set_input_delay {*}$register -max 2000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$register -min 0 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan, with chain 23 on reg_clk and the others on clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 300 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 300 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 2000 [get_ports {scan_in[23]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$register -max 2000 [get_ports {scan_out[23]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[23]}]

# Asynchronous resets
# Both resets are asserted asynchronously and released through a synchronizer,
# so their paths get a bound of one period of their own clock and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Register-port crossings
# The request level and the captured address, write flag and data cross from
# reg_clk to clk. The data are held a full reg_clk period before the request
# rises, so one clk period bounds both, and the synchronizer then settles.
set register_flops [all_registers -clock reg_clk]
set core_flops [all_registers -clock clk]
set_max_delay 800 -ignore_clock_latency -from $register_flops -to $core_flops
set_false_path -hold -from $register_flops -to $core_flops

# The acknowledge level and the read data cross from clk to reg_clk. The read
# data are loaded one clk period before the acknowledge rises, so one clk
# period bounds both.
set_max_delay 800 -ignore_clock_latency -from $core_flops -to $register_flops
set_false_path -hold -from $core_flops -to $register_flops
