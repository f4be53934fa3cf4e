# Procedures shared by the flow stages of both levels

set project [file normalize [file dirname [info script]]/../..]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# Kit views at the slow corner, and our SRAM views
proc read_kit {macros} {
  global project platform_dir
  source $platform_dir/liberty_suppressions.tcl

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }

  # Standard cells first: the session's units (ps, fF) are those of the first library
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach macro $macros {
    read_liberty $project/build/kit/$macro.lib
  }
}

proc read_stage {macros odb} {
  read_kit $macros
  read_db $odb
}

# Cells that the flow never adds: the platform's list, and DFFHQx4, which has no scan twin
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Read the flow's constraints, with the test pins free, and stop on a name that matches
# nothing or an endpoint that nothing constrains
proc read_constraints {sdc} {
  set ::flow_test_pins_free 1
  tee -variable messages [list read_sdc $sdc]
  set misses [regexp -all -inline -line {^.*not found.*$} $messages]
  if {[llength $misses]} {
    error "$sdc: [llength $misses] names match nothing: [join $misses {; }]"
  }
  if {[check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks] != 1} {
    error "$sdc: check_setup found unconstrained endpoints, unclocked registers or loops"
  }

  # Inputs without an input delay must be the asynchronous ones, which the SDC bounds
  # by set_max_delay instead
  tee -variable missing {check_setup -verbose -no_input_delay}
  foreach line [split $missing \n] {
    set port [string trim $line]
    if {$port eq "" || [string match "Warning:*" $port]} {
      continue
    }
    if {$port ni $::asynchronous_inputs} {
      error "$sdc: input $port has no input delay and is not an asynchronous input"
    }
  }
}

# Inputs that the specification calls asynchronous; a level's settings add its own
set asynchronous_inputs {}

proc block {} {
  return [ord::get_db_block]
}

proc macro_instances {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {master_name} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance of $master_name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc um {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Every macro is fixed inside the core, on the manufacturing grid, and overlaps no other
proc check_macro_placement {} {
  set core [[block] getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [macro_instances]
  set faults {}
  set index 0
  foreach inst $macros {
    incr index
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach other [lrange $macros $index end] {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  puts "Macro placement: [llength $macros] macros fixed in the core, on grid, apart"
}

# Every supply pin is on its net, and each net forms one grid that reaches its pins. Before
# placement only the grid itself is checked.
proc check_supplies {nets {placed 1}} {
  set open {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $nets} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
  set mode [expr {$placed ? {} : {-floorplanning}}]
  foreach net $nets {
    if {[check_power_grid -net $net {*}$mode] != 1} {
      error "supply net $net fails check_power_grid"
    }
  }
  puts "Supplies: every supply pin on [join $nets { or }], grids connected"
}

proc save_stage {path} {
  file mkdir [file dirname $path]
  write_db $path.new
  file rename -force $path.new $path
}

# Port buffers on every input and output, clocks left to the tree. buffer_ports leaves some
# inputs bare (test_mode at the top among them), so each input that still drives more than its
# own buffer gets one here.
proc buffer_all_ports {clocks} {
  buffer_ports -inputs -outputs
  set added {}
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clocks} continue
    set loads [$net getITerms]
    if {[llength $loads] == 0} continue
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [sta::find_net [$net getName]] -buffer_name ${name}_port_buffer
    lappend added [$bterm getName]
  }
  puts "Port buffers added to: $added"
}
