# iris_rdu global placement, with slow-corner timing and a picture of the result

source [file dirname [info script]]/setup.tcl

read_top $build/pdn.odb
read_constraints $top_sdc
set_flow_dont_use
source $platform_dir/setRC.tcl

# Port buffers: the controller ports' buffers land in the strip below their partition
buffer_all_ports {clk reg_clk}

# The band is about a fifth full (cells and SRAMs), but at a target density of 0.65 the placer packed
# the logic around the SRAMs in its middle, and global routing overflowed there (run T4). At 0.5
# the logic spreads along the band.
# One site of padding on each side of every cell. The first detailed-route pass of run T8 left
# 20,415 markers, most of them end-of-line and short markers between neighbouring cells' pins on
# M2, packed in the return crossbar's strip between the partitions and the SRAM row at 8 to 11
# signal pins per um2. The band has room to spread them.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.5 -pad_left 1 -pad_right 1
estimate_parasitics -placement
# test_mode is freed while repair runs, since the resizer leaves a constant net bare
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose
save_stage $build/placed.odb

# Reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

set die [[block] getDieArea]
set core [[block] getCoreArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set summary [open $reports/place_summary.txt w]
puts $summary [format "die_um %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
puts $summary [format "die_area_um2 %.1f" [expr {[um [$die dx]] * [um [$die dy]]}]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary "cells $cells"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "utilisation_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup_wns_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_wns_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $summary
puts [exec cat $reports/place_summary.txt]

# Picture of the cells and blocks, without the grid
# The picture needs a display, so Qt draws off screen. Cells are drawn only in the detailed view.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.5 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Shape Types/Routing/*} false} \
  $build/iris_rdu_placed.png
