# iris_rdu stages from the clock tree on: views, paths and settings

source [file dirname [info script]]/setup.tcl
source $project/flow/common/corners.tcl
# Stages from the clock tree on: both corners, with the partition's view of each
set design iris_rdu
set level_sdc $top_sdc
proc open_stage {odb} {
  global macros abstract_dir
  read_kit_corners $macros [dict create rdu_part \
    [dict create slow $abstract_dir/rdu_part_slow.lib fast $abstract_dir/rdu_part_fast.lib]]
  read_lef $abstract_dir/rdu_part.lef
  read_db $odb
}

# Hardened blocks and the Liberty view that gives their insertion delay
set block_views [list rdu_part $abstract_dir/rdu_part_slow.lib]

# Routing: signals on M2 to M7, M8 and M9 for the grid only
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set sram_clock_early_ps 50
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_buffer_ps 20

# Repair after the tree and after global routing. test_mode is held low in the functional
# constraints, and its net crosses the die to the reset bypasses and clock gates (run T7 left
# it unbuffered, with 2.8 ns of slew after placement).
set repair_free_ports {test_mode}
# Run T8's incremental global route stopped in repair_timing with GRT-0229 (usage 65535 on one
# edge), so the top routes again in full after repair
set grt_incremental 0
set setup_margin_ps 10
set hold_margin_ps 5

# Routing and fill
set route_adjustment 0.25
# Detailed routing stops after this many iterations. The top's first iteration took about 45
# minutes on 6 threads (run T6), so this pass routes it once and leaves the markers to the next.
set route_end_iteration 1
# Fillers of every flavour: a row that holds RVT or SLVT cells needs their implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO round on the routed database. This pass routes one iteration and keeps its markers, so a
# repair round would route them all again (about 35 minutes on the partition); the ECO stage
# then reports the extracted timing and keeps the routed database as it is.
set eco_repair 0
