# RETIRED REPAIR STEP: PORT REGISTER CLOCKS
# Not part of the build. This is a step of the routed top's repair stage as
# flow/lib/eco.tcl runs it at commit b6fa486 (release 1.8), after the late activation
# registers and before the repair of setup and hold, and it needs that file's procs
# and settings. On the current layout no port register lies more than 32 ps from the
# port registers' mean at SS (Sign-off 17), so the stage leaves the step out.

# PORT REGISTER CLOCKS
# The sign-off holds the registers at the ports, the late registers above aside, within
# 43.5 ps of the mean clock arrival of all of them. One routed top hung 14 on leaves
# about 53 ps after that mean at SS, among leaves that arrived near it. A port register
# more than 32 ps from the mean moves to a leaf of the tree within 30 um that shares its
# clock gate and arrives within 30 ps of the mean, the one that moves it least, as long
# as its inputs keep 5 ps of setup slack; the repairs below then see it. The west
# streams' control registers stay late beside the group counter, since their west
# inputs need the time, and the sign-off lists them.
proc stream_control_registers {} {
  return {
    "u_west.beat_count[0]$_SDFFE_PP0P_" "u_west.beat_count[1]$_SDFFE_PP0P_" "u_west.beat_count[2]$_SDFFE_PP0P_"
    "u_west.oact_open[0]$_SDFF_PP0_" "u_west.oact_open[2]$_SDFF_PP0_" "u_west.oact_open[3]$_SDFF_PP0_"
    "u_west.slots_used[0]$_SDFF_PP0_" "u_west.slots_used[1]$_SDFF_PP0_" "u_west.west_oact_ready$_SDFF_PP0_"
    "u_exponent.stream_popped$_SDFF_PP0_"
  }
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
  set names {}
  foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_cells -quiet -of_objects $end] ne ""} {
      dict set names [get_full_name [get_cells -of_objects $end]] 1
    }
  }
  foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 1000000 \
                  -endpoint_path_count 20 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_cells -quiet -of_objects $start] ne ""} {
      dict set names [get_full_name [get_cells -of_objects $start]] 1
    }
  }
  return [dict keys $names]
}
proc clock_gate_above {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
}
proc early_port_registers {late_names} {
  set block [ord::get_db_block]
  set dbu [dbu_per_micron]
  set arrivals [::clock_arrival::sinks clk]
  set corner [lindex [dict keys $arrivals] 0]
  dict for {name pins} $arrivals {
    if {[::clock_arrival::mean $pins] > [::clock_arrival::mean [dict get $arrivals $corner]]} {
      set corner $name
    }
  }
  set latency {}
  dict for {pin time} [dict get $arrivals $corner] {
    dict set latency [get_full_name [get_cells -of_objects $pin]] $time
  }
  set ports {}
  foreach name [port_registers] {
    if {[dict exists $latency $name]} {
      dict set ports $name [dict get $latency $name]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $ports]] / [dict size $ports]}]
  set leaves {}
  dict for {name time} $latency {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [$net getName] $time
  }
  set moved 0
  set kept {}
  dict for {name time} $ports {
    if {abs($time - $mean) <= 32.0 || $name in $late_names} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set own [[$inst findITerm CLK] getNet]
    if {$own eq "NULL" || [$own getFirstOutput] eq "NULL"} {
      continue
    }
    set gate [clock_gate_above [[$own getFirstOutput] getInst]]
    set slack [get_property [get_pins -of_objects [get_cells [string map {"[" "\\[" "]" "\\]"} $name]] -filter "name==D"] slack_max]
    set slack [expr {$slack eq "" ? 1000.0 : $slack}]
    lassign [$inst getLocation] x y
    set best ""
    set best_shift 1000.0
    dict for {net_name times} $leaves {
      set leaf_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set shift [expr {$time - $leaf_time}]
      if {$net_name eq [$own getName] || ![string match clknet_leaf_* $net_name]
          || abs($leaf_time - $mean) > 30.0 || $slack - $shift < 5.0
          || abs($shift) >= abs($best_shift)} {
        continue
      }
      set leaf [[[$block findNet $net_name] getFirstOutput] getInst]
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu)}]
      if {$distance <= 30.0 && [clock_gate_above $leaf] eq $gate} {
        set best $net_name
        set best_shift $shift
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend kept [format "%s (%.1f ps from the mean, setup slack %.1f ps)" $name [expr {$time - $mean}] $slack]
      continue
    }
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    puts [format "%s: %.1f ps from the mean, moved to %s, %.1f ps earlier, %.1f um away" $name [expr {$time - $mean}] $best $best_shift $best_distance]
    incr moved
  }
  foreach line $kept {
    puts "port register left on its leaf: $line"
  }
  return [format "mean %.1f ps at %s over %d port registers, %d moved, %d left" $mean $corner [dict size $ports] $moved [llength $kept]]
}
puts "port register clocks: [early_port_registers [concat [late_registers 2] [late_registers 3] [group_counter_registers] [stream_control_registers]]]"

