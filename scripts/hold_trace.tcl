# HOLD TRACE
# Counts a routed level's hold buffers by the class of the endpoint that each chain
# protects, and reports the worst hold path of each class at one corner, with the clock
# expanded. Run with LAYOUT_LEVEL, LAYOUT_CORNER, LAYOUT_DB, LAYOUT_SPEF, LAYOUT_SDC,
# LAYOUT_SLICE_VIEWS (top only) and HOLD_OUT (a folder) in the environment.
set level $::env(LAYOUT_LEVEL)
set out_dir $::env(HOLD_OUT)
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/common.tcl
source $flow_dir/$level/setup.tcl
file mkdir $out_dir

read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

# Walk each chain from its first hold buffer (one whose driver is not a hold buffer) to
# the loads that are not hold buffers.
set chains {}
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  incr buffers
  set in_net [[$inst findITerm A] getNet]
  set first 1
  foreach iterm [$in_net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} {
      set first 0
    }
  }
  if {$first} {
    lappend chains $inst
  }
}

# Each chain is timed on the worst hold path through its first end: the start and end
# classes, the slack, and the delay of the chain's own buffers on that path, whose
# difference is the slack that the path would have without them.
proc point_class {name side} {
  if {[string first / $name] < 0} {
    regsub {\[.*} $name {} bus
    return "port:$bus"
  }
  if {[string match *u_macro/* $name]} {
    return sram
  }
  if {[regexp {^(u_slice[0-9]+)/([^\[]+)} $name -> slice pin]} {
    return "slice:$pin"
  }
  if {$side eq "end" && [string match */SI $name]} {
    return scan_in
  }
  return register
}

set report [open $out_dir/${level}_chains.txt w]
set summary [dict create]
set buffers_seen 0
foreach head $chains {
  set todo [list $head]
  set seen 0
  set ends {}
  while {[llength $todo]} {
    set inst [lindex $todo 0]
    set todo [lrange $todo 1 end]
    incr seen
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend todo [$iterm getInst]
      } else {
        lappend ends "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
  }
  incr buffers_seen $seen
  set end [lindex $ends 0]
  if {[string first / $end] < 0} {
    set object [get_ports $end]
  } else {
    set object [get_pins $end]
  }
  set path [lindex [find_timing_paths -path_delay min -through $object -group_path_count 1] 0]
  if {$path eq ""} {
    error "no hold path through $end, the end of the chain from [$head getName]"
  }
  set slack [get_property $path slack]
  set first_arrival ""
  set last_arrival ""
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[string match hold* $name]} {
      if {$first_arrival eq "" && [string match */A $name]} {
        set first_arrival [get_property $point arrival]
      }
      if {[string match */Y $name]} {
        set last_arrival [get_property $point arrival]
      }
    }
  }
  set chain_delay [expr {$first_arrival ne "" && $last_arrival ne "" ? $last_arrival - $first_arrival : 0.0}]
  set start [get_full_name [get_property $path startpoint]]
  set finish [get_full_name [get_property $path endpoint]]
  set key "[point_class $start start] -> [point_class $finish end]"
  if {![dict exists $summary $key] || $seen > [dict get $summary $key longest]} {
    dict set summary $key longest $seen
    dict set summary $key example $object
  }
  dict update summary $key entry {
    dict incr entry buffers $seen
    dict incr entry chains
    dict lappend entry slack $slack
    dict lappend entry bare [expr {$slack - $chain_delay}]
  }
  puts $report [format "%d %s %s %.1f %.1f %s" $seen $start $finish $slack $chain_delay [$head getName]]
}
close $report
if {$buffers_seen != $buffers} {
  error "$buffers hold buffers, $buffers_seen on the chains walked"
}

proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set stream [open $out_dir/${level}_classes.txt w]
puts $stream "level $level corner $corner hold_buffers $buffers chains [llength $chains]"
puts $stream [format "%-48s %8s %7s %14s %14s" class buffers chains "median slack" "without chain"]
foreach key [lsort [dict keys $summary]] {
  set entry [dict get $summary $key]
  puts $stream [format "%-48s %8d %7d %14.1f %14.1f" $key [dict get $entry buffers] [dict get $entry chains] \
    [median [dict get $entry slack]] [median [dict get $entry bare]]]
}
close $stream

# The hold path through the longest chain of each class, with the clock expanded
set paths [open $out_dir/${level}_paths.txt w]
foreach key [lsort [dict keys $summary]] {
  puts $paths "### $key: [dict get $summary $key longest] buffers"
  sta::redirect_string_begin
  report_checks -path_delay min -through [dict get $summary $key example] -format full_clock_expanded \
    -fields {slew input_pins} -digits 1
  puts $paths [sta::redirect_string_end]
}
close $paths
