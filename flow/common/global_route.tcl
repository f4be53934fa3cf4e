# Global routing with repair on the routed estimates, for either level (LEVEL = rdu_part or
# iris_rdu)

source [file dirname [info script]]/../$::env(LEVEL)/post_place.tcl

open_stage $build/cts.odb
set ::clock_tree_built 1
read_constraints $level_sdc
set_flow_dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
file mkdir $build/reports

# Global route
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "Global route: setup WNS %.1f ps, hold WNS %.1f ps before repair" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair on routed estimates. A level that sets grt_incremental 0 routes again in full after
# repair instead, since the incremental router failed there (GRT-0229, an edge usage of 65535).
set incremental [expr {![info exists grt_incremental] || $grt_incremental}]
if {$incremental} {
  global_route -start_incremental
}
repair_electrical
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
hold_repair $hold_margin_ps 10
detailed_placement
if {$incremental} {
  global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
} else {
  global_route -congestion_report_file $build/reports/congestion_repaired.rpt
}
estimate_parasitics -global_routing
report_stage_timing $build/reports/grt_timing.rpt "Global route"
save_stage $build/grt.odb

