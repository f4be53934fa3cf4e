# Clock tree procedures shared by both levels

# Macro clock pins leave their net before the tree is built, so the builder balances only
# registers and clock gates. Returns {instance pin net} for each pin taken off.
proc detach_clock_pins {instances} {
  set detached {}
  foreach inst $instances {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "CLOCK" && ![string match -nocase *clk [$mterm getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list [$inst getName] [$mterm getName] [$net getName]]
      $iterm disconnect
    }
  }
  puts "Clock tree: [llength $detached] macro clock pins held back from the tree builder"
  return $detached
}

# Latency in ps at a driver or sink pin, midway between early and late, at the slow corner
proc pin_latency_ps {pin clock} {
  set vertex [lindex [$pin vertices] end]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock]} {
    return ""
  }
  set corners [dict get $times $clock]
  set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
  return [expr {[dict get $corners $corner] * 1e12}]
}

proc driver_pin {net_name} {
  foreach pin [get_pins -quiet -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] eq "output"} {
      return $pin
    }
  }
  return ""
}

# Mean register latency of a clock at the slow corner, SRAMs and blocks left out
proc register_latency_ps {clock skip} {
  set latencies [::clock_arrival::latencies $skip]
  if {![dict exists $latencies $clock]} {
    error "clock $clock reaches no register"
  }
  set values {}
  dict for {pin corners} [dict get $latencies $clock] {
    set corner [expr {[dict exists $corners slow] ? "slow" : [lindex [dict keys $corners] 0]}]
    lappend values [expr {[dict get $corners $corner] * 1e12}]
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "Clock tree: %s reaches %d registers, latency %.1f to %.1f ps, mean %.1f ps" $clock \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
  return $mean
}

# Insertion delay of a hardened block, in ps, from its Liberty view (max_clock_tree_path, rise)
proc liberty_insertion_ps {lib_file} {
  set in [open $lib_file]
  set text [read $in]
  close $in
  set start [string first max_clock_tree_path $text]
  if {$start < 0 || ![regexp -start $start {values\("([-0-9.eE]+)"\)} $text -> value]} {
    error "$lib_file has no max_clock_tree_path"
  }
  return $value
}

# Net at the head of a clock net's buffer chain: the port net, or a clock gate's output
proc clock_root_net {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$net getName]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net $input
  }
}

# Each held-back clock pin joins the tree net whose driver is nearest to it among those that
# switch early_ps before the registers' mean, given for each master (an SRAM's 50 ps, or a
# block's own insertion delay). An SRAM's 50 ps input hold is then met by the early clock
# instead of buffers, and a block's registers switch with the level's own. Where no net
# switches that early, the earliest nets of the tree serve.
# Only nets below the pin's own net count. A net behind a clock gate is nearer to some SRAMs,
# and run T7 hung 12 of the top's SRAMs on such nets, which changed the function.
# A level may set sram_clock_buffer: each SRAM then gets that buffer beside it, on the chosen
# net, for both of its clock pins. At the top three SRAMs' six pins (25 fF each) on one leaf
# net slowed that leaf and the leaves below it by up to 150 ps (run T8).
proc attach_clock_pins {detached clock skip early_by_master} {
  global sram_clock_buffer sram_clock_buffer_ps
  set buffered [info exists sram_clock_buffer]
  set buffer_nets {}
  set mean [register_latency_ps $clock $skip]
  set drivers {}
  foreach net [[block] getNets] {
    set name [$net getName]
    if {[$net getSigType] ne "CLOCK"} continue
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL" || ![string match clkbuf* [[$iterm getInst] getName]]} continue
    set pin [driver_pin $name]
    if {$pin eq ""} continue
    set latency [pin_latency_ps $pin $clock]
    if {$latency eq ""} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend drivers [list $name $latency $x $y [clock_root_net $net]]
  }
  if {![llength $drivers]} {
    error "no clock tree drivers found for $clock"
  }

  foreach entry $detached {
    lassign $entry inst_name pin_name old_net
    set inst [[block] findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    if {$buffered && [dict exists $buffer_nets $inst_name]} {
      $iterm connect [dict get $buffer_nets $inst_name]
      puts "Clock tree: $inst_name/$pin_name on its buffer"
      continue
    }
    set target [expr {$mean - [dict get $early_by_master [[$inst getMaster] getName]]}]
    if {$buffered} {
      set target [expr {$target - $sram_clock_buffer_ps}]
    }
    set root [clock_root_net [[block] findNet $old_net]]
    set latencies [lmap driver $drivers {
      if {[lindex $driver 4] ne $root} continue
      lindex $driver 1
    }]
    if {![llength $latencies]} {
      error "no clock tree net below $old_net for $inst_name/$pin_name"
    }
    set earliest [tcl::mathfunc::min {*}$latencies]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set windows {{-25 5} {-50 15} {-100 40}}
    if {$target < $earliest} {
      set windows [list [list [expr {$earliest - $target - 1}] [expr {$earliest - $target + 20}]]]
    }
    foreach window $windows {
      lassign $window low high
      foreach driver $drivers {
        lassign $driver name latency dx dy root_name
        if {$root_name ne $root} continue
        if {$latency < $target + $low || $latency > $target + $high} continue
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $name $distance $latency]
        }
      }
      if {$best ne ""} break
    }
    if {$best eq ""} {
      error "no clock tree net switches near [format %.0f $target] ps for $inst_name/$pin_name"
    }
    set tree_net [[block] findNet [lindex $best 0]]
    if {$buffered} {
      set index [dict size $buffer_nets]
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $tree_net
      set buffer_net [odb::dbNet_create [block] sram_clock_net_$index]
      $buffer_net setSigType CLOCK
      [$buffer findITerm Y] connect $buffer_net
      dict set buffer_nets $inst_name $buffer_net
      set tree_net $buffer_net
    }
    $iterm connect $tree_net
    puts [format "Clock tree: %s/%s on %s (driver at %.1f ps, %.1f um away; target %.1f ps)" \
      $inst_name $pin_name [lindex $best 0] [lindex $best 2] [um [lindex $best 1]] $target]
  }
}

# A hardened block's clock pin gets a buffer of its own beside the pin, fed from the clock's
# port net. Hung on the register tree, the block's pin sat on one far net whose wire put its
# registers about 200 ps behind the level's own, and hold repair then ran out of buffers. The
# long wires from the port are buffered afterwards by repair_clock_nets.
proc feed_block_clocks {detached clock buffer_name} {
  set port_net [[[block] findBTerm $clock] getNet]
  set master [[ord::get_db] findMaster $buffer_name]
  foreach entry $detached {
    lassign $entry inst_name pin_name old_net
    set inst [[block] findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y

    # Beside the pin, just outside the block's edge that carries it
    set box [$inst getBBox]
    set buffer_y [expr {abs($y - [$box yMax]) < abs($y - [$box yMin]) ? [$box yMax] + [dbu 1.0] : [$box yMin] - [dbu 1.5]}]
    set name [string map {/ _ . _ [ _ ] _} $inst_name]_clock_feed
    set buffer [odb::dbInst_create [block] $master $name]
    $buffer setLocation $x $buffer_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [block] ${name}_net]
    $net setSigType CLOCK
    foreach buffer_iterm [$buffer getITerms] {
      set type [[$buffer_iterm getMTerm] getSigType]
      if {$type eq "POWER" || $type eq "GROUND"} continue
      if {[$buffer_iterm isInputSignal]} {
        $buffer_iterm connect $port_net
      } elseif {[$buffer_iterm isOutputSignal]} {
        $buffer_iterm connect $net
      }
    }
    $iterm connect $net
    puts [format "Clock tree: %s/%s fed by %s at (%.1f, %.1f) from %s" $inst_name $pin_name $name \
      [um $x] [um $buffer_y] [$port_net getName]]
  }
}

# Insertion delay and skew of each clock at each corner: registers, then every macro clock pin
proc report_clock_tree {file skip} {
  set out [open $file w]
  set latencies [::clock_arrival::latencies $skip]
  puts $out [format "%-10s %-6s %8s %10s %10s %10s %10s" clock corner sinks "min ps" "mean ps" "max ps" "skew ps"]
  dict for {clock pins} $latencies {
    set by_corner {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend by_corner $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $by_corner {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $out [format "%-10s %-6s %8d %10.1f %10.1f %10.1f %10.1f" $clock $corner [llength $values] \
        $low [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}]]
    }
  }
  puts $out ""
  puts $out [format "%-60s %-8s %-6s %10s" "macro clock pin" clock corner "latency ps"]
  set masters [lsort -unique [lmap inst [macro_instances] {[$inst getMaster] getName}]]
  foreach master $masters {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {![string match -nocase *clk [get_property $pin lib_pin_name]]} continue
        set vertex [lindex [$pin vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
          dict for {corner seconds} $corners {
            puts $out [format "%-60s %-8s %-6s %10.1f" [get_full_name $pin] $clock $corner \
              [expr {$seconds * 1e12}]]
          }
        }
      }
    }
  }
  close $out
  puts [exec cat $file]
}
