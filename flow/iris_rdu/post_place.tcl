# iris_rdu stages from the clock tree on: views, paths and settings

source [file dirname [info script]]/setup.tcl
source $project/flow/common/corners.tcl

# From the clock tree on, the partition's views are those of its routed database
set abstract_dir [file normalize $::env(PART_VIEWS_DIR)]
# Stages from the clock tree on: both corners, with the partition's view of each
set design iris_rdu
set level_sdc $top_sdc
proc open_stage {odb} {
  global macros abstract_dir
  read_kit_corners $macros [dict create rdu_part \
    [dict create slow $abstract_dir/rdu_part_slow.lib fast $abstract_dir/rdu_part_fast.lib]]
  read_lef $abstract_dir/rdu_part.lef
  read_db $odb
  set_placement_padding -global -left 1 -right 1
}

# Hardened blocks and the Liberty view that gives their insertion delay
set block_views [list rdu_part $abstract_dir/rdu_part_slow.lib]

# Routing: signals on M2 to M7, M8 and M9 for the grid only
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Clock tree
# The trunk's three levels give eight taps, one to each 77 um stretch of the band, and every
# other tap stands over a partition's clock pin.
set clock_trunk_levels 3
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_segment_um 80
set clock_feed_buffer BUFx8_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance_ps 10
set clock_large_gate 64
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set sram_clock_early_ps 50
set sram_clock_buffer BUFx4_ASAP7_75t_L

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
# Detailed routing stops after this many iterations, as at the partition. Run T8's first
# iteration took 25 minutes on 6 threads and left 20,415 markers of the kinds that the
# partition's route clears (end-of-line and shorts between neighbouring pins on M2).
set route_end_iteration 10
# Fillers of every flavour: a row that holds RVT or SLVT cells needs their implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO round on the routed database. A repair round routes the whole top again (the partition's
# took 53 minutes in run P10), so this pass only extracts and reports, and the ECO stage keeps
# the routed database as it is.
set eco_repair 0
