# rdu_part global placement, electrical repair and legalization, with timing from estimated wires

source [file dirname [info script]]/../common/flow.tcl
source $project/flow/rdu_part/settings.tcl
set build $project/build/rdu_part

read_stage $macros $build/pdn.odb
read_constraints $project/constraints/rdu_part.func.sdc
set_flow_dont_use

# Wire estimates
# The platform's clock wire is 51 ohm/um. The tree will run on M5 (19 ohm/um), so we estimate it there.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Port buffers: sign-off's electrical check wants a buffer between each port and the logic
# (run P8 found 14 bare ports, since only ports that repair had buffered had one)
buffer_all_ports {clk}

# Timing-driven placement took 2.5 times as long here, and gave no better slack
global_placement -density $place_density

estimate_parasitics -placement
repair_design

# Setup repair at the slow corner: resizing and buffering of the wide return-data select
# that ret_ready drives, and of the other port paths
repair_timing -setup -skip_pin_swap
global_connect
detailed_placement
check_placement -verbose
check_macro_placement
check_supplies {VDD VSS}

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report $build/place_timing.rpt
report_worst_slack -max > $report
report_tns >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 10 -format end >> $report
report_checks -path_delay max -from [all_registers] -to [all_registers] -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# Worst paths by unit: the first level of hierarchy in the start and end names, for every
# endpoint within 100 ps of failing
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)[./]} $name -> unit]} {
    return $unit
  }
  return [expr {[string first / $name] < 0 ? "port" : "rdu_part"}]
}
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 100] {
  set key "[unit_of [get_property $path_end startpoint]] -> [unit_of [get_property $path_end endpoint]]"
  set slack [get_property $path_end slack]
  if {![dict exists $units $key] || $slack < [lindex [dict get $units $key] 0]} {
    dict set units $key [list $slack [expr {[dict exists $units $key] ? [lindex [dict get $units $key] 1] + 1 : 1}]]
  } else {
    dict set units $key [list [lindex [dict get $units $key] 0] [expr {[lindex [dict get $units $key] 1] + 1}]]
  }
}
set summary [open $build/place_units.rpt w]
puts $summary [format "%-50s %10s %10s" "start unit -> end unit" "worst ps" "endpoints below 100 ps"]
foreach entry [lsort -real -index 1 [lmap {key value} $units {list $key [lindex $value 0] [lindex $value 1]}]] {
  puts $summary [format "%-50s %10.1f %10d" {*}$entry]
}
close $summary

puts [format "Placed: worst setup slack %.1f ps, total %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
save_stage $build/placed.odb
