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

# FIRST SCAN INPUTS
# Slice 0's scan_in[0] has the longest path inside the slice of its chain inputs, and
# from the pin on the south edge its wire ran 105 um past the list SRAMs and missed the
# 475 ps budget of the function mode by 11 ps at SS. The pin moves here to the west edge
# just above the band, beside slice 0's pin, and the buffers of its net go with it.
# Placed so in the floorplan, the pin changed the global placement of the whole top,
# whose three layouts missed by 135 to 305 ps (Route 6). scan_in[2], 7.6 ps short in
# Hold 2's layouts, follows it a row pair higher, so that both pins stand where the
# integration notes put them whether or not its path needs it on a given layout. Any
# other scan input whose path to slice 0 misses setup on the routed parasitics follows
# them, a row pair higher each.
proc move_scan_input {index rank} {
  set block [ord::get_db_block]
  set dbu [dbu_per_micron]
  set slice [$block findInst u_slice0]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || $slice eq "NULL"} {
    return
  }
  lassign [$slice getLocation] slice_x band_top
  set band_top [expr {$band_top / double($dbu)}]
  set slice_pin_x [expr {($slice_x + ($index + 0.5) * [[$slice getMaster] getWidth] / 8.0) / double($dbu)}]
  place_pin -pin_name "scan_in\[$index\]" -layer M4 \
    -location [list 0.0 [format %.3f [expr {$band_top + 0.3 + 0.54 * $rank}]]] -force_to_die_boundary
  set net [$port getNet]
  set moved {}
  while {$net ne "NULL"} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend moved $inst
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  # The buffers go to the band's top row, spread between the pin and slice 0's input.
  set span [expr {max(8.0, $slice_pin_x - 1.0)}]
  set step [expr {round($span * $dbu / max(1, [llength $moved]))}]
  set x [expr {round(1.0 * $dbu)}]
  foreach inst $moved {
    $inst setLocation $x [expr {round(($band_top - 2.0 - 0.54 * $rank) * $dbu)}]
    $inst setPlacementStatus PLACED
    incr x $step
  }
  puts "scan_in\[$index\] moved to the west edge with [llength $moved] buffers"
}
move_scan_input 0 0
move_scan_input 2 1
set rank 2
for {set index 1} {$index < 8} {incr index} {
  if {$index == 2} {
    continue
  }
  set path [lindex [find_timing_paths -from [get_ports "scan_in\[$index\]"] -path_delay max] 0]
  if {$path ne "" && [get_property $path slack] < 0.0} {
    move_scan_input $index $rank
    incr rank
  }
}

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
  set ::sized_drivers {}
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
      lappend ::sized_drivers $name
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
# FAR CLOCK SINKS
# A register that the placement left far from the rest of its leaf's cluster sees the
# long wire's slew, which no larger driver mends: on the routed top five registers 40 to
# 45 um from their leaf read 68 ps at SS and 62.7 ps at the typical corner, where the
# limit is 60 ps. Such registers get a copy of their leaf buffer, driven by the leaf's
# own input net and placed among them, so that their clock passes as many stages and
# keeps about its time. This is done ahead of the timing repair, which then sees it.
set block [ord::get_db_block]
set dbu [dbu_per_micron]
set far {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![get_property $pin is_register_clock] || [string match ICG* [get_property $cell ref_name]]
      || [get_property $pin slew_max] <= 50.0} {
    continue
  }
  set sink [$block findInst [get_full_name $cell]]
  set driver [[[$sink findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set leaf [$driver getInst]
  lassign [$sink getLocation] sink_x sink_y
  lassign [$leaf getLocation] leaf_x leaf_y
  if {(abs($sink_x - $leaf_x) + abs($sink_y - $leaf_y)) / double($dbu) > 25.0} {
    dict lappend far [$leaf getName] $sink
  }
}
set cloned 0
dict for {leaf_name sinks} $far {
  set leaf [$block findInst $leaf_name]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {round($sum_x / [llength $sinks])}]
  set center_y [expr {round($sum_y / [llength $sinks])}]
  set spread 0.0
  foreach sink $sinks {
    lassign [$sink getLocation] x y
    set spread [expr {max($spread, (abs($x - $center_x) + abs($y - $center_y)) / double($dbu))}]
  }
  # The copy hangs on the leaf's input net. Where that net passes far from the
  # registers, the long wire moves ahead of the copy, whose output edge is sharp again:
  # on Route 7's layout 6 two leaves that were left alone for it gave 90.9 ps at TT.
  if {$spread > 20.0} {
    puts "far sinks of $leaf_name (spread $spread um): left on their leaf"
    continue
  }
  set clone [odb::dbInst_create $block [$leaf getMaster] ${leaf_name}_far]
  set net [odb::dbNet_create $block clknet_far_${cloned}]
  $net setSigType CLOCK
  [$clone findITerm A] connect [[$leaf findITerm A] getNet]
  [$clone findITerm Y] connect $net
  foreach sink $sinks {
    set iterm [$sink findITerm CLK]
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation $center_x $center_y
  $clone setPlacementStatus PLACED
  incr cloned
  puts "$leaf_name copied for [llength $sinks] registers at [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]"
}
puts "clock leaves copied for far registers: $cloned"

# LATE ACTIVATION REGISTERS
# The activation copies of slices 2 and 3 (data and valid) capture the west inputs after
# 300 to 340 um of the band, and their inputs missed by up to 20 ps at SS while their outputs into the
# slices had 44 ps (slice 3) and 123 ps (slice 2) to spare. The stream's group counter
# (groups_left), which the placement puts 300 um from the west pins, missed by 2 ps on
# west_oact_valid with 200 ps to spare on its outputs. These registers get a buffer of
# their own behind each of their leaves, which clocks them about 35 ps later and so
# moves that time from their outputs to their inputs. Slice 3's copies get two in a
# row, about 70 ps: with the trunk on M6 and M7 their inputs missed by up to 17.3 ps
# behind one, while their outputs had 65 ps or more and their inputs' hold 130 ps or
# more to spare (Route 9, layout 12). The sign-off lists them as
# registers clocked apart for pin timing (signoff/epi_top.toml). A register whose input
# has under 40 ps of hold slack stays on its leaf, and the log names it.
proc late_registers {slices} {
  set names {}
  foreach slice $slices {
    for {set bit [expr {128 * $slice}]} {$bit < 128 * ($slice + 1)} {incr bit} {
      lappend names "u_west.slice_oact_data\[$bit\]\$_DFFE_PP_"
    }
    lappend names "u_west.slice_oact_valid\[$slice\]\$_SDFF_PP0_"
  }
  return $names
}
proc group_counter_registers {} {
  set names {}
  for {set bit 0} {$bit < 14} {incr bit} {
    lappend names "u_west.groups_left\[$bit\]\$_SDFFE_PP0P_"
  }
  return $names
}
proc late_leaves {names master stages} {
  set block [ord::get_db_block]
  set groups {}
  set chosen 0
  set kept {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no register $name"
    }
    set cell [get_cells [string map {"[" "\\[" "]" "\\]"} $name]]
    if {[get_property [get_pins -of_objects $cell -filter "name==D"] slack_min] < 40.0} {
      lappend kept $name
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    dict lappend groups [$net getName] $inst
    incr chosen
  }
  if {[llength $kept] > 0} {
    puts "registers left on their leaf for hold: $kept"
  }
  set made 0
  dict for {net_name sinks} $groups {
    set leaf_net [$block findNet $net_name]
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      lassign [$sink getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $sinks])}]
    set y [expr {round($sum_y / [llength $sinks])}]
    set net $leaf_net
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] late_copy_buf_$::late_copies]
      set next [odb::dbNet_create $block late_copy_clk_$::late_copies]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set net $next
      incr made
      incr ::late_copies
    }
    foreach sink $sinks {
      set iterm [$sink findITerm CLK]
      $iterm disconnect
      $iterm connect $net
    }
  }
  return "$made buffers for $chosen registers"
}
set ::late_copies 0
puts "late leaves: [late_leaves [concat [late_registers 2] [group_counter_registers]] BUFx4_ASAP7_75t_R 1]"
puts "later leaves: [late_leaves [late_registers 3] BUFx4_ASAP7_75t_R 2]"

# HOLD BUFFERS BEFORE ROUTING
# The setup repairs before routing also pad the hold misses that they read on
# estimated wires, many of them on paths that the routed wires do not need them on
# (Sign-off 17). They are taken out here, and the hold repair below puts back what the
# routed wires need.
set early_holds {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend early_holds [$inst getName]
  }
}
if {[llength $early_holds] > 0} {
  remove_buffers [get_cells $early_holds]
}
puts "hold buffers from before routing taken out: [llength $early_holds]"

# The sign-off's timing of the routed top read about 18 ps worse than the router's own,
# so this repair keeps 20 ps in hand.
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin $hold_margin

# SLEW
# The sign-off reads slews with the scan enable free, and a few nets that the tree and
# the repairs left long broke the limit once routed. Their drivers are sized up here on
# the routed parasitics, with the enable free: new buffers would bring nets that no
# parasitics describe until they are routed, and these came out slower still. The
# sign-off's extraction read slews up to 0.09 ns above the router's on the same wires,
# so drivers are sized from 0.29 ns, a tenth under the limit of 0.32 ns.
unset_case_analysis [get_ports scan_en]
set_max_transition 290 [current_design]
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
# The routed repair below times with the enable at 0, where these nets carry no
# transition, and gave one of these drivers its smaller cell back (BUFx3 to BUFx2 on a
# 210 um scan-enable net, 0.44 ns at the sign-off). They keep the size chosen here.
foreach name $::sized_drivers {
  set_dont_touch $name
}

# SLICE INPUTS
# On the scan inputs of slice 0, which cross the band from the south edge, a BUFx2 that
# had been a port's buffer before a later repair put another ahead of it kept its
# don't-touch mark, took 35 ps and left scan_in[2] 3 ps short at SS. Drivers of slice
# input pins with under 15 ps of setup slack lose such a stale mark, unless a port
# drives them, and get the next drive.
set slice_inputs {}
foreach pin [get_pins -quiet u_slice*/*] {
  if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] ne ""
      && [get_property $pin slack_max] < 15.0} {
    lappend slice_inputs $pin
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || ![$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set input_net [[$inst findITerm A] getNet]
      if {$input_net ne "NULL" && [llength [$input_net getBTerms]] == 0} {
        $inst setDoNotTouch 0
      }
    }
  }
}
puts "slice input drivers sized up: [upsize_drivers $slice_inputs]"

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
# A call can end with a few markers left; a further call goes on from its wires. Up to
# two more are made, and any marker left after them stays in the report and the metrics.
proc router_markers {report} {
  set markers 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  return $markers
}
for {set call 2} {$call <= 3 && [router_markers $out_dir/6_eco_drc.rpt] > 0} {incr call} {
  puts "router markers left: [router_markers $out_dir/6_eco_drc.rpt]; detailed route call $call"
  detailed_route -output_drc $out_dir/6_eco_drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
}
check_placement

# RESULTS
save_stage $out_dir 6_eco
write_verilog -remove_cells [concat $decap_cells $fill_cells TAPCELL_ASAP7_75t_R] $out_dir/6_eco.v
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_eco.spef
read_corner_parasitics $corners $out_dir/6_eco.spef
read_stage_constraints

# THRESHOLD SWAP
# On the routed and extracted layout, the gates and buffers of paths within 10 ps of a
# setup miss take their SLVT twin, which has the same footprint and pins, so that no
# wire changes and the extracted parasitics stay those of the layout. A gate whose
# outputs have less than 30 ps of hold slack keeps its flavour, as do registers, which
# the approved list bars in SLVT. Clock buffers are not on these paths and keep theirs.
proc slvt_twin {cell} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> base]} {
    return ""
  }
  set twin [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_SL] 0]
  if {$twin eq "" || [get_property $twin dont_use]} {
    return ""
  }
  return $twin
}
set swapped 0
set kept 0
for {set round 1} {$round <= 4} {incr round} {
  set names {}
  foreach path [find_timing_paths -path_delay max -slack_max 10.0 -group_path_count 2000 -endpoint_path_count 3] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[sta::is_clock $pin]} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        dict set names [get_full_name $cell] 1
      }
    }
  }
  set round_swaps 0
  foreach name [dict keys $names] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [get_cells $name]
    if {[get_property $cell is_sequential]} {
      continue
    }
    set twin [slvt_twin $cell]
    if {$twin eq ""} {
      continue
    }
    set hold_safe 1
    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
      set slack [get_property $output slack_min]
      if {$slack ne "" && $slack < 30.0} {
        set hold_safe 0
      }
    }
    if {!$hold_safe} {
      incr kept
      continue
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell $cell $twin
    $inst setDoNotTouch $touch
    incr round_swaps
  }
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "gates given their SLVT twin: $swapped; kept for hold: $kept"

# ROUTED REPAIR
# The paths left short are repaired in rounds on the routed layout, each one routed and
# extracted again, where the router has such a loop (the tool folder's hook file). The
# sign-off's setup read 2.6 ps under the router's on the Route 5 layout and 10.0 ps under
# it on Route 7's layout 6, so the loop aims 20 ps over.
tool_settings eco
tool_routed_repair 20 $hold_margin [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  [list -bottom_routing_layer $bottom_route_layer -top_routing_layer $top_route_layer]
check_placement
drt::check_drc -output_file $out_dir/6_eco_drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_eco.spef
read_corner_parasitics $corners $out_dir/6_eco.spef
read_stage_constraints

save_stage $out_dir 6_eco
write_verilog -remove_cells [concat $decap_cells $fill_cells TAPCELL_ASAP7_75t_R] $out_dir/6_eco.v
report_stage $out_dir 6_eco
route_metrics $out_dir 6_eco $out_dir/6_eco_drc.rpt

# REFERENCE REGISTER
# The register that the port budgets count from, for sessions that link the slices flat.
set reference [lindex [at_mean_arrival clk] end]
set stream [open $out_dir/port_reference.txt w]
puts $stream [get_full_name $reference]
close $stream
