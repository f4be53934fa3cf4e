# ECO stage of the top on its routed database and extraction: slew, hold and setup repaired,
# flavours swapped and cells sized, then only the new and resized cells move and only the changed
# nets are routed again

source [file dirname [info script]]/post_place.tcl
source $project/flow/common/clock.tcl
source $project/flow/iris_rdu/clock_trunk.tcl
source $project/flow/common/eco_route.tcl
source [file dirname [info script]]/closure.tcl

# Settings
# A load over the slew limit further than this from its driver gets a buffer on the wire
set eco_slew_split_um 40
# and lies this far off any macro or partition
set eco_slew_block_margin_um 2
set eco_slew_buffer BUFx4_ASAP7_75t_R
set eco_slew_clock_buffer BUFx12f_ASAP7_75t_L
set eco_hold_margin_ps 3
set eco_partition_input_hold_ps 12
set eco_sizing_passes 4
# A setup swap goes to the fastest flavour and a hold swap to the slowest. Each swap is timed at
# once and taken back if the worst path through the cell, in the other check, falls under its
# floor: every cell of one path shows that path's slack, so a check made before the swaps alone
# would pass them all together.
set swap_passes 6
set swap_setup_margin_ps 5
set swap_hold_margin_ps 3
set swap_hold_setup_guard_ps 60
set swap_setup_floor_ps 10
set swap_hold_floor_ps 3
# The specification's limit on the SLVT share of cells, kept with room for the partitions'
set swap_slvt_share_max 0.20

# Hold uncertainty of the SDC's main clock, and the repair's extra on the partitions' clock pins
# (on = 1) or none (on = 0)
proc partition_input_hold_extra {on} {
  global level_sdc eco_partition_input_hold_ps
  set sdc [open $level_sdc]
  set text [read $sdc]
  close $sdc
  if {![regexp {set_clock_uncertainty -hold ([0-9.]+) \[get_clocks clk\]} $text -> hold_ps]} {
    error "ECO: no hold uncertainty of clk in $level_sdc"
  }
  set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == rdu_part"] -filter "name == clk"]
  if {[llength $clock_pins] != 4} {
    error "ECO: [llength $clock_pins] partition clock pins, 4 expected"
  }
  if {$on} {
    set_clock_uncertainty -hold [expr {$hold_ps + $eco_partition_input_hold_ps}] $clock_pins
  } else {
    unset_clock_uncertainty -hold $clock_pins
  }
}

# Worst hold slack at the partitions' inputs at the fast corner
proc partition_input_hold_wns {} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rdu_part"] -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

open_routed_stage $build/routed.odb $build/routed.spef
set macro_masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
collect_drives
set eco_log {}
set swap_log {}
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_before.rpt
report_swap_slacks "ECO before"
register_latency_ps clk $macro_masters
report_clock_tree $build/reports/eco_clock_tree_before.txt $macro_masters

set snapshot [eco_snapshot]
set masters_before [cell_masters]
remove_fillers
global_route -start_incremental

# The clock tree stays as the detailed route left it, but for the leaf drivers that
# flow/iris_rdu/clock_leaf_slew.tcl sizes up. Run T15's ECO split three leaf nets of the
# return crossbar and padded 124 leaves, all estimated from placement, and after their route one
# leaf came out 95 ps later than before and the register skew grew from 65.1 to 112.6 ps.
# Nets that the stage changes are estimated from placement, every other net keeps its extraction
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}

# Slew and capacitance
repair_electrical 0

# A load over the slew limit and far from its driver gets a buffer on the line between them,
# halfway first, off any macro or partition. insert_buffer adds nothing on a clock net, so a
# clock buffer there is made in the database. These go in ahead of the swaps: once a cell has
# been swapped, insert_buffer stops with EST-0104.
# A driver over the limit whose net has one load and no port counts as that load: run T17
# ended with one such driver, an inverter whose only load was a partition pin 160 um away, since
# a partition's view sets no slew limit on its pins and the flavour swap alone left it 13.8 ps over.
set split 0
foreach name [slew_violators] {
  set pin [get_pins $name]
  if {$pin eq "" || [$pin instance] eq "NULL"} continue
  set direction [get_property $pin direction]
  if {$direction eq "output"} {
    set violator_net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $violator_net -filter "direction == input"]
    if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects $violator_net]] > 0} continue
    set pin [lindex $loads 0]
  } elseif {$direction ne "input"} {
    continue
  }
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set clock_net [expr {[$net getSigType] eq "CLOCK"}]
  lassign [$driver getAvgXY] found dx dy
  lassign [$load getAvgXY] found lx ly
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
  if {$distance < $eco_slew_split_um} continue
  # A point on a macro or partition moves straight out of it, across its nearest edge. In run
  # T19 the line from an inverter to a partition pin ran along the partitions' top edges, the
  # first point off a block was in the channel next to the load, 158 um from the driver, and
  # the driver's pin ended 99 ps over the limit.
  set placed 0
  foreach fraction {0.5 0.4 0.6 0.3 0.7 0.2 0.8} {
    set point [point_off_blocks [expr {round($dx + $fraction * ($lx - $dx))}] \
      [expr {round($dy + $fraction * ($ly - $dy))}] [expr {round($eco_slew_block_margin_um * $dbu)}]]
    if {$point ne ""} {
      set x [expr {[lindex $point 0] / double($dbu)}]
      set y [expr {[lindex $point 1] / double($dbu)}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    puts "ECO: $name has no point off a macro between driver and load, left to the report"
    continue
  }
  if {$clock_net} {
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $eco_slew_clock_buffer] eco_slew_$split]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create [block] eco_slew_net_$split]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $load disconnect
    $load connect $new_net
  } else {
    insert_buffer -buffer_cell $eco_slew_buffer -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_slew_$split -net_name eco_slew_net_$split
  }
  lappend eco_log [list slew eco_slew_$split $name [format %.1f $distance]]
  incr split
}
report_swap_slacks "ECO slew, $split buffers"

# Hold
# The partition's view has one arc from its clock to each output, timed on the latest path, so
# the top's hold check reads a late delay as an early one. For this repair the arcs get the
# SDC's early derate times partition_early_path_ratio (section Timing budget of the
# specification); sign-off keeps the SDC as it is, and flat timing checks the result.
set partitions [get_cells -filter "ref_name == rdu_part"]
set_timing_derate -early [expr {$sdc_early_derate * $partition_early_path_ratio}] -cell_delay $partitions
# The partition's view also reads hold at its inputs better than its netlist does in place: in
# run T17 with P13 at the fast corner, flat timing read the 1,116 controller inputs of the four
# partitions 4.4 to 11.8 ps (median 10.5 ps) worse than the view did, and 104 of them missed
# hold by up to 5.88 ps. For this repair the partitions' clock pins get eco_partition_input_hold_ps
# more hold uncertainty than the SDC's; sign-off keeps the SDC as it is, and flat timing checks
# the result.
set names_before [cell_masters]
partition_input_hold_extra 1
hold_repair $eco_hold_margin_ps 2
partition_input_hold_extra 0
set hold_added 0
foreach inst [[block] getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    incr hold_added
  }
}
report_swap_slacks "ECO hold, $hold_added buffers"

# Clock leaf drivers one size up, from their register clock pins' slew at the typical corner.
# This is a swap of the database's master, so it comes after the resizer's last repair, which
# would stop with EST-0104 (inconsistent parasitics) after it; the swaps and the sizing below
# see it.
set insts_by_name {}
foreach inst [[block] getInsts] {
  dict set insts_by_name [string map {\\ {}} [$inst getName]] $inst
}
set leaves 0
set leaf_list [open $build/eco_clock_leaves.csv]
foreach line [split [read $leaf_list] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line ,] name old new pin slew
  if {![dict exists $insts_by_name $name]} {
    error "ECO: no clock leaf driver $name"
  }
  set inst [dict get $insts_by_name $name]
  if {[[$inst getMaster] getName] ne $old} {
    error "ECO: clock leaf driver $name is a [[$inst getMaster] getName], not a $old"
  }
  $inst swapMaster [[ord::get_db] findMaster $new]
  lappend eco_log [list clock_leaf $name $old $new $slew]
  incr leaves
}
close $leaf_list
report_swap_slacks "ECO clock leaves, $leaves drivers one size up"

# Setup: every cell on a failing path to a faster flavour, while the share allows; clock gates
# whose enable still misses
setup_swap_passes "ECO" $swap_setup_margin_ps
gate_swaps

# Slew drivers still over the limit to SLVT. The fall-back to LVT is left to the pass after the
# route, so that this stage's changed nets stay those of its runs so far.
slew_driver_swaps 0

# Hold: cells on a failing path to RVT where their setup slack allows
hold_swap_passes "ECO"

# Setup: each cell on a path still short of the margin tried at the larger drives of its own
# function and flavour, and kept at the size that gains its endpoint most, provided that
# neither worst slack gets worse, no slew or capacitance miss is added, and its output keeps
# its hold floor
for {set pass 0} {$pass < $eco_sizing_passes} {incr pass} {
  set sized 0
  foreach entry [worst_paths max 200 $swap_setup_margin_ps] {
    lassign $entry end names
    foreach name $names {
      set inst [db_inst $name]
      if {![sizable $inst]} continue
      set master [[$inst getMaster] getName]
      set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
      if {[llength $output] != 1} continue
      set end_before [get_property [end_pin $end] slack_max]
      set setup_before [functional_wns max]
      set hold_before [functional_wns min]
      set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
      set best ""
      set best_slack $end_before
      foreach candidate [larger_drives $master] {
        $inst swapMaster [[ord::get_db] findMaster $candidate]
        set end_slack [get_property [end_pin $end] slack_max]
        if {$end_slack > $best_slack + 0.5 && [get_property $output slack_min] >= $swap_hold_floor_ps \
          && [functional_wns max] >= min($setup_before, $end_slack) \
          && [functional_wns min] >= min($hold_before, $swap_hold_floor_ps) \
          && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] <= $electrical_before} {
          set best $candidate
          set best_slack $end_slack
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [expr {$best eq "" ? $master : $best}]]
      if {$best ne ""} {
        lappend eco_log [list size [$inst getName] $master $best [format %.1f $end_before] [format %.1f $best_slack]]
        incr sized
      }
    }
  }
  report_swap_slacks "ECO sizing $pass, $sized cells sized"
  if {!$sized} break
}
set_timing_derate -early $sdc_early_derate -cell_delay $partitions
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_after.rpt
write_rows $build/reports/eco_edits.csv "Edits of flow/iris_rdu/eco.tcl: kind, instance, from, to, before, after" $eco_log

# Only the changed nets are routed again. The database before the route is kept, so that a
# failing route can be cut down and rerun on its own (scripts/route_clip.tcl). ECO_TRIAL=1
# stops there.
place_changed_cells $masters_before
global_route -end_incremental
save_stage $build/eco_unrouted.odb
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL) == 1} {
  puts "ECO: trial, stopped before the route"
  exit
}
eco_route ECO $snapshot $build/reports/eco_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
save_stage $build/final.odb

# Timing after the route, extracted once the database is saved: extract_parasitics drops the
# router's patches from the database that it reads and writes every wire again as one chained
# path (flow/common/extract.tcl), and KLayout draws those paths with other ends than the
# database holds (27,428 V1 enclosure and 3,228 corner-spacing misses in sign-off's DRC of the
# clean build's first ECO, which saved after its extraction)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco.spef
}
read_constraints $level_sdc
report_swap_slacks "ECO after route"
set plain [partition_input_hold_wns]
partition_input_hold_extra 1
puts [format "ECO after route: partition inputs, hold WNS %.1f ps, and %.1f ps with %d ps more uncertainty" \
  $plain [partition_input_hold_wns] $eco_partition_input_hold_ps]
partition_input_hold_extra 0

# Flavour swaps on the extraction. The kit draws a cell's flavours on one footprint with the same
# pins, so a swap needs no route and leaves the extraction as it is. The nets that the route
# changed were estimated from placement before it: on the trial of T15's routed database the
# worst functional setup path, an ingress clock-gate enable, lost 5.8 ps between the estimate
# and the extraction (+3.4 to -2.4 ps). In the clean build's first ECO run, one AND5x1 net that
# the route had changed ended 1.2 ps over the slew limit at five loads.
set_timing_derate -early [expr {$sdc_early_derate * $partition_early_path_ratio}] -cell_delay $partitions
set swaps_before [llength $swap_log]
setup_swap_passes "ECO after route" $swap_setup_margin_ps
gate_swaps
slew_driver_swaps 1
report_swap_slacks "ECO after route, slew drivers"
hold_swap_passes "ECO after route"
set_timing_derate -early $sdc_early_derate -cell_delay $partitions
set route_swaps [lrange $swap_log $swaps_before end]
puts [format "ECO: %d flavour swaps after the route" [llength $route_swaps]]
write_rows $build/reports/eco_swaps.csv "Cells swapped by flow/iris_rdu/eco.tcl: instance, old master, new master" $swap_log
puts [format "ECO: %d swaps, SLVT share of the top's cells %.2f%%" [llength $swap_log] [expr {100 * [slvt_share]}]]
# The saved database gets these swaps from flow/iris_rdu/eco_swaps.tcl, in a session that reads
# it without extracting
write_rows $build/eco_route_swaps.csv "Flavour swaps after the ECO route, for flow/iris_rdu/eco_swaps.tcl: instance, old master, new master" $route_swaps

register_latency_ps clk $macro_masters
report_clock_tree $build/reports/eco_clock_tree.txt $macro_masters
report_swap_slacks "ECO after"
report_stage_timing $build/reports/eco_timing.rpt "ECO"
