# Detailed routing and fill, for either level (LEVEL = rdu_part or iris_rdu)

source [file dirname [info script]]/../$::env(LEVEL)/post_place.tcl

open_stage $build/grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
file mkdir $build/reports

# Detailed route, with the thread count the session was given. The last iteration is a setting of
# the level; markers left after it are listed by the route report and by sign-off's drc. A marker
# report is written after every iteration, to show where the router struggles.
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_end_iteration -verbose 1

# The routed database is kept before fill, so that a failing fill loses no route
save_stage $build/routed_unfilled.odb

# Fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies {VDD VSS}
save_stage $build/routed.odb
