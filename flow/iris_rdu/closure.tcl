# Procedures of the top's ECO stage on the routed database: set-up, flavour swaps and sizing

# A routed database with its extraction at both corners, and the constraints read after the
# parasitics, since the port budgets count from the extracted tree
proc open_routed_stage {odb spef} {
  global build level_sdc platform_dir signal_layers clock_layers route_adjustment
  open_stage $odb
  set ::clock_tree_built 1
  set_flow_dont_use
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_global_routing_layer_adjustment [join $signal_layers -] $route_adjustment
  file mkdir $build/reports
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  read_constraints $level_sdc
}

# Only the new and resized cells move
proc place_changed_cells {masters_before} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters_before $name]} continue
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_masters {} {
  set masters {}
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
proc db_inst {name} {
  return [sta::sta_to_db_inst [get_cells $name]]
}

# Worst slack of a kind, leaving out the paths from scan_en, which sign-off holds low in the
# functional mode
proc functional_wns {kind} {
  set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property [lindex [get_property $path points] 0] pin]]
    if {$start ne "scan_en"} {
      return [get_property $path slack]
    }
  }
  error "no functional $kind path among the 100 worst"
}

# Pins over their slew limit, from the report
proc slew_violators {} {
  tee -variable text {report_check_types -max_slew -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

# One comma-separated line a row, under a comment line
proc write_rows {path comment rows} {
  set out [open $path w]
  puts $out "# $comment"
  foreach row $rows {
    puts $out [join $row ,]
  }
  close $out
}

# Worst paths of one kind as {endpoint {instance ...}}, paths from scan_en left out. Names are
# gathered before any query that could search again, which would free the paths.
proc worst_paths {kind count margin_ps} {
  set corner [expr {$kind eq "max" ? "slow" : "fast"}]
  set found {}
  foreach path [find_timing_paths -path_delay $kind -scenes $corner -group_path_count $count \
    -endpoint_path_count 1 -slack_max $margin_ps -sort_by_slack] {
    set points [get_property $path points]
    set start [get_full_name [get_property [lindex $points 0] pin]]
    if {$start eq "scan_en"} continue
    set end [get_full_name [get_property [lindex $points end] pin]]
    set names {}
    foreach point $points {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [$pin instance]
      if {$inst eq "NULL"} continue
      lappend names [get_full_name $inst]
    }
    lappend found [list $end $names]
  }
  return $found
}

proc path_instances {kind count margin_ps} {
  return [lmap entry [worst_paths $kind $count $margin_ps] {lindex $entry 1}]
}

# Pin or port at the end of a path
proc end_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

# Flavour swaps
proc flavour_twin {master flavour} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$flavour" twin] || $twin eq $master} {
    return ""
  }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# Cells that a swap may touch: logic and registers, but no clock cell, latch, macro or
# partition. A register's clock pin is on the tree, and its load there is the same in every
# flavour to within a few tenths of a femtofarad.
proc swappable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  set name [$master getName]
  if {[regexp {^(DLL|DHL|ICG|ASYNC)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Swaps a cell and keeps the swap only if the worst slack of the other kind at its output
# (min for a setup swap, max for a hold swap) stays at or above floor_ps
proc swap_to {inst flavour kind floor_ps} {
  global swap_log
  set master [[$inst getMaster] getName]
  set twin [flavour_twin $master $flavour]
  if {$twin eq ""} {
    return 0
  }
  set output [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] \
    -filter "direction == output"]
  if {[llength $output] != 1} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $twin]
  if {[get_property $output slack_$kind] < $floor_ps} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    return 0
  }
  lappend swap_log [list [$inst getName] $master $twin]
  return 1
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {double($slvt) / $cells}]
}

proc report_swap_slacks {label} {
  set setup [functional_wns max]
  set hold [functional_wns min]
  puts [format "Swap %s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew misses" $label $setup $hold \
    [sta::max_slew_violation_count]]
}

# Every master of the database by function and flavour, with its drive. The kit names a cell
# FUNCTIONxDRIVE_ASAP7_75t_FLAVOUR; only whole drives are taken (the platform bars the
# fractional ones, xp33 and the like), and no register, latch, clock gate or delay cell.
proc collect_drives {} {
  global drives_by_family
  set drives_by_family {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^([A-Z][A-Z0-9a-z]*?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $name -> function drive fast flavour]} {
        continue
      }
      if {[regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|TIE|FILL|DECAP|TAP|HB)} $function]} continue
      dict lappend drives_by_family "$function/$flavour" [list $drive $fast $name]
    }
  }
}

# Larger drives of a cell's own function and flavour, smallest first
proc larger_drives {master} {
  global drives_by_family
  if {![regexp {^([A-Z][A-Z0-9a-z]*?)x([0-9]+)(f?)_ASAP7_75t_(L|R|SL)$} $master -> function drive fast flavour]} {
    return {}
  }
  if {![dict exists $drives_by_family "$function/$flavour"]} {
    return {}
  }
  set larger {}
  foreach entry [lsort -integer -index 0 [dict get $drives_by_family "$function/$flavour"]] {
    lassign $entry other_drive other_fast name
    if {$other_drive > $drive || ($other_drive == $drive && $other_fast ne "" && $fast eq "")} {
      lappend larger $name
    }
  }
  return $larger
}

# Cells that a sizing may touch: logic and buffers, no clock cell, register, macro or partition
proc sizable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The point (x, y) if it lies off every macro and partition; else the point moved straight out
# of the one that holds it, across that one's nearest edge, to margin beyond it, provided that
# it is then off every block and inside the core; else "". Database units.
proc point_off_blocks {x y margin} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set moves [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
    set core [[block] getCoreArea]
    if {$new_x < [$core xMin] || $new_x > [$core xMax] || $new_y < [$core yMin] || $new_y > [$core yMax]} {
      return ""
    }
    if {[inside_block $new_x $new_y]} {
      return ""
    }
    return [list $new_x $new_y]
  }
  return [list $x $y]
}

proc inside_block {x y} {
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}


# Setup swaps: every cell on a path short of margin_ps to SLVT, or an RVT cell to LVT where SLVT
# takes its output under the hold floor, while the SLVT share allows
proc setup_swap_passes {label margin_ps} {
  global swap_passes swap_hold_floor_ps swap_slvt_share_max
  for {set pass 0} {$pass < $swap_passes} {incr pass} {
    set swapped 0
    foreach names [path_instances max 2000 $margin_ps] {
      foreach name $names {
        set inst [db_inst $name]
        if {![swappable $inst]} continue
        if {[swap_to $inst SL min $swap_hold_floor_ps]} {
          incr swapped
        } elseif {[string match *_R [[$inst getMaster] getName]] && [swap_to $inst L min $swap_hold_floor_ps]} {
          incr swapped
        }
      }
    }
    report_swap_slacks "$label setup swap $pass, $swapped cells"
    if {!$swapped || [slvt_share] > $swap_slvt_share_max} break
  }
}

# Clock gates whose enable still misses setup. An SLVT gate has a shorter setup check but also
# switches its registers a few ps earlier, so a swap stays only if the enable gains and neither
# worst slack of the block gets worse.
proc gate_swaps {} {
  global swap_log
  set gate_names {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
    set end [get_full_name [get_property [lindex [get_property $path points] end] pin]]
    if {[string match */ENA $end]} {
      lappend gate_names [string range $end 0 end-4]
    }
  }
  foreach name [lsort -unique $gate_names] {
    set inst [db_inst $name]
    set master [[$inst getMaster] getName]
    set twin [flavour_twin $master SL]
    if {$twin eq ""} continue
    set enable [get_pins $name/ENA]
    set enable_before [get_property $enable slack_max]
    set setup_before [functional_wns max]
    set hold_before [functional_wns min]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    if {[get_property $enable slack_max] <= $enable_before || [functional_wns max] < $setup_before \
      || [functional_wns min] < $hold_before} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      continue
    }
    lappend swap_log [list [$inst getName] $master $twin]
  }
}

# Hold swaps: cells on a path short of the hold margin to RVT where their setup slack allows,
# the launching register too, since many of these paths have no logic between two registers
proc hold_swap_passes {label} {
  global swap_passes swap_hold_margin_ps swap_hold_setup_guard_ps swap_setup_floor_ps
  for {set pass 0} {$pass < $swap_passes} {incr pass} {
    set swapped 0
    foreach names [path_instances min 2000 $swap_hold_margin_ps] {
      foreach name $names {
        set inst [db_inst $name]
        if {![swappable $inst] || [string match *_R [[$inst getMaster] getName]]} continue
        set output [get_pins -of_objects [get_cells $name] -filter "direction == output"]
        if {[llength $output] != 1 || [get_property $output slack_max] < $swap_hold_setup_guard_ps} continue
        if {[swap_to $inst R max $swap_setup_floor_ps]} {
          incr swapped
        }
      }
    }
    report_swap_slacks "$label hold swap $pass, $swapped cells to RVT"
    if {!$swapped} break
  }
}

# Drivers of pins still over the slew limit to SLVT; with fall_back 1, an RVT driver to LVT where
# SLVT takes its output under the hold floor
proc slew_driver_swaps {fall_back} {
  global swap_hold_floor_ps
  foreach name [slew_violators] {
    set pin [get_pins $name]
    if {$pin eq "" || [$pin instance] eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[get_property $pin direction] ne "output"} {
      set iterm [[$iterm getNet] getFirstOutput]
      if {$iterm eq "NULL"} continue
    }
    set inst [$iterm getInst]
    if {![swappable $inst]} continue
    if {![swap_to $inst SL min $swap_hold_floor_ps] && $fall_back \
      && [string match *_R [[$inst getMaster] getName]]} {
      swap_to $inst L min $swap_hold_floor_ps
    }
  }
}
