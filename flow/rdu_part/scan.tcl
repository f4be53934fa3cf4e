# rdu_part scan insertion: SDFH flops, eight chains stitched by clock gate and location

source [file dirname [info script]]/../common/flow.tcl
source [file dirname [info script]]/../common/scan.tcl
source $project/flow/rdu_part/settings.tcl
set build $project/build/rdu_part

read_stage $macros $build/floorplan.odb
read_constraints $project/constraints/rdu_part.func.sdc
set_flow_dont_use

set flops [scan_swap_flops scan_en]

# A coarse placement gives the flops' locations for stitching. It is dropped afterwards, and
# global placement starts afresh on the stitched netlist.
global_placement -density $place_density -overflow 0.3

# Chains by clock-gate group, as at the top. Run P7 stitched by location alone, and the hold
# repair put 4,798 buffers on scan inputs: the tree balanced the gated groups only coarsely (mean
# latencies from 156 to 217 ps), so a hop between two branches failed hold at the fast corner.
# Groups are cut to at most 150 flops, so that the eight chains stay within about that of
# each other.
set dbu [[block] getDbUnitsPerMicron]
set chains [scan_order_grouped $flops $scan_chains [expr {40 * $dbu}] [expr {5 * $dbu}] 150]
scan_stitch $chains scan_in scan_out

# Back to a floorplan
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

save_stage $build/scan.odb
