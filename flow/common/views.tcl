# Hand-off timing view of one corner (VIEW_CORNER = slow, typical or fast) for either level
# (LEVEL), from the final database and its extracted parasitics. Run once per corner: with
# several corners in one session, every view gets the slow clock-to-output.

source [file dirname [info script]]/../$::env(LEVEL)/post_place.tcl
set corner $::env(VIEW_CORNER)
set out_dir $build/handoff
file mkdir $out_dir

source $platform_dir/liberty_suppressions.tcl
read_kit_lefs $macros
foreach lib [kit_liberty_files [dict get {slow SS typical TT fast FF} $corner]] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $project/build/kit/$macro.lib
}
# The top reads the partition's view of the same corner
if {[info exists abstract_dir]} {
  read_lef $abstract_dir/rdu_part.lef
  read_liberty $abstract_dir/rdu_part_$corner.lib
}
read_db $build/final.odb

# Constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc (25 ps), so the SDC is
# read without its set_driving_cell lines. The test pins stay free, so that the model keeps the
# scan arcs as well.
set sdc_in [open $level_sdc]
set kept {}
set dropped 0
foreach line [split [read $sdc_in] \n] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $sdc_in
set sdc_copy $build/views_$corner.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out "# [file tail $level_sdc] without set_driving_cell, written by flow/common/views.tcl"
puts $sdc_out [join $kept \n]
close $sdc_out
puts "Views: $dropped set_driving_cell lines left out of the SDC"
set ::clock_tree_built 1
read_constraints $sdc_copy
read_spef $build/final.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
}
