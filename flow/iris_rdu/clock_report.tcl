# Clock report of the top: register latency and skew, partition pins against their target and
# insertion delay at the slow corner, clock slew at every register clock pin at the typical
# corner, and hold buffers by path group.
# CLOCK_REPORT_DB names the database, CLOCK_REPORT_OUT the report. CLOCK_REPORT_SPEF names its
# extracted parasitics; without it the wires are estimated from placement.

source [file dirname [info script]]/post_place.tcl
source $project/flow/common/clock.tcl
source $project/flow/iris_rdu/clock_trunk.tcl

source $platform_dir/liberty_suppressions.tcl
read_kit_lefs $macros
define_corners slow typical
foreach {corner process} {slow SS typical TT} {
  foreach lib [kit_liberty_files $process] {
    read_liberty -corner $corner $lib
  }
  foreach macro $macros {
    read_liberty -corner $corner $project/build/kit/$macro.lib
  }
  read_liberty -corner $corner $abstract_dir/rdu_part_$corner.lib
}
read_lef $abstract_dir/rdu_part.lef
read_db $::env(CLOCK_REPORT_DB)
set ::clock_tree_built 1
read_sdc $level_sdc
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  foreach corner {slow typical} {
    read_spef -corner $corner $::env(CLOCK_REPORT_SPEF)
  }
  set parasitics "extracted ([file tail $::env(CLOCK_REPORT_SPEF)])"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set macro_masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
set out [open $::env(CLOCK_REPORT_OUT) w]
puts $out "Clock report of [file tail $::env(CLOCK_REPORT_DB)], parasitics $parasitics"
puts $out ""

# Registers at the slow corner
set values [lsort -real [dict values [register_latencies clk $macro_masters]]]
set low [lindex $values 0]
set high [lindex $values end]
set mean [mean_of $values]
puts $out [format "%-44s %8d" "clk registers" [llength $values]]
puts $out [format "%-44s %8.1f ps" "insertion delay, mean (slow)" $mean]
puts $out [format "%-44s %8.1f to %.1f ps" "insertion delay, range (slow)" $low $high]
puts $out [format "%-44s %8.1f ps (limit 50)" "register skew (slow)" [expr {$high - $low}]]
set outside 0
foreach value $values {
  if {abs($value - $mean) > 25.0} {
    incr outside
  }
}
puts $out [format "%-44s %8d" "registers more than 25 ps from the mean" $outside]
puts $out ""

# Partition pins against their target
set insertion [liberty_insertion_ps $abstract_dir/rdu_part_slow.lib]
set target [expr {$mean - $insertion}]
puts $out [format "Partition clock pins: insertion %.1f ps from the routed view, target %.1f ps" $insertion $target]
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] ne "rdu_part"} continue
  set pin [get_pins [$inst getName]/clk]
  set latency [pin_latency_ps $pin clk]
  set status [expr {abs($latency - $target) <= 15.0 ? "within 15 ps" : "MISS"}]
  puts $out [format "  %-10s %8.1f ps %+7.1f ps  %s" [$inst getName] $latency [expr {$latency - $target}] $status]
}
puts $out ""

# Clock slew at the typical corner: every clock pin is held to 60 ps, and the violators that
# are register clock pins are counted
set_max_transition 60 -clock_path [all_clocks]
tee -variable slew_report {report_check_types -max_slew -scenes typical -violators -max_count 100000}
set register_pins 0
set worst_register 0.0
set worst_other 0.0
set worst_other_pin ""
set slew_file [open $::env(CLOCK_REPORT_OUT).slew w]
puts $slew_file $slew_report
close $slew_file
foreach line [split $slew_report \n] {
  if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} continue
  if {[string match */CLK $pin]} {
    incr register_pins
    set worst_register [expr {max($worst_register, $slew)}]
  } elseif {$slew > $worst_other} {
    set worst_other $slew
    set worst_other_pin $pin
  }
}
puts $out [format "%-44s %8d (worst %.1f ps)" "register clock pins over 60 ps (typical)" $register_pins $worst_register]
puts $out [format "%-44s %8.1f ps %s" "worst other clock pin over 60 ps (typical)" $worst_other $worst_other_pin]
puts $out ""

# Hold buffers, by the units of the register that they feed
set by_group {}
set total 0
foreach inst [[block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set net [[$inst findITerm Y] getNet]
  set group "(unloaded)"
  while {$net ne "NULL"} {
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [$iterm getInst]
        break
      }
    }
    if {$load eq ""} break
    if {[string match hold* [$load getName]]} {
      set net [[$load findITerm Y] getNet]
      continue
    }
    set parts [split [string map {\\ ""} [$load getName]] .]
    set group [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
    regsub -all {\[[0-9]+\]} $group {[*]} group
    break
  }
  dict incr by_group $group
}
puts $out [format "Hold buffers: %d" $total]
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $by_group] {
  puts $out [format "  %-50s %6d" $group $count]
}
close $out
puts [exec cat $::env(CLOCK_REPORT_OUT)]
