# Scan insertion by odb: plain flops become scan flops, chains are stitched by location

# Swap every DFFHQN flop for the SDFH flop of the same drive, keeping its name and nets, and
# tie its scan enable to the port. SDFH has QN only, like DFFHQN, so the function is kept.
# Flops whose master matches a pattern in unscanned stay out of the chains.
proc scan_swap_flops {scan_enable_port {unscanned {}}} {
  set db [ord::get_db]
  set enable_net [scan_port_net $scan_enable_port]
  set swapped {}
  set refused {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set left_out 0
    foreach pattern $unscanned {
      if {[string match $pattern $master_name]} {
        set left_out 1
      }
    }
    if {$left_out} {
      puts "Scan: [$inst getName] ($master_name) left out of the chains"
      continue
    }
    if {![regsub {^DFFHQN} $master_name SDFH twin_name]} {
      if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master_name]} {
        lappend refused "[$inst getName] ($master_name)"
      }
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name for $master_name"
    }

    # dbInst swapMaster refuses masters with other pins, so the flop is rebuilt
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create [block] $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    odb::dbInst_destroy $inst
    [$scan_inst findITerm SE] connect $enable_net
    lappend swapped $scan_inst
  }
  if {[llength $refused]} {
    error "[llength $refused] registers have no scan twin: [lrange $refused 0 9]"
  }
  puts "Scan: [llength $swapped] flops swapped to SDFH"
  return $swapped
}

proc scan_port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Split the flops into equal chains by x, and run each chain down and up through an even
# number of lanes, so that it starts and ends near the north edge where its ports are.
proc scan_order {flops chains lane_width} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set ordered {}
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $total / $chains}]
    set members [lrange $located $start [expr {$end - 1}]]
    set start $end
    set width [expr {[lindex $members end 0] - [lindex $members 0 0]}]
    set lanes [expr {max(2, 2 * round($width / (2.0 * $lane_width)))}]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
      set lane_members [lrange $members [expr {$lane * [llength $members] / $lanes}] \
        [expr {($lane + 1) * [llength $members] / $lanes - 1}]]
      set lane_members [lsort -integer -index 1 $lane_members]
      if {$lane % 2 == 0} {
        set lane_members [lreverse $lane_members]
      }
      lappend order {*}[lmap member $lane_members {lindex $member 2}]
    }
    lappend ordered $order
  }
  return $ordered
}

# Stitch each chain from scan_in[k] through SI and QN to scan_out[k]; whatever drove
# scan_out[k] before (its tie cell) is removed
proc scan_stitch {chains in_port out_port} {
  set chain 0
  foreach flops $chains {
    set previous [scan_port_net "$in_port\[$chain\]"]
    foreach inst $flops {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "scan_chain${chain}_[$inst getName]"]
        $output connect $previous
      }
    }

    set out_bterm [[block] findBTerm "$out_port\[$chain\]"]
    set old_net [$out_bterm getNet]
    $out_bterm disconnect
    $out_bterm connect $previous
    if {$old_net ne "NULL"} {
      remove_orphan_drivers $old_net
    }
    puts "Scan: chain $chain has [llength $flops] flops"
    incr chain
  }
}

# Remove a net that drives nothing any more, with the cells that only fed it
proc remove_orphan_drivers {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_orphan_drivers $input
    }
  }
}

# Chains by clock gate: whole groups of flops that share a clock gate and a slice of the block,
# so that most hops stay on one branch of the clock tree. The groups are dealt to the chains
# largest first, and each chain takes its groups from east to west.
proc scan_clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc scan_order_grouped {flops chains slice lane {largest 0}} {
  set groups {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend groups [list [scan_clock_gate_of $inst] [expr {$x / $slice}]] [list $x $y $inst]
  }

  # A group larger than largest is cut into pieces by height, south to north, so that the
  # chains can be dealt to within about one piece of each other
  if {$largest > 0} {
    set pieces {}
    dict for {key members} $groups {
      if {[llength $members] <= $largest} {
        dict set pieces $key $members
        continue
      }
      set count [expr {int(ceil([llength $members] / double($largest)))}]
      set size [expr {int(ceil([llength $members] / double($count)))}]
      set members [lsort -integer -index 1 $members]
      for {set piece 0} {$piece < $count} {incr piece} {
        dict set pieces [list {*}$key $piece] [lrange $members [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
      }
    }
    set groups $pieces
  }
  set sized [lsort -integer -decreasing -index 1 [lmap {key members} $groups {list $key [llength $members]}]]
  set counts [lrepeat $chains 0]
  set dealt [lrepeat $chains {}]
  foreach entry $sized {
    lassign $entry key size
    set members [dict get $groups $key]
    set smallest [lsearch -exact $counts [tcl::mathfunc::min {*}$counts]]
    set x_sum 0
    foreach member $members {
      incr x_sum [lindex $member 0]
    }
    lset dealt $smallest [linsert [lindex $dealt $smallest] end [list [expr {$x_sum / $size}] $members]]
    lset counts $smallest [expr {[lindex $counts $smallest] + $size}]
  }

  # Within a group, lanes across the band, taken alternately east and west
  set ordered {}
  foreach chain_groups $dealt {
    set order {}
    foreach group [lsort -integer -decreasing -index 0 $chain_groups] {
      set by_lane {}
      foreach member [lindex $group 1] {
        dict lappend by_lane [expr {[lindex $member 1] / $lane}] $member
      }
      set turn 0
      foreach lane_index [lsort -integer -decreasing [dict keys $by_lane]] {
        set lane_members [lsort -integer -index 0 [dict get $by_lane $lane_index]]
        if {$turn % 2 == 0} {
          set lane_members [lreverse $lane_members]
        }
        lappend order {*}[lmap member $lane_members {lindex $member 2}]
        incr turn
      }
    }
    lappend ordered $order
  }

  # Whole groups leave the chains a few flops apart, so flops move one at a time from the end
  # of the longest chain to the end of the shortest until none differ by more than one
  while {1} {
    set lengths [lmap order $ordered {llength $order}]
    set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
    set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
    if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} break
    lset ordered $shortest [linsert [lindex $ordered $shortest] end [lindex $ordered $longest end]]
    lset ordered $longest [lrange [lindex $ordered $longest] 0 end-1]
  }
  puts "Scan: [dict size $groups] groups of flops, chain segments of [join $counts { }] flops\
    before balancing, [join [lmap order $ordered {llength $order}] { }] after"
  return $ordered
}
