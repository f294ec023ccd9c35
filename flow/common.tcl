# Layout set-up

set level $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set out_dir $::env(LEVEL_DIR)
set flow_dir [file dirname [info script]]
set_thread_count $::env(THREADS)
source $flow_dir/$level.tcl

# Bar the cells without a scan twin and the weak sizes
set dont_use_cells {DFFHQx4_ASAP7_75t_* DFFLQ* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# Read the technology, the cells and the macros
proc read_lefs {} {
  global platform macro_master
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/$macro_master.lef
}

# Read the slow corner, LVT and SLVT
proc read_liberties {} {
  global platform macro_master
  set lib_dir $platform/lib/NLDM
  foreach vt {LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
  }
  read_liberty $lib_dir/$macro_master.lib
}

# Read the constraints and the wire model
# A constraint that names nothing stops the stage, since sign-off would fail it.
proc read_constraints {} {
  global sdc_file platform dont_use_cells
  with_output_to_variable messages { read_sdc $sdc_file }
  puts -nonewline $messages
  if {[string match "*not found*" $messages]} {
    error "$sdc_file names objects that the design lacks"
  }
  source $platform/setRC.tcl
  set_dont_use [get_lib_cells $dont_use_cells]
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
proc check_constraints {} {
  with_output_to_variable messages { check_setup -verbose }
  if {$messages ne ""} {
    puts $messages
    error "the constraints leave gaps"
  }
  puts "constraints: no unconstrained endpoint, unclocked register or loop"
}

# Report the worst slack and the path behind it
proc report_stage {stage} {
  global out_dir
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $out_dir/$stage.timing.rpt
  report_design_area
}

# Read the cells and the macros at the corners given as name and process
# pairs (slow SS, fast FF). The macros have one view, which serves every corner.
proc read_corner_liberties {corners} {
  global platform macro_master
  set lib_dir $platform/lib/NLDM
  set several [expr {[dict size $corners] > 1}]
  if {$several} { define_corners {*}[dict keys $corners] }
  dict for {corner process} $corners {
    set options [expr {$several ? [list -corner $corner] : {}}]
    foreach vt {LVT SLVT} {
      foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                     AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib} {
        read_liberty {*}$options $lib_dir/asap7sc7p5t_[format $group $vt $process]
      }
    }
    read_liberty {*}$options $lib_dir/$macro_master.lib
  }
}

# Report setup at the slow corner and hold at both, and keep the worst paths
proc report_corners {stage} {
  global out_dir
  set setup [worst_slack -max -corner slow]
  set tns [total_negative_slack -max -corner slow]
  set hold_slow [worst_slack -min -corner slow]
  set hold_fast [worst_slack -min -corner fast]
  report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $out_dir/$stage.timing.rpt
  report_checks -path_delay min -corner fast -format full_clock_expanded -fields {fanout cap slew} \
    -digits 1 > $out_dir/$stage.hold.rpt
  report_design_area
  return [format "setup WNS %.1f ps, TNS %.1f ps at SS, hold WNS %.1f ps at SS and %.1f ps at FF" \
    $setup $tns $hold_slow $hold_fast]
}
