# Width of the plain channels between the top's partitions, against the specification's 10 um
# usage: CHANNELS_DB=final.odb|top.def [CHANNELS_LEF=partition.lef] openroad -exit -no_init scripts/check_channels.tcl

set max_width_um 10.0
set partition_master rdu_part
puts "rule: every channel between two facing $partition_master outlines is at most [format %g $max_width_um] um wide"

set failed 0
proc miss {text} {
  global failed
  set failed 1
  puts "MISS: $text"
}

if {![info exists ::env(CHANNELS_DB)] || ![file exists $::env(CHANNELS_DB)]} {
  puts "MISS: CHANNELS_DB names no file"
  exit 1
}

# Design
if {[file extension $::env(CHANNELS_DB)] eq ".def"} {
  if {![info exists ::env(CHANNELS_LEF)] || ![file exists $::env(CHANNELS_LEF)]} {
    puts "MISS: a DEF needs CHANNELS_LEF, the partition's abstract"
    exit 1
  }
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
  read_lef $::env(CHANNELS_LEF)
  read_def $::env(CHANNELS_DB)
} else {
  read_db $::env(CHANNELS_DB)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition outlines: name xmin ymin xmax ymax, in um
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![$inst isPlaced]} {
    miss "[$inst getName] is not placed"
    continue
  }
  set box [$inst getBBox]
  lappend outlines [list [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
set outlines [lsort -index 0 -dictionary $outlines]
puts "[$block getName] ($::env(CHANNELS_DB)): [llength $outlines] instances of $partition_master"
foreach outline $outlines {
  puts [format "  %s at (%.3f, %.3f) to (%.3f, %.3f) um" {*}$outline]
}
if {[llength $outlines] < 2} {
  miss "fewer than two placed $partition_master instances, so there is no channel to measure"
  exit 1
}

# Facing pairs
# Two outlines face each other across x when their y spans overlap and no third outline stands
# between them in that overlap; the same across y. A partition that faces no other has no channel.
proc spans_overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) - max($low_a, $low_b) > 1e-6}]
}

set channels 0
set faced {}
foreach a $outlines {
  foreach b $outlines {
    lassign $a name_a ax0 ay0 ax1 ay1
    lassign $b name_b bx0 by0 bx1 by1
    if {[lindex [lsort -dictionary [list $name_a $name_b]] 0] ne $name_a || $name_a eq $name_b} continue
    if {[spans_overlap $ay0 $ay1 $by0 $by1]} {
      set axis x
      set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set from [expr {min($ax1, $bx1)}]
      set to [expr {max($ax0, $bx0)}]
      set across_low [expr {max($ay0, $by0)}]
      set across_high [expr {min($ay1, $by1)}]
    } elseif {[spans_overlap $ax0 $ax1 $bx0 $bx1]} {
      set axis y
      set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
      set from [expr {min($ay1, $by1)}]
      set to [expr {max($ay0, $by0)}]
      set across_low [expr {max($ax0, $bx0)}]
      set across_high [expr {min($ax1, $bx1)}]
    } else {
      continue
    }
    if {$gap <= 1e-6} {
      miss [format "%s and %s overlap or abut (%.3f um apart in %s), so there is no channel" $name_a $name_b $gap $axis]
      continue
    }
    set blocked 0
    foreach c $outlines {
      lassign $c name_c cx0 cy0 cx1 cy1
      if {$name_c eq $name_a || $name_c eq $name_b} continue
      if {$axis eq "x"} {
        set between [expr {[spans_overlap $cx0 $cx1 $from $to] && [spans_overlap $cy0 $cy1 $across_low $across_high]}]
      } else {
        set between [expr {[spans_overlap $cy0 $cy1 $from $to] && [spans_overlap $cx0 $cx1 $across_low $across_high]}]
      }
      if {$between} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    incr channels
    dict set faced $name_a 1
    dict set faced $name_b 1
    set line [format "channel %s | %s: %.3f um wide in %s, at most %g um" $name_a $name_b $gap $axis $max_width_um]
    if {$gap > $max_width_um + 1e-6} {
      miss $line
    } else {
      puts "PASS: $line"
    }
  }
}
foreach outline $outlines {
  if {![dict exists $faced [lindex $outline 0]]} {
    miss "[lindex $outline 0] faces no other $partition_master, so none of its channels was measured"
  }
}
puts "$channels channels measured"
exit $failed
