# rdu_part views for the top: timing model of one corner, and the abstract LEF
# Run once per corner (ABSTRACT_CORNER = slow, typical or fast). With several corners in one session,
# every view gets the slow clock-to-output.

source [file dirname [info script]]/../common/flow.tcl
source $project/flow/common/corners.tcl
set corner $::env(ABSTRACT_CORNER)
set part_db [file normalize $::env(PART_DB)]
set out_dir [file normalize $::env(PART_ABSTRACT_DIR)]
set part_macros {fakeram7_64x256 fakeram_256x64 fakeram7_256x32}
file mkdir $out_dir

source $platform_dir/liberty_suppressions.tcl
foreach lib [kit_liberty_files [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $lib
}
foreach macro $part_macros {
  read_liberty $project/build/kit/$macro.lib
}
read_db $part_db

# Constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc (25 ps), so the
# partition's SDC is read without its set_driving_cell lines. The test pins stay free, so that
# the model keeps the scan arcs as well.
set sdc_in [open $project/constraints/rdu_part.func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc_copy $out_dir/rdu_part.abstract.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out "# rdu_part.func.sdc without set_driving_cell, written by flow/iris_rdu/abstract.tcl"
puts $sdc_out [join $kept \n]
close $sdc_out
puts "Abstract: $dropped set_driving_cell lines left out of the partition's SDC"
# Wires are estimated from placement. Clocks are ideal on the placed database, and propagated
# through the tree once it is built (PART_TREE_BUILT = 1).
if {[info exists ::env(PART_TREE_BUILT)] && $::env(PART_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_constraints $sdc_copy
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name rdu_part_$corner -cell_name rdu_part $out_dir/rdu_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/rdu_part.lef
}
