# PARASITICS
# The last setup and hold misses are repaired on the routed layout, timed with its own
# extracted parasitics. New and moved cells get wires from an incremental global route
# and the detailed router, which keeps every other net's wires.
read_corner_parasitics $corners $out_dir/5_route.spef
read_stage_constraints

# REPAIR
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# SIZING
# A driver is given the smallest cell of its kind and threshold with at least 1.5 times
# its area.
proc upsize_drivers {pins} {
  set drivers {}
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set sized 0
  foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set current [lindex [get_lib_cells -of_objects [get_cells $name]] 0]
    set library [get_name [get_property $current library]]
    set area [get_property $current area]
    set best {}
    set best_area 0.0
    foreach candidate [get_lib_cells $library/*] {
      set candidate_area [get_property $candidate area]
      if {[get_property $candidate dont_use] || $candidate_area < 1.5 * $area
          || ![sta::equiv_cells $current $candidate]} {
        continue
      }
      if {$best eq "" || $candidate_area < $best_area} {
        set best $candidate
        set best_area $candidate_area
      }
    }
    if {$best ne ""} {
      replace_cell [get_cells $name] $best
      incr sized
    }
  }
  return "$sized of [dict size $drivers]"
}

# PORT BUFFERS
# Each port keeps its own buffer through the repairs, which may not size it. Those on
# inputs whose paths miss setup are given the next drive here.
set buffers {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$port getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT" || $net eq "NULL"
      || [llength [$net getITerms]] != 1 || [string match *clk [$port getName]]} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[$inst isDoNotTouch] && [regexp {^BUF} [[$inst getMaster] getName]]
      && [get_property [get_pins [string map {"[" "\\[" "]" "\\]"} [$inst getName]]/A] slack_max] < 0} {
    lappend buffers $inst
  }
}
foreach inst $buffers {
  $inst setDoNotTouch 0
}
set buffer_pins {}
foreach inst $buffers {
  lappend buffer_pins [get_pins [string map {"[" "\\[" "]" "\\]"} [$inst getName]]/Y]
}
puts "port buffers sized up: [upsize_drivers $buffer_pins]"
foreach inst $buffers {
  [[ord::get_db_block] findInst [$inst getName]] setDoNotTouch 1
}
# The sign-off's timing of the routed top read about 18 ps worse than the router's own,
# so this repair keeps 20 ps in hand.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin $hold_margin

# SLEW
# The sign-off reads slews with the scan enable free, and a few nets that the tree and
# the repairs left long broke the limit once routed. Their drivers are sized up here on
# the routed parasitics, with the enable free: new buffers would bring nets that no
# parasitics describe until they are routed, and these came out slower still.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators > $out_dir/6_eco_slew.rpt
set_case_analysis 0 [get_ports scan_en]
set slow_pins {}
set file [open $out_dir/6_eco_slew.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend slow_pins {*}[get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
  }
}
close $file
puts "slew drivers sized up: [upsize_drivers $slow_pins]"

# The sign-off holds register clock pins to 60 ps at the typical corner. A leaf of the
# tree with far registers read 80 ps at the slow corner (68 ps typical), so leaves whose
# registers see over 64 ps here get the next drive.
set slow_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > 64.0} {
    lappend slow_clock_pins $pin
  }
}
puts "clock leaves sized up: [upsize_drivers $slow_clock_pins]"

detailed_placement
global_route -end_incremental
check_placement

# ROUTE
filler_placement [concat $decap_cells $fill_cells]
global_connect
detailed_route -output_drc $out_dir/6_eco_drc.rpt -bottom_routing_layer $bottom_route_layer \
  -top_routing_layer $top_route_layer -verbose 1
check_placement

# RESULTS
save_stage $out_dir 6_eco
write_verilog -remove_cells [concat $decap_cells $fill_cells TAPCELL_ASAP7_75t_R] $out_dir/6_eco.v
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_eco.spef
read_corner_parasitics $corners $out_dir/6_eco.spef
read_stage_constraints
report_stage $out_dir 6_eco
route_metrics $out_dir 6_eco $out_dir/6_eco_drc.rpt
