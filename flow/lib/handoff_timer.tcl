# SETTINGS
set level $::env(HANDOFF_LEVEL)
set report $::env(HANDOFF_REPORT)

# TIMING VIEW WITH A NETLIST
read_liberty $::env(HANDOFF_LIBERTY)
read_verilog $::env(HANDOFF_WRAPPER)
link_design ${level}_handoff

# PINS
set file [open $report.part w]
set clock_pins {}
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  set state [expr {[llength [get_nets -quiet -of_objects $pin]] ? "connected" : "open"}]
  puts $file "pin $name [get_property $pin direction] $state"
  if {[get_property [get_lib_pins */$level/$name] is_clock]} {
    lappend clock_pins $name
  }
}
foreach name $clock_pins {
  puts $file "clock $name"
}

# ARCS
foreach edge [concat {*}[get_timing_edges -of_objects [get_lib_cells */$level]]] {
  set from [$edge from]
  set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
  puts $file "arc $from_name [get_name [$edge to]] [string map {" " _} [$edge role]]"
}

# INTEGRATION CONSTRAINTS
# The constraints are read as the chip reads them, with the instance named and a clock
# on each clock pin. Their paths are bounded by delay alone, so any period will do, and
# the inputs stay unclocked as an asynchronous source at the chip would be.
if {[info exists ::env(HANDOFF_INTEGRATION_SDC)] && $::env(HANDOFF_INTEGRATION_SDC) ne ""} {
  foreach name $clock_pins {
    create_clock -name $name -period 1000 [get_ports $name]
  }
  set ::${level}_instance u_block
  read_sdc $::env(HANDOFF_INTEGRATION_SDC)
  foreach pin [get_pins u_block/*] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    foreach end $ends {
      set kind [expr {[$end is_path_delay] ? "path_delay" : [$end is_check] ? "check" : "other"}]
      puts $file [format "end %s %s %.1f" [get_property $pin lib_pin_name] $kind [expr {[$end slack] * 1e12}]]
    }
  }
}
close $file
file rename -force $report.part $report
