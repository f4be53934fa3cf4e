# iris_rdu scan insertion: top chains 0 to 7 run through chain k of u_part0 to u_part3 and then
# through the top's own main-domain segment, from east to west, so that each chain leaves the
# top from a flop near its scan_out pin on the west edge; chain 8 holds the reg_clk flops

source [file dirname [info script]]/setup.tcl
source $project/flow/common/scan.tcl

read_top $build/floorplan.odb
read_constraints $top_sdc
set_flow_dont_use

# The two reset synchronizers assert asynchronously, and no scan flop of the kit has an
# asynchronous reset. Their four flops stay out of the chains, and test_mode bypasses them from
# the pins.
set unscanned {}
foreach inst [[block] getInsts] {
  if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend unscanned [$inst getName]
  }
}
set expected {u_main_reset_sync.stage_first u_main_reset_sync.stage_second u_reg_reset_sync.stage_first u_reg_reset_sync.stage_second}
if {[lsort [lmap name $unscanned {regsub {\$.*} $name {}}]] ne $expected} {
  error "asynchronous flops other than the reset synchronizers: $unscanned"
}
set flops [scan_swap_flops scan_en {DFFASRHQN*}]

# Clock domain of a flop: its clock net traced back through clock gates to a clock port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {![string match ICG* [[$driver getMaster] getName]]} {
        error "[$inst getName]: clock driven by [$driver getName], which is no clock gate"
      }
      set next [[$driver findITerm CLK] getNet]
    }
    set net $next
  }
  error "[$inst getName]: clock reaches no port"
}

set main_flops {}
set register_flops {}
foreach inst $flops {
  switch [clock_root $inst] {
    clk { lappend main_flops $inst }
    reg_clk { lappend register_flops $inst }
    default { error "[$inst getName] is clocked by neither clk nor reg_clk" }
  }
}
puts "Scan: [llength $main_flops] flops on clk, [llength $register_flops] on reg_clk"

# A coarse placement gives the flops' locations for stitching; global placement later starts
# afresh on the stitched netlist
global_placement -density 0.6 -overflow 0.3

set site [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getSite]
set lane_width [expr {[[block] getDbUnitsPerMicron] * 10 * [um [$site getHeight]]}]

# The top's segment of each main chain holds whole groups of flops that share a clock gate and
# a 40 um slice of the band, so that most hops stay on one branch of the tree. Run T4 stitched
# by location alone and needed 3,822 hold buffers on scan inputs, since neighbours sat on
# branches that the tree balanced only coarsely. The groups are dealt to the chains largest
# first, and each chain takes its groups from east to west: it starts near u_part3, where the
# partitions' part of the chain ends, and ends near the scan ports on the west edge. Run T4
# ended the chains in u_part3, whose scan_out crossed the die to its port.
set dbu [[block] getDbUnitsPerMicron]
set chains [scan_order_grouped $main_flops 8 [expr {40 * $dbu}] [expr {5 * $dbu}]]

# No chain may end on a synchronizer's first stage, because its output port would then carry a
# crossing. Such a flop moves to the front of its chain.
lappend chains [lindex [scan_order $register_flops 1 $lane_width] 0]
set chains [lmap chain $chains {
  while {[string match *stage_first* [[lindex $chain end] getName]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
  }
  set chain
}]
scan_stitch $chains scan_in scan_out

# Each main chain enters u_part0 from its input port, leaves u_part3 into the first flop of the
# top's segment, and leaves the last flop of the segment at its output port (stitched above).
# The RTL already chains the partitions to each other.
set first_part [[block] findInst u_part0]
set last_part [[block] findInst u_part3]
for {set chain 0} {$chain < 8} {incr chain} {
  set in_net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set first_si [[lindex $chains $chain 0] findITerm SI]
  $first_si disconnect
  set part_in [$first_part findITerm "scan_in\[$chain\]"]
  set old_net [$part_in getNet]
  $part_in disconnect
  $part_in connect $in_net
  if {$old_net ne "NULL"} {
    remove_orphan_drivers $old_net
  }

  set part_out [$last_part findITerm "scan_out\[$chain\]"]
  set part_end [$part_out getNet]
  if {$part_end eq "NULL"} {
    set part_end [odb::dbNet_create [block] "scan_chain${chain}_parts_out"]
    $part_out connect $part_end
  }
  $first_si connect $part_end
}

# Check each chain from its input port: the partitions in order, then flops SI to QN
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set before_parts 0
  set parts {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        incr length
        set next [[$inst findITerm QN] getNet]
      } elseif {$pin eq "scan_in\[$chain\]" && [[$inst getMaster] getName] eq "rdu_part"} {
        if {![llength $parts]} {
          set before_parts $length
        }
        lappend parts [$inst getName]
        set next [[$inst findITerm "scan_out\[$chain\]"] getNet]
      }
    }
    if {$next eq ""} break
    set net $next
  }
  set expected [expr {$chain < 8 ? {u_part0 u_part1 u_part2 u_part3} : {}}]
  if {$parts ne $expected} {
    error "chain $chain passes partitions {$parts}, expected {$expected}"
  }
  set out_port [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
  if {$out_port ne "scan_out\[$chain\]"} {
    error "chain $chain ends on {$out_port}, not on scan_out\[$chain\]"
  }
  if {$before_parts} {
    error "chain $chain passes $before_parts top flops before the partitions"
  }
  puts "Scan: chain $chain, [llength $parts] partitions, then $length top flops"
}

foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}

save_stage $build/scan.odb
