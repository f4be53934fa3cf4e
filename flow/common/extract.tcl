# Parasitics of the routed database of either level (LEVEL), for the ECO stage. A session of
# its own, because extract_parasitics drops the router's patches from the database it reads.

source [file dirname [info script]]/../$::env(LEVEL)/post_place.tcl

open_stage $build/routed.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/routed.spef
