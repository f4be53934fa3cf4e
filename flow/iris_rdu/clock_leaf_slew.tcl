# First step of the top's ECO stage: clock leaves whose register clock pins end too slow at the
# typical corner, where the specification's clock slew limit (60 ps at ASAP7) is judged. Every
# register clock pin over eco_clock_slew_target_ps gets its driver, a clock buffer, one size
# larger; flow/iris_rdu/eco.tcl makes the swap ahead of its repairs, and its route takes the
# driver's nets again. One corner a session, as in flow/iris_rdu/clock_report.tcl: with two
# corners loaded, set_max_transition -clock_path did not reach the typical corner's checks.
#
# In run T17's routed database one pin read 63.2 ps: the return crossbar's out_data[167] of
# partition 2, 65 um from its BUFx8 leaf, which drives four registers across 110 um and a load
# inverter that the tree builder added. A BUFx12f there read 53.6 ps on the same wires.
#
# Writes $build/eco_clock_leaves.csv: driver instance, old master, new master, worst pin, slew ps

source [file dirname [info script]]/post_place.tcl

# Settings
set eco_clock_slew_target_ps 56
# Each clock buffer's next size up, among the masters that the tree builder uses
set eco_clock_leaf_sizes {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}

source $platform_dir/liberty_suppressions.tcl
read_kit_lefs $macros
foreach lib [kit_liberty_files TT] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $project/build/kit/$macro.lib
}
read_liberty $abstract_dir/rdu_part_typical.lib
read_lef $abstract_dir/rdu_part.lef
read_db $build/routed.odb
read_spef $build/routed.spef
set ::clock_tree_built 1
read_sdc $level_sdc

set worst_by_driver {}
set pins 0
set over 0
foreach pin [all_registers -clock_pins] {
  incr pins
  set slew [get_property $pin slew_max]
  if {$slew <= $eco_clock_slew_target_ps} continue
  incr over
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1} {
    error "Clock leaves: [get_full_name $pin] has [llength $drivers] drivers"
  }
  set driver [get_full_name [[lindex $drivers 0] instance]]
  if {![dict exists $worst_by_driver $driver] || [lindex [dict get $worst_by_driver $driver] 1] < $slew} {
    dict set worst_by_driver $driver [list [get_full_name $pin] $slew]
  }
}
if {!$pins} {
  error "Clock leaves: no register clock pin found"
}

set out [open $build/eco_clock_leaves.csv w]
puts $out "# Clock leaf drivers one size up, written by flow/iris_rdu/clock_leaf_slew.tcl (register clock pins over $eco_clock_slew_target_ps ps at the typical corner): instance, old master, new master, worst pin, slew ps"
set kept 0
foreach {driver worst} $worst_by_driver {
  lassign $worst pin slew
  set master [get_property [get_cells $driver] ref_name]
  if {![dict exists $eco_clock_leaf_sizes $master]} {
    error "Clock leaves: $driver ($master) drives $pin at [format %.1f $slew] ps and has no larger size listed"
  }
  puts $out [join [list $driver $master [dict get $eco_clock_leaf_sizes $master] $pin [format %.1f $slew]] ,]
  incr kept
}
close $out
puts [format "Clock leaves: %d of %d register clock pins over %s ps at typical, %d drivers one size up" \
  $over $pins $eco_clock_slew_target_ps $kept]
