# rdu_part stages from the clock tree on: views, paths and settings

source [file dirname [info script]]/../common/flow.tcl
source $project/flow/common/corners.tcl
source $project/flow/rdu_part/settings.tcl
set build $project/build/rdu_part
set level_sdc $project/constraints/rdu_part.func.sdc

proc open_stage {odb} {
  global macros
  read_kit_corners $macros
  read_db $odb
}

# Hardened blocks and the Liberty view that gives their insertion delay
set block_views {}

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_cluster_size 20
set clock_cluster_diameter 40
set sram_clock_early_ps 50

# Repair after the tree and after global routing. Hold inside the block reads 4 to 6 ps worse
# in flat timing than alone, so the block keeps that much over the specification's margin.
set setup_margin_ps 10
set hold_margin_ps 8
# Run P9's extracted wires left 6 pins up to 16% over the slew limit, and its ECO round then
# stopped in the detailed router (DRT-1231), so the margin is taken before the route
set repair_slew_margin 20

# Routing
set route_adjustment 0.25
# Detailed routing stops after this many iterations, or earlier with no marker left. Run P6
# took 4 h 20 min on 8 threads to reach 6 markers after iteration 6, and run P7 reached 9 after
# iteration 5 in 3 h 30 min, both with about 7,400 hold buffers; the clock-gate-grouped scan
# chains are meant to remove most of the 4,798 on scan inputs.
set route_end_iteration 10
# Fillers of every flavour: a row that holds RVT or SLVT cells needs their implant
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

# ECO round on the routed database: where the extracted timing or the slew and capacitance
# limits fail, one round of repair and incremental routing
set eco_repair 1
