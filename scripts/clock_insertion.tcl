# SETTINGS
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set clock_names $::env(CLOCK_NAMES)
set mean_bound [expr {[info exists ::env(CLOCK_MEAN_MAX_PS)] ? $::env(CLOCK_MEAN_MAX_PS) : ""}]
set skew_bound [expr {[info exists ::env(CLOCK_SKEW_MAX_PS)] ? $::env(CLOCK_SKEW_MAX_PS) : ""}]
if {$corner ni {SS FF}} {
  error "no clock report at corner $corner"
}
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/common.tcl
set_thread_count [expr {[info exists ::env(CLOCK_THREADS)] ? $::env(CLOCK_THREADS) : 4}]
source [file dirname [info script]]/timing_common.tcl

# DESIGN
# The slice alone and the flat hierarchy on the slice's netlist; the top alone on the
# slice's timing view, so its clock stops at the slice pins.
read_timing_libraries $corner
switch $level {
  slice {
    set title "epi_slice alone"
    require_files {CLOCK_SLICE_NETLIST CLOCK_SLICE_SPEF CLOCK_SDC}
    read_verilog $::env(CLOCK_SLICE_NETLIST)
    link_design epi_slice
    read_spef $::env(CLOCK_SLICE_SPEF)
  }
  top {
    set title "epi_top alone"
    require_files {CLOCK_TOP_NETLIST CLOCK_TOP_SPEF CLOCK_SLICE_LIB CLOCK_SDC}
    read_liberty $::env(CLOCK_SLICE_LIB)
    read_verilog $::env(CLOCK_TOP_NETLIST)
    link_design epi_top
    read_spef $::env(CLOCK_TOP_SPEF)
  }
  flat {
    set title "epi_top flat"
    require_files {CLOCK_TOP_NETLIST CLOCK_SLICE_NETLIST CLOCK_TOP_SPEF CLOCK_SLICE_SPEF CLOCK_SDC}
    link_flat $::env(CLOCK_TOP_NETLIST) $::env(CLOCK_SLICE_NETLIST) $::env(CLOCK_TOP_SPEF) $::env(CLOCK_SLICE_SPEF)
  }
  default {
    error "no level $level"
  }
}

# CONSTRAINTS
# The arrivals are the plain propagated latency, so the derates of the constraints are
# taken off once they are read.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# CLOCK NETS
# A loaded driver without parasitics on the clock network would give its registers an
# ideal wire.
set annotation [unannotated_drivers]
set bare_clock_drivers {}
foreach name [dict get $annotation loaded] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  if {[sta::is_clock $pin]} {
    lappend bare_clock_drivers $name
  }
}

# REGISTERS
# Flops are the registers. SRAM clock pins are listed apart, and so are the clock pins
# of the slice views at the top; clock gates are part of the tree.
# Even without derates the early and late arrivals differ, because the timer takes the
# low and the high end of each pin's capacitance range. The arrival is taken midway.
proc rise_arrival_ps {pin} {
  set times {}
  foreach side {min max} {
    set arrival [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend times $arrival
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

proc gates_clock {cell} {
  foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}

proc port_registers {} {
  set data_inputs {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_en|scan_in.*)$} [get_name $port]]} {
      lappend data_inputs $port
    }
  }
  set data_outputs {}
  foreach port [all_outputs] {
    if {![regexp {^scan_out} [get_name $port]]} {
      lappend data_outputs $port
    }
  }
  # One path to each endpoint behind an input, and a few to each output, name the
  # registers at the ports.
  set cells {}
  set ends {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 1000000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    lappend ends [get_property $path startpoint]
  }
  foreach pin $ends {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] 1
    }
  }
  return $cells
}

proc summary {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set stream [open $report w]
puts $stream "Clock arrival at register clock pins of $title at $corner: rise edge, propagated, without derates, midway between early and late"
puts $stream "Loaded drivers without parasitics: [llength [dict get $annotation loaded]], on the clock network: [llength $bare_clock_drivers]"
foreach name $bare_clock_drivers {
  puts $stream "  $name"
}

set ports [port_registers]
set lines {}
set failed 0
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  set flops {}
  set macros {}
  set views {}
  if {$clock ne ""} {
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {$ref eq "epi_slice"} {
        dict set views [get_full_name $pin] [rise_arrival_ps $pin]
      } elseif {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        dict set macros [get_full_name $pin] [rise_arrival_ps $pin]
      } elseif {![gates_clock $cell]} {
        dict set flops [get_full_name $pin] [rise_arrival_ps $pin]
      }
    }
  }

  if {[dict size $flops] == 0} {
    set line [format "clock %s %s %s (no derates): registers 0: FAIL" $title $corner $name]
    set failed 1
    lappend lines $line
    continue
  }
  lassign [summary [dict values $flops]] earliest mean latest
  set skew [expr {$latest - $earliest}]
  set ordered [lsort -real -stride 2 -index 1 $flops]
  puts $stream "$name: earliest [lindex $ordered 0] [format %.1f [lindex $ordered 1]] ps, latest [lindex $ordered end-1] [format %.1f [lindex $ordered end]] ps"

  set port_times {}
  dict for {pin time} $flops {
    if {[dict exists $ports [file dirname $pin]]} {
      lappend port_times $time
    }
  }
  set extra ""
  if {[llength $port_times]} {
    append extra [format ", port registers %d mean %.1f ps" [llength $port_times] [lindex [summary $port_times] 1]]
  }
  if {$level eq "flat"} {
    set inside {}
    set outside {}
    dict for {pin time} $flops {
      if {[regexp {^u_slice[0-9]+/} $pin]} {
        lappend inside $time
      } else {
        lappend outside $time
      }
    }
    foreach {label times} [list "top registers" $outside "slice registers" $inside] {
      if {[llength $times]} {
        append extra [format ", %s %d mean %.1f ps" $label [llength $times] [lindex [summary $times] 1]]
      }
    }
  }
  if {[dict size $macros]} {
    lassign [summary [dict values $macros]] first middle last
    append extra [format ", SRAM clock pins %d mean %.1f ps latest %.1f ps" [dict size $macros] $middle $last]
  }
  if {[dict size $views]} {
    append extra [format ", slice clock pins %d mean %.1f ps" [dict size $views] [lindex [summary [dict values $views]] 1]]
  }

  # Bounds hold for clk; reg_clk is reported alone.
  set verdict PASS
  set bounds "bound mean none skew none"
  if {$name eq "clk"} {
    set bounds [format "bound mean %s skew %s" \
      [expr {$mean_bound eq "" ? "none" : $mean_bound}] [expr {$skew_bound eq "" ? "none" : $skew_bound}]]
    if {$mean_bound ne "" && $mean > $mean_bound} {
      set verdict FAIL
      append bounds ", mean above its bound"
    }
    if {$skew_bound ne "" && $skew > $skew_bound} {
      set verdict FAIL
      append bounds ", skew above its bound"
    }
  }
  if {[llength $bare_clock_drivers]} {
    set verdict FAIL
    append bounds ", [llength $bare_clock_drivers] clock drivers without parasitics"
  }
  if {$verdict ne "PASS"} {
    set failed 1
  }
  lappend lines [format "clock %s %s %s (no derates): registers %d, earliest %.1f ps, mean %.1f ps, latest %.1f ps, skew %.1f ps%s, %s: %s" \
    $title $corner $name [dict size $flops] $earliest $mean $latest $skew $extra $bounds $verdict]
}

foreach line $lines {
  puts $stream $line
  puts $line
}
close $stream
if {$failed} {
  exit 1
}
