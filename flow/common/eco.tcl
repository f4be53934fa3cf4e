# Timing ECO on the routed database of either level (LEVEL = rdu_part or iris_rdu): timing from
# extracted parasitics, and where setup or hold still fails, one round of repair with
# incremental global and detailed routing

source [file dirname [info script]]/../$::env(LEVEL)/post_place.tcl

open_stage $build/routed.odb
set ::clock_tree_built 1
read_constraints $level_sdc
set_flow_dont_use
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
file mkdir $build/reports

foreach corner {slow fast} {
  read_spef -corner $corner $build/routed.spef
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO: extracted setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_before.rpt

# One repair round, only where timing or electrical rules fail
set electrical [sta::max_slew_violation_count]
if {$eco_repair && ($setup_before < 0 || $hold_before < 0 || $electrical > 0)} {
  remove_fillers
  set placed_before {}
  foreach inst [[block] getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  global_route -start_incremental
  repair_electrical 0
  repair_timing -setup -skip_pin_swap
  hold_repair 2 5
  detailed_placement

  # The detailed router keeps a net's old wires, so the nets of every new, resized or moved
  # cell lose theirs and are routed again
  set touched {}
  foreach inst [[block] getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $placed_before [$inst getName]] && [dict get $placed_before [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [dict size $touched] nets to route again"
  global_route -end_incremental
  # The router works on the whole block again. In run P10 the 55 changed nets left 551 markers
  # after its first iteration, so it runs to the level's last iteration, as the main route does.
  detailed_route -output_drc $build/reports/eco_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $route_end_iteration -verbose 1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  check_supplies {VDD VSS}
  save_stage $build/final.odb

  # Timing after the round, extracted once the database is saved
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build/eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco.spef
  }
} else {
  puts [expr {$eco_repair ? "ECO: nothing to repair" : "ECO: repair round not run in this pass"}]
  check_supplies {VDD VSS}
  save_stage $build/final.odb
}

puts [format "ECO: setup WNS %.1f -> %.1f ps, hold WNS %.1f -> %.1f ps" \
  $setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  $hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]]
