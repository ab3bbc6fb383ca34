# LIBRARIES
# The design is linked from Liberty alone, for timing. The macros come last, since the
# first library sets the units.
proc read_timing_libraries {corner} {
  global lib_dir
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2?????.lib*]] {
        if {![string match *250407* $file]} {
          read_liberty $file
        }
      }
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_256x256 fakeram7_128x64} {
    read_liberty $lib_dir/$macro.lib
  }
}

proc require_files {names} {
  foreach name $names {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "$name: cannot read [expr {[info exists ::env($name)] ? $::env($name) : {a file, none named}}]"
    }
  }
}

# FLAT HIERARCHY
# The slice netlist is linked in its four places, and the slice's extraction serves each
# of them. A cell that no library knows fails the link instead of becoming an empty box.
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc link_flat {top_netlist slice_netlist top_spef slice_spef} {
  global slices
  read_verilog $slice_netlist
  read_verilog $top_netlist
  if {![link_design -hier -no_black_boxes epi_top]} {
    error "epi_top does not link: an instance has no cell"
  }
  foreach slice $slices {
    if {[llength [get_cells -quiet $slice/*]] == 0} {
      error "$slice holds no cells"
    }
  }
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

# PARASITIC ANNOTATION
# The report lists every driver without parasitics, then every driver whose net misses a
# load. A text that does not parse is an error, so a changed report never reads as zero.
proc parse_annotation {text} {
  set listed {unannotated {} partial {}}
  set counts {}
  set section ""
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$section ne "" && [regexp {^\S+$} $line]} {
      dict lappend listed $section $line
    } else {
      error "parasitic annotation report does not parse at: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section]} {
      error "parasitic annotation report has no count of $section drivers"
    }
    set names [llength [dict get $listed $section]]
    if {$names != [dict get $counts $section]} {
      error "parasitic annotation report counts [dict get $counts $section] $section drivers but lists $names"
    }
  }
  return $listed
}

# Loads of a driver's whole net across the hierarchy; a pin without a net has none.
proc pin_net {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "NULL" ? "" : $net}]
}

proc driver_loads {pin} {
  set net [pin_net $pin]
  if {$net eq ""} {
    return 0
  }
  with_output_to_variable text {report_net [get_full_name $net]}
  if {![regexp {Number of loads: ([0-9]+)} $text -> loads]} {
    error "no load count for net [get_full_name $net]"
  }
  return $loads
}

# {loaded {pins} unloaded {pins} text TEXT}. A partially annotated driver always counts
# as loaded. An output that drives nothing has no wire, so the router writes no
# parasitics for it; such drivers are counted apart and never fail.
proc unannotated_drivers {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set listed [parse_annotation $text]
  set found [list loaded [dict get $listed partial] unloaded {} text $text]
  foreach name [dict get $listed unannotated] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "parasitic annotation report names $name, which the design does not hold"
    }
    if {[driver_loads $pin] > 0} {
      dict lappend found loaded $name
    } else {
      dict lappend found unloaded $name
    }
  }
  return $found
}

# Unloaded drivers by place (top or slice) and library pin, for the report.
proc driver_classes {names} {
  set classes {}
  foreach name $names {
    set place top
    regexp {^(u_slice[0-9]+)/} $name -> place
    set pin [get_pins -quiet $name]
    set kind port
    if {$pin ne ""} {
      set kind "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
      regsub {_ASAP7_75t_[A-Z]+/} $kind / kind
      regsub {\[[0-9]+\]$} $kind {[*]} kind
      if {[pin_net $pin] eq ""} {
        append kind " unconnected"
      }
    }
    dict incr classes "[expr {$place eq "top" ? "top" : "slice"}] $kind"
  }
  return $classes
}
