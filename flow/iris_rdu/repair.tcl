# Last repair round of the top on the trimmed and routed database: slew and hold repaired on the
# extracted wires, only the new and resized cells moved, and every net routed again from its
# guides (flow/iris_rdu/route_all.tcl).

source [file dirname [info script]]/post_place.tcl
source $project/flow/common/clock.tcl
source $project/flow/common/eco_route.tcl
source [file dirname [info script]]/route_all.tcl

open_stage $build/retrim.odb
set ::clock_tree_built 1
set_flow_dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
file mkdir $build/reports
set macro_masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]

remove_fillers
global_route -start_incremental
set masters_before {}
foreach inst [[block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Nets that the round changes are estimated from placement, every other net keeps its
# extraction, and the port budgets count from the extracted tree
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/retrim.spef
}
read_constraints $level_sdc
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "Repair: extracted setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
report_check_types -max_slew -max_capacitance -violators > $build/reports/repair_before.rpt
register_latency_ps clk $macro_masters

# Run T11's reroute left 40 pins over the slew limit, up to 187 ps over, on select lines of the
# return crossbar (one BUFx5 to 38 to 56 loads) whose routed wire came out longer than the
# estimate that the trim pass repaired on, hence the wider margin here
set repair_slew_margin 20
repair_electrical
hold_repair 5 2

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

# Every net is routed again from its guides (flow/iris_rdu/route_all.tcl). Routing only the
# changed nets, 652 of them, stopped here with DRT-1231 in run T13.
route_all_nets Repair $build/reports/repair_drc.rpt
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
save_stage $build/repair.odb

# Extracted timing after the round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/repair.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/repair.spef
}
register_latency_ps clk $macro_masters
puts [format "Repair: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
