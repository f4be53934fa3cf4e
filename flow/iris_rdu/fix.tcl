# Last ECO of the top on its routed database, after the flavour swap: the few setup, hold and
# slew misses that a swap cannot mend get a larger cell or a buffer, only those cells move, and
# every net is routed again from its guides (flow/iris_rdu/route_all.tcl).
#
# Slew: a load pin over the limit, far from its driver, gets a buffer halfway along the wire.
# Hold: repaired with the partitions' clock-to-output arcs shortened for the early path (below).
# Setup: each cell on a failing path is tried at the next larger drives of its own function
# and flavour, timed at once on the extraction, and kept only if the path's endpoint gains
# while neither worst slack of the block gets worse, no slew or capacitance miss is added, and
# the hold slack at the cell's output stays above its floor.
#
# FIX_TRIAL=1 stops after the edits and writes no database.

source [file dirname [info script]]/post_place.tcl
source $project/flow/common/clock.tcl
source [file dirname [info script]]/closure.tcl
source $project/flow/common/eco_route.tcl
source [file dirname [info script]]/route_all.tcl

open_stage $build/swapped.odb
set ::clock_tree_built 1
set_flow_dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
file mkdir $build/reports
set trial [expr {[info exists ::env(FIX_TRIAL)] && $::env(FIX_TRIAL) == 1}]

# Settings
# An endpoint is worked on below this setup slack, so that the new wires' extraction may come
# out a few ps worse than their estimate
set fix_setup_margin_ps 5
set fix_hold_floor_ps 5
set fix_hold_margin_ps 3
set fix_passes 4
# Buffer for a long wire, and the distance from its driver beyond which a slew miss is split
set fix_slew_buffer BUFx4_ASAP7_75t_R
set fix_slew_split_um 40
# Clock buffer for a long clock wire (the tree's own), and the points tried along the line from
# driver to load, halfway first
set fix_slew_clock_buffer BUFx12f_ASAP7_75t_L
set fix_slew_fractions {0.5 0.4 0.6 0.3 0.7 0.2 0.8}

remove_fillers
global_route -start_incremental
set masters_before {}
foreach inst [[block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Nets that the stage changes are estimated from placement, every other net keeps the
# extraction of the repair round (the swap changed no wire)
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/repair.spef
}
read_constraints $level_sdc

# Partition arcs
# write_timing_model gives the partition's view one arc from its clock to each output, timed on
# the latest path and without derate, so the top's hold check reads a late delay as an early
# one. In the partition's routed database at the fast corner, without derate, the early path to
# ret_data[122] is 182.2 ps and the view's arc 192.5 ps (5.4% longer), and flat timing of run
# T11 found that output's hold 9 ps worse than the top's own view. For hold repair here the arcs
# get the SDC's early derate times a ratio; sign-off and the earlier stages keep the SDC as it
# is, and flat timing checks the result. At 0.946, run T12's flat timing at the fast corner still
# missed hold by 1.83 ps on u_part2 ret_data[218], which the top read at +3.3 ps with the ratio
# (the top's view puts 13.0 fF on that output, flat extraction 7.6 fF, so the table's arc grows
# too). The ratio is 0.90: on an arc of about 190 ps that is 8 ps further, which covers the 5.1 ps
# found and the 3 ps hold margin of the repair.
set sdc_early_derate 0.95
set partition_early_path_ratio 0.90
set partitions [get_cells -filter "ref_name == rdu_part"]
set_timing_derate -early [expr {$sdc_early_derate * $partition_early_path_ratio}] -cell_delay $partitions

# Pin or port at the end of a path
proc end_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

proc report_fix_slacks {label} {
  puts [format "Fix %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew misses" $label \
    [functional_wns max] [functional_wns min] [sta::max_slew_violation_count]]
}

# Every master of the database by function and flavour, with its drive. The kit names a cell
# FUNCTIONxDRIVE_ASAP7_75t_FLAVOUR; only whole drives are taken (the platform bars the
# fractional ones, xp33 and the like), and no register, latch, clock gate or delay cell.
set drives_by_family {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Z][A-Z0-9a-z]*?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive fast flavour]} {
      continue
    }
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|TIE|FILL|DECAP|TAP|HB)} $function]} continue
    dict lappend drives_by_family "$function/$flavour" [list $drive $fast $name]
  }
}

# Larger drives of a cell's own function and flavour, smallest first
proc larger_drives {master} {
  global drives_by_family
  if {![regexp {^([A-Z][A-Z0-9a-z]*?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive fast flavour]} {
    return {}
  }
  if {![dict exists $drives_by_family "$function/$flavour"]} {
    return {}
  }
  set larger {}
  foreach entry [lsort -integer -index 0 [dict get $drives_by_family "$function/$flavour"]] {
    lassign $entry other_drive other_fast name
    if {$other_drive > $drive || ($other_drive == $drive && $other_fast ne "" && $fast eq "")} {
      lappend larger $name
    }
  }
  return $larger
}

# Cells that a sizing may touch: logic and buffers, no clock cell, register, macro or partition
proc sizable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc inside_block {x y} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

set fix_log {}
report_fix_slacks "before"
report_check_types -max_slew -max_capacitance -violators > $build/reports/fix_before.rpt

# Slew: a buffer halfway between the driver and a far load pin. The buffers go in ahead of the
# sizing: once a cell has been swapped, insert_buffer stops with EST-0104 (inconsistent
# parasitics state). Where the halfway point lies on a macro or a partition, the buffer goes to
# the nearest point along the line from driver to load that does not (in run T13 three loads
# of the return crossbar were left over their limit with the halfway point alone). A load on a
# clock net gets a clock buffer, and the new net stays a clock net: in run T13 the second trim
# pass left a leaf clone's input 115 um from its driver, 45 ps over the limit.
set split 0
foreach name [slew_violators] {
  set pin [get_pins $name]
  if {$pin eq "" || [$pin instance] eq "NULL" || [get_property $pin direction] ne "input"} continue
  set load [sta::sta_to_db_pin $pin]
  set net [$load getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "Fix: $name has no cell driver, left to the report"
    continue
  }
  set clock_net [expr {[$net getSigType] eq "CLOCK"}]
  lassign [$driver getAvgXY] found dx dy
  lassign [$load getAvgXY] found lx ly
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set distance [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
  if {$distance < $fix_slew_split_um} {
    puts [format "Fix: %s is %.1f um from its driver, left to the report" $name $distance]
    continue
  }
  set placed 0
  foreach fraction $fix_slew_fractions {
    set x [expr {($dx + $fraction * ($lx - $dx)) / $dbu}]
    set y [expr {($dy + $fraction * ($ly - $dy)) / $dbu}]
    if {![inside_block [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    puts [format "Fix: %s, every point tried between driver and load lies on a macro or partition, left to the report" $name]
    continue
  }
  set buffer [expr {$clock_net ? $fix_slew_clock_buffer : $fix_slew_buffer}]
  if {$clock_net} {
    # insert_buffer adds nothing on a clock net (seen in this stage), so the clock buffer is
    # made in the database, as the trim makes its clones, and the load moves to its output
    set new_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $buffer] fix_slew_$split]
    $new_buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $new_buffer setPlacementStatus PLACED
    set new_net [odb::dbNet_create [block] fix_slew_net_$split]
    $new_net setSigType CLOCK
    [$new_buffer findITerm A] connect $net
    [$new_buffer findITerm Y] connect $new_net
    $load disconnect
    $load connect $new_net
  } else {
    insert_buffer -buffer_cell $buffer -load_pins [list $pin] \
      -location [list $x $y] -buffer_name fix_slew_$split -net_name fix_slew_net_$split
  }
  lappend fix_log [list buffer fix_slew_$split $buffer $name [format %.1f $distance] ""]
  puts [format "Fix: %s, %.1f um from its driver, gets fix_slew_%d (%s) at (%.1f, %.1f) um, %.2f of the way" \
    $name $distance $split $buffer $x $y $fraction]
  incr split
}
report_fix_slacks "slew, $split buffers"

# Hold, with the partition arcs as above
set names_before {}
foreach inst [[block] getInsts] {
  dict set names_before [$inst getName] 1
}
hold_repair $fix_hold_margin_ps 1
set hold_added 0
foreach inst [[block] getInsts] {
  if {[dict exists $names_before [$inst getName]]} continue
  lappend fix_log [list hold [$inst getName] [[$inst getMaster] getName] "" "" ""]
  incr hold_added
}
report_fix_slacks "hold, $hold_added buffers"

# Setup
for {set pass 0} {$pass < $fix_passes} {incr pass} {
  set sized 0
  foreach entry [worst_paths max 200 $fix_setup_margin_ps] {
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
        if {$end_slack > $best_slack + 0.5 && [get_property $output slack_min] >= $fix_hold_floor_ps \
          && [functional_wns max] >= min($setup_before, $end_slack) \
          && [functional_wns min] >= min($hold_before, $fix_hold_floor_ps) \
          && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] <= $electrical_before} {
          set best $candidate
          set best_slack $end_slack
        }
      }
      $inst swapMaster [[ord::get_db] findMaster [expr {$best eq "" ? $master : $best}]]
      if {$best ne ""} {
        lappend fix_log [list size [$inst getName] $master $best [format %.1f $end_before] [format %.1f $best_slack]]
        puts [format "Fix: %s %s -> %s, %s %.1f -> %.1f ps" $name $master $best $end $end_before $best_slack]
        incr sized
      }
    }
  }
  report_fix_slacks "setup pass $pass, $sized cells sized"
  if {!$sized} break
}
report_check_types -max_slew -max_capacitance -violators > $build/reports/fix_after.rpt

write_rows $build/reports/fix.csv "Edits of flow/iris_rdu/fix.tcl: kind, instance, old master or buffer, new master or load pin, slack or distance before, slack after" $fix_log
if {$trial} {
  puts "Fix: trial, no database written"
  exit
}

# Only the new and resized cells move
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
  if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net is routed again from its guides (flow/iris_rdu/route_all.tcl), since routing only
# the changed nets stopped with DRT-1231 in two stages of run T13
route_all_nets Fix $build/reports/fix_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
save_stage $build/final.odb
