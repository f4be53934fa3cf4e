# SLVT share of a level's standard cells, against the specification's Vt mix
# usage: SLVT_DB=final.odb|cells.def [SLVT_PART_DB=partition.odb] openroad -exit -no_init scripts/check_slvt.tcl

set max_share_pct 28.0
puts "rule: at most [format %.0f $max_share_pct]% of the standard cells are SLVT (*_ASAP7_75t_SL), counted over cells\
  with a signal pin, so taps, fill, decap and macros are left out"

set failed 0
proc miss {text} {
  global failed
  set failed 1
  puts "MISS: $text"
}

if {![info exists ::env(SLVT_DB)] || ![file exists $::env(SLVT_DB)]} {
  puts "MISS: SLVT_DB names no file"
  exit 1
}
set part_file ""
if {[info exists ::env(SLVT_PART_DB)] && $::env(SLVT_PART_DB) ne ""} {
  set part_file $::env(SLVT_PART_DB)
  if {![file exists $part_file]} {
    puts "MISS: SLVT_PART_DB $part_file does not exist"
    exit 1
  }
}

# Cell count by threshold: {SL n L n R n} and the macros by master
proc count_cells {block} {
  set counts {SL 0 L 0 R 0}
  set macros {}
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr macros [$master getName]
      continue
    }
    if {![string match CORE* [$master getType]]} continue
    if {![dict exists $masters $master]} {
      set signal 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          set signal 1
          break
        }
      }
      set vt ""
      if {$signal && ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        miss "[$master getName]: standard cell of no known threshold (expected *_ASAP7_75t_SL, _L or _R)"
      }
      dict set masters $master $vt
    }
    set vt [dict get $masters $master]
    if {$vt ne ""} {
      dict incr counts $vt
    }
  }
  return [list $counts $macros]
}

proc total {counts} {
  return [expr {[dict get $counts SL] + [dict get $counts L] + [dict get $counts R]}]
}

proc judge {label counts} {
  global max_share_pct
  set cells [total $counts]
  if {$cells == 0} {
    miss "$label: no standard cells to count"
    return
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set line [format "%s: %d SLVT of %d standard cells, %.2f%% (LVT %d, RVT %d), at most %.0f%%" \
    $label [dict get $counts SL] $cells $share [dict get $counts L] [dict get $counts R] $max_share_pct]
  if {$share > $max_share_pct} {
    miss $line
  } else {
    puts "PASS: $line"
  }
}

# Level
if {[file extension $::env(SLVT_DB)] eq ".def"} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_def $::env(SLVT_DB)
} else {
  read_db $::env(SLVT_DB)
}
set block [ord::get_db_block]
set level [$block getName]
lassign [count_cells $block] own macros
set macro_list [join [lmap {name count} $macros {format "%s x%d" $name $count}] {, }]
puts "$level ($::env(SLVT_DB)): macros, not counted: [expr {$macro_list eq {} ? {none} : $macro_list}]"

if {$part_file eq ""} {
  judge $level $own
  exit $failed
}

# Assembled block: the level's own cells and every copy of the partition
set part_db [odb::dbDatabase_create]
odb::read_db $part_db $part_file
set part_block [[$part_db getChip] getBlock]
set part_name [$part_block getName]
lassign [count_cells $part_block] part_counts part_macros
set copies [expr {[dict exists $macros $part_name] ? [dict get $macros $part_name] : 0}]
if {$copies == 0} {
  miss "$level holds no instance of $part_name, the block of $part_file"
  exit 1
}
judge "$part_name ($part_file)" $part_counts
judge "$level own" $own
set assembled {}
foreach vt {SL L R} {
  dict set assembled $vt [expr {[dict get $own $vt] + $copies * [dict get $part_counts $vt]}]
}
judge "$level assembled (own and $copies x $part_name)" $assembled
exit $failed
