# Layout outputs of either level (LEVEL = rdu_part or iris_rdu) from its final database: DEF,
# netlist, extracted parasitics and timing at both corners

source [file dirname [info script]]/../$::env(LEVEL)/post_place.tcl

open_stage $build/final.odb
# Sign-off's view of the functional mode: scan_en held low, unlike the flow's own reading
set ::clock_tree_built 1
read_sdc $level_sdc
file mkdir $build/reports

write_def $build/final.def

set physical_only {}
foreach master [lsort -unique [lmap inst [[block] getInsts] {[$inst getMaster] getName}]] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical_only $master
  }
}
write_verilog -remove_cells $physical_only $build/final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

# Timing from the extracted parasitics
report_stage_timing $build/reports/final_timing.rpt "Final" 10

# Constraints for integration, with the port budgets resolved against this tree: the functional
# mode, then scan shift, which sign-off reads on top of the functional file
file mkdir $build/handoff
write_sdc -no_timestamp $build/handoff/$design.sdc
read_sdc [string map {.func.sdc .shift.sdc} $level_sdc]
write_sdc -no_timestamp $build/handoff/$design.shift.sdc
