# Detailed route of every net again from its guides, with the tree's double-spacing rule kept,
# for the top's repair round and last ECO (the ECO stage and the second trim pass hold the same
# lines). Any marker left fails the stage.
#
# Routing only the changed nets (flow/common/eco_route.tcl) stopped with DRT-1231 on the top in
# run T13, twice: in the ECO stage, on the scan-enable pin of return-crossbar input register
# gen_partition[0] skid_data[55], and in the repair round, on the scan-enable pin of
# gen_partition[1] out_data[203], each time in the router's third iteration with the rule taken
# off. A second route in the same session, the fallback of eco_route, then went 19,550, 2,293
# and 410 markers and stayed at 410, never entering its guide-tile iterations. A route of every
# net from its guides, as the first route of its session, ended with no marker in each of the
# ECO stage and the second trim pass of the same run and in runs T10 and T11.
proc route_all_nets {label report} {
  global route_end_iteration
  global_route -end_incremental
  set rerouted 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
  puts "$label: $rerouted nets to route again from their guides"
  file delete {*}[glob -nocomplain $report $report-*.rpt]
  detailed_route -output_drc $report -drc_report_iter_step 1 -droute_end_iter $route_end_iteration -verbose 1
  set markers [route_markers $report]
  if {$markers} {
    error "$label: $markers router markers left after the route, see $report"
  }
  puts "$label: routed with no marker left"
}
