# PLACED STAND-INS
# Until layout routes a level, its checks read a netlist written from the placed
# database and, for timing, parasitics estimated from the placement.
set level $::env(LAYOUT_LEVEL)
set flow_dir [file normalize [file dirname [info script]]/../../flow]

source $flow_dir/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_db $::env(PLACED_DB)

# NETLIST
# Physical-only cells (taps, fill, decap) have no function and are left out.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
set netlist $::env(PLACED_NETLIST)
write_verilog -remove_cells $physical $netlist.part
file rename -force $netlist.part $netlist

# PARASITICS
# The wire RC of the kit is the same at every corner, so one estimate serves all.
if {[info exists ::env(PLACED_SPEF)]} {
  set spef $::env(PLACED_SPEF)
  estimate_parasitics -placement -spef_file $spef.part
  file rename -force $spef.part $spef
}
