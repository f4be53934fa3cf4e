# Second step of the top's ECO stage: the flavour swaps that flow/iris_rdu/eco.tcl chose on its
# extraction after the route go into the database that it saved before extracting. Each swap
# keeps the cell's footprint and pins, so no wire changes. A listed cell that is missing, or
# whose master is not the listed old one, stops the stage.

source [file dirname [info script]]/post_place.tcl
open_stage $build/final.odb
set list $build/eco_route_swaps.csv
set in [open $list]
set swapped 0
foreach line [split [read $in] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line ,] name old new
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco_swaps: $name of $list is not in the database"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "eco_swaps: $name is [[$inst getMaster] getName], the list says $old"
  }
  set master [[ord::get_db] findMaster $new]
  if {$master eq "NULL"} {
    error "eco_swaps: no master $new"
  }
  $inst swapMaster $master
  incr swapped
}
close $in
puts "ECO swaps: $swapped flavour swaps of $list applied"
save_stage $build/final.odb
