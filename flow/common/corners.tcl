# Slow and fast corners for the stages from the clock tree on

# The kit's Liberty files of one process corner, for the three Vts: the versions that sign-off
# reads (the platform also ships a newer SIMPLE_RVT_FF, which it does not)
proc kit_liberty_files {process} {
  global platform_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group version} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$version
    }
  }
  return $files
}

# Technology, the three Vts' cells and the SRAMs
proc read_kit_lefs {macros} {
  global platform_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
}

# The SRAMs have a typical view only, which serves both corners under the SDC's derates. blocks
# maps a hardened block's name to its Liberty view of each corner.
proc read_kit_corners {macros {blocks {}}} {
  global project platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_kit_lefs $macros

  define_corners slow fast
  foreach {corner process} {slow SS fast FF} {
    foreach lib [kit_liberty_files $process] {
      read_liberty -corner $corner $lib
    }
    foreach macro $macros {
      read_liberty -corner $corner $project/build/kit/$macro.lib
    }
    dict for {name views} $blocks {
      read_liberty -corner $corner [dict get $views $corner]
    }
  }
}

# Hold repair may also use the kit's delay cells (HB*), which the platform's list bars with
# the other *xp* cells. Every input port needs about 45 ps at the fast corner (its minimum input
# delay is 0 from the mean clock arrival), and one delay cell does what takes three buffers.
proc hold_repair {margin_ps buffer_percent} {
  unset_dont_use {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
  repair_timing -hold -hold_margin $margin_ps -max_buffer_percent $buffer_percent
  set_flow_dont_use
}

# The resizer leaves a net unbuffered where the mode holds its driver constant, so the ports
# in repair_free_ports (set by a level, held low by its functional constraints) are freed while
# repair_design runs. Shift mode drives them, and would otherwise see the slew of a bare net.
# A level's repair_slew_margin (percent) holds slew and capacitance that far below the limits
# before detailed routing, where the routed wires come out longer than their estimates.
proc repair_electrical {{with_margin 1}} {
  global repair_free_ports repair_slew_margin
  set ports [expr {[info exists repair_free_ports] ? $repair_free_ports : {}}]
  set margin [expr {$with_margin && [info exists repair_slew_margin] ? $repair_slew_margin : 0}]
  foreach port $ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $margin -cap_margin $margin
  foreach port $ports {
    set_case_analysis 0 [get_ports $port]
  }
}

# Timing report of a stage at both corners, and its summary line
proc report_stage_timing {report label {paths 5}} {
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_checks -path_delay max -scenes slow -group_path_count $paths -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count $paths -digits 1 >> $report
  puts [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, setup TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}
