# Clock tree of either level, with the SRAM clock pins hung early on it, then setup and hold
# repair against the tree. LEVEL names the level (rdu_part or iris_rdu).

source [file dirname [info script]]/../$::env(LEVEL)/post_place.tcl
source $project/flow/common/clock.tcl

open_stage $build/placed.odb
read_constraints $level_sdc
set_flow_dont_use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set macro_masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]

# Tree on the registers and clock gates
set macro_clock_pins [detach_clock_pins [macro_instances]]
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -balance_levels -repair_clock_nets
estimate_parasitics -placement
save_stage $build/cts_tree.odb

# Macro clock pins on the built tree: SRAMs early for their input hold, blocks early by their
# own insertion delay. Until they are back the macros are unclocked, so the constraints are read
# without their checks here, and with them once the pins are on.
set ::clock_tree_built 1
read_sdc $level_sdc
estimate_parasitics -placement
set early_by_master {}
foreach master $macros {
  dict set early_by_master $master $sram_clock_early_ps
}
set sram_pins {}
set block_pins {}
foreach entry $macro_clock_pins {
  set master [[[[block] findInst [lindex $entry 0]] getMaster] getName]
  if {[dict exists $block_views $master]} {
    lappend block_pins $entry
  } else {
    lappend sram_pins $entry
  }
}
attach_clock_pins $sram_pins clk $macro_masters $early_by_master
if {[llength $block_pins]} {
  feed_block_clocks $block_pins clk $clock_root_buffer
  estimate_parasitics -placement
  repair_clock_nets
  foreach {master lib_file} $block_views {
    puts [format "Clock tree: %s insertion delay %.1f ps from its view" $master [liberty_insertion_ps $lib_file]]
  }
}
detailed_placement
estimate_parasitics -placement

# Constraints again, with the port budgets taken from the built tree
read_constraints $level_sdc
estimate_parasitics -placement

# Repair against the tree
repair_electrical
repair_timing -setup -setup_margin $setup_margin_ps -skip_pin_swap
hold_repair $hold_margin_ps 40
detailed_placement
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Reports
estimate_parasitics -placement
file mkdir $build/reports
report_clock_tree $build/reports/cts_clock_tree.txt $macro_masters
report_stage_timing $build/reports/cts_timing.rpt "Clock tree"
save_stage $build/cts.odb
