# iris_rdu floorplan: partitions along the south edge, reorder SRAMs across the top band
source [file dirname [info script]]/setup.tcl

read_top
read_verilog $build/synth.v
link_design iris_rdu
read_constraints $top_sdc
set_flow_dont_use
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Grid of placement: 0.432 um is a whole number of sites (0.054) and M5 tracks (0.048), and
# 2.16 um a whole number of rows (0.27) and M4 tracks (0.048).
set x_grid 0.432
set row_height 0.27
set y_grid 2.16

# Partitions, west to east
set partitions [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rdu_part" *] {get_full_name $cell}]]
if {$partitions ne {u_part0 u_part1 u_part2 u_part3}} {
  error "expected partitions u_part0 to u_part3, found: $partitions"
}
set part_master [[ord::get_db] findMaster rdu_part]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]

# Die: side margins, four partitions with three channels, the controller strip below them and
# the top band above them
set margin 5.0
set channel 10.0
set strip 5.0
set band 80.0
set core_inset 1.08

set part_x {}
set x [snap_up $margin $x_grid]
foreach name $partitions {
  lappend part_x $x
  set x [snap_down [expr {$x + $part_width + $channel}] $x_grid]
}
set part_y [snap_up $strip $row_height]
set part_top [expr {$part_y + $part_height}]
set die_width [snap_up [expr {[lindex $part_x end] + $part_width + $margin}] $x_grid]
set die_height [snap_up [expr {$part_top + $band}] $row_height]
set core_area [list $core_inset $core_inset [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, partition %.3f x %.3f um" $die_width $die_height $part_width $part_height]

# place_macro reads the name as a pattern, so brackets are escaped
proc place_block {name x y orientation} {
  place_macro -macro_name [string map {[ \\[ ] \\]} $name] -location [list $x $y] -orientation $orientation -exact
}

foreach name $partitions x $part_x {
  place_block $name $x $part_y R0
}

# Reorder SRAMs
# Sorted by name, so that each client's four SRAMs are neighbours, client 0 in the west. They
# stand in pairs facing each other across a channel that holds their hold buffers and drain
# logic. The west one of a pair is mirrored, since the macro's pins are on its west edge.
set srams [lsort -dictionary [lmap cell [get_cells -filter "ref_name == fakeregfile_64x64" *] {get_full_name $cell}]]
if {[llength $srams] != 16} {
  error "expected 16 fakeregfile_64x64, found [llength $srams]"
}
set sram_master [[ord::get_db] findMaster fakeregfile_64x64]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set facing_gap 12.0
set back_gap 6.0
set row_width [expr {16 * $sram_width + 8 * $facing_gap + 7 * $back_gap}]
set sram_y [snap_down [expr {$part_top + ($band - $sram_height) / 2}] $y_grid]
set x [snap_down [expr {($die_width - $row_width) / 2}] $x_grid]
set pair_west {}
set pair_east {}
foreach {west east} $srams {
  lappend pair_west $x
  place_block $west $x $sram_y MY
  set x [snap_up [expr {$x + $sram_width + $facing_gap}] $x_grid]
  place_block $east $x $sram_y R0
  lappend pair_east [expr {$x + $sram_width}]
  set x [snap_up [expr {$x + $sram_width + $back_gap}] $x_grid]
}

# Rows stop short of every block, and taps go in
set halo 1.08
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Pins
# Each pin sits on a track of its layer: M5 (vertical) on the north and south edges, M4
# (horizontal) on the west edge.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_width 0.024
set pin_depth 0.288

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_on_edge {names edge from to} {
  global die_width die_height pin_width pin_depth
  if {[llength $names] == 0} {
    error "no pins for the $edge edge between $from and $to"
  }
  set tracks [expr {int(($to - $from) / 0.048)}]
  set step [expr {$tracks / [llength $names]}]
  if {$step < 1} {
    error "[llength $names] pins do not fit the $edge edge between $from and $to"
  }
  set track [expr {int(ceil(($from - 0.012) / 0.048))}]
  foreach name $names {
    set position [expr {0.012 + $track * 0.048}]
    switch $edge {
      north { place_pin -pin_name $name -layer M5 -location [list $position [expr {$die_height - $pin_depth / 2}]] -pin_size [list $pin_width $pin_depth] }
      west { place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] $position] -pin_size [list $pin_depth $pin_width] }
    }
    incr track $step
  }
}

# Controller pins straight below the partition's own, in the same order
foreach name $partitions {
  set index [string index $name end]
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match mc_* $pin]} continue
    set box [$iterm getBBox]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set port mc${index}_[string range $pin 3 end]
    place_pin -pin_name $port -layer M5 -location [list $center [expr {$pin_depth / 2}]] -pin_size [list $pin_width $pin_depth]
    set placed [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    if {abs(([$placed xMin] + [$placed xMax]) / 2.0 / $dbu - $center) > 0.001} {
      error "$port is not directly below $name/$pin"
    }
  }
}

# Client pins on the north edge, each client above its own two SRAM pairs. The row is centred,
# so the middle of the die falls in the gap between clients 1 and 2, where the clock and the
# main reset come in.
set reach [expr {$back_gap / 2 - 0.5}]
for {set client 0} {$client < 4} {incr client} {
  set from [expr {[lindex $pair_west [expr {2 * $client}]] - $reach}]
  set to [expr {[lindex $pair_east [expr {2 * $client + 1}]] + $reach}]
  place_on_edge [port_names axi${client}_*] north $from $to
}
set middle [expr {$die_width / 2}]
place_on_edge {clk rst_n} north [expr {$middle - 0.4}] [expr {$middle + 0.4}]

# Register port, scan and test pins on the west edge, in the band
place_on_edge [port_names {reg_* scan_* test_mode}] west [expr {$part_top + 2.0}] [expr {$die_height - 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

check_macro_placement
save_stage $build/floorplan.odb
