# Detailed routing and fill, for either level (LEVEL = rdu_part or iris_rdu)

source [file dirname [info script]]/../$::env(LEVEL)/post_place.tcl

open_stage $build/grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build/reports

# Detailed route, with the thread count the session was given
detailed_route -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
save_stage $build/routed.odb
