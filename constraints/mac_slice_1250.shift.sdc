# MAC slice at 1.25 GHz, scan shift mode

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The weight SRAMs have a typical view only, so they take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Scan shift
# Hold scan_en at 1, so that every scan flop takes SI and the clock gates pass every edge.
set_case_analysis 1 [get_ports scan_en]

# Neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, command and weight fill from the top's registers
set top_inputs [get_ports {rst_n cmd_* wfill_*}]
set_input_delay {*}$outside -max 600 $top_inputs
set_input_delay {*}$outside -min 30 $top_inputs

# Partials to the ring engine
set_output_delay {*}$outside -max 290 [get_ports part_*]
set_output_delay {*}$outside -min 0 [get_ports part_*]

# Scan
set_input_delay {*}$outside -max 610 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 640 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
