# Ring engine at 1.25 GHz, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The chunk-bank register files have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Scan shift
# Hold scan_en at 1, so that every scan flop takes SI and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# Neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, partials and register bus from the top's and the slices' registers
set register_inputs [get_ports {rst_n part_valid* part_data* rb_req rb_we rb_addr* rb_wdata*}]
set_input_delay {*}$outside -max 380 $register_inputs
set_input_delay {*}$outside -min 30 $register_inputs
set register_outputs [get_ports {part_credit rb_ack rb_rdata*}]
set_output_delay {*}$outside -max 320 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# Ring links, straight from the top's pins
# The earliest ring input counts 10 ps before the mean arrival, so that the ring
# engine pads its own ring-in hold paths. At 0 ps the top's hold buffers for
# these ports filled the strip's north-east corner, whose route then failed
# (run K2).
set ring_inputs [get_ports {ring_in_valid ring_in_hdr* ring_in_data* ring_out_credit}]
set_input_delay {*}$outside -max 410 $ring_inputs
set_input_delay {*}$outside -min -10 $ring_inputs
set ring_outputs [get_ports {ring_in_credit ring_out_valid ring_out_hdr* ring_out_data*}]
set_output_delay {*}$outside -max 480 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Result, straight from the top's pins
set_input_delay {*}$outside -max 480 [get_ports res_ready]
set_input_delay {*}$outside -min 0 [get_ports res_ready]
set_output_delay {*}$outside -max 560 [get_ports {res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {res_valid res_data*}]

# Scan
set_input_delay {*}$outside -max 540 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 510 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
