# Synthesis

lassign $argv level out_dir sdc
set rtl_files [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir
set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, main flavour first, since the first library sets the units
foreach vt $::env(SYNTH_VT) {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                 AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}

# Read the macros and the hardened partitions last
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $::env(SYNTH_EXTRA_LIBS) {
  read_liberty $lib
}

# Bar the cells without a scan twin and the weak sizes
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQ* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register of the RTL, stored in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with the partitions of the top as black boxes
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $level {*}$rtl_files

# Name the resets and read the functional constraints
set_reset_inputs $::env(SYNTH_RESETS)
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock arrival, so the ports
# must not pay for the clock tree that synthesis would otherwise estimate.
set_clock_latency 0 [all_clocks]

# Build, keeping the inner stages for the equivalence checker
synthesize -stages $out_dir/stages

# Write the netlist and its reports
write_netlist $out_dir/netlist.v
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
