# Netlist of $SCAN_DB in $SCAN_NETLIST for the scan shift simulation, before the routed netlists exist

set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [glob $platform_dir/lef/fakeram*.lef $platform_dir/lef/fakeregfile*.lef] {
  read_lef $lef
}

# Partition abstract, for the top
if {[info exists ::env(SCAN_LEFS)]} {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
}
read_db $::env(SCAN_DB)

# Taps, fill and decaps stay out
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
