# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054

proc dbu_per_micron {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

proc ports_matching {ports pattern} {
  set found {}
  foreach name $ports {
    if {[regexp $pattern $name]} {
      lappend found $name
    }
  }
  return $found
}

# LIBRARIES
# With several corners each is defined and gets its own Liberty; the first corner
# given is the one that a single-corner session reads.
proc read_kit_libraries {corners macros} {
  global platform_dir lib_dir
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set files {}
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2?????.lib*]] {
          if {[string match *250407* $file]} {
            continue
          }
          lappend files $file
        }
      }
      lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    # The macros have a typical view only; the constraints derate them.
    foreach macro $macros {
      lappend files $lib_dir/$macro.lib
    }
    foreach file $files {
      read_corner_liberty $corners $corner $file
    }
  }
}

proc read_corner_liberty {corners corner file} {
  if {[llength $corners] > 1} {
    read_liberty -corner $corner $file
  } else {
    read_liberty $file
  }
}

proc read_corner_parasitics {corners spef} {
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Markers in a router report
proc drc_markers {drc_report} {
  if {![file exists $drc_report]} {
    error "no router report $drc_report"
  }
  set markers 0
  set file [open $drc_report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $file
  return $markers
}

# Router markers and nets without wires, for the route stage's metrics.
proc route_metrics {out_dir name drc_report} {
  set markers [drc_markers $drc_report]
  set unrouted 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  set file [open $out_dir/$name.metrics a]
  puts $file "router_markers $markers"
  puts $file "unrouted_nets $unrouted"
  close $file
}

# Repairs may remove a buffer that they see as redundant, and in the first top layout
# they took those of three ports. Each port's own buffer is therefore marked don't-touch
# before the first repair; resizing then works on the wires behind it.
proc keep_port_buffers {} {
  set kept 0
  set bare {}
  foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$port getNet]
    set buffer {}
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set inst [[lindex [$net getITerms] 0] getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq ""} {
      lappend bare [$port getName]
    } else {
      $buffer setDoNotTouch 1
      incr kept
    }
  }
  puts "port buffers kept: $kept, ports without one: [llength $bare] [lrange $bare 0 9]"
}

# Case analysis holds scan_en, and repair passes constant nets by, so the enable's
# tree is repaired with the hold lifted. The slew margin covers the step from
# estimated to extracted wires, where the SE pins of the slice first read 364 ps
# against the 320 ps limit.
proc repair_design_with_scan_enable {} {
  keep_port_buffers
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 20
  set_case_analysis 0 [get_ports scan_en]
}

# Stages repair at the slow and the fast corner; a view or a picture reads one.
proc layout_corners {} {
  if {[info exists ::env(LAYOUT_CORNER)]} {
    return [list $::env(LAYOUT_CORNER)]
  }
  return {SS FF}
}

# The list comes from the approved cell list. Flops without a scan twin are barred on
# top of it, and fractional drives stand in for the list where none has been written.
proc apply_dont_use {} {
  set cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}
  if {[info exists ::env(LAYOUT_DONT_USE)] && [file exists $::env(LAYOUT_DONT_USE)]} {
    set cells {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
    set file [open $::env(LAYOUT_DONT_USE)]
    foreach line [split [read $file] "\n"] {
      set line [string trim $line]
      if {$line ne "" && [string index $line 0] ne "#"} {
        lappend cells $line
      }
    }
    close $file
  }
  set barred {}
  foreach cell $cells {
    foreach lib_cell [get_lib_cells -quiet $cell] {
      lappend barred $lib_cell
    }
  }
  set_dont_use $barred
}

# RC
proc set_kit_rc {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# RESULTS
proc save_stage {out_dir name} {
  set odb $out_dir/$name.odb
  write_db $odb.part
  write_def $out_dir/$name.def
  file rename -force $odb.part $odb
}

proc report_stage {out_dir name} {
  set report $out_dir/$name.rpt
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_design_area >> $report

  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set used [expr {$used + $area}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      incr cells
    }
  }
  set um2 [expr {double([dbu_per_micron]) * [dbu_per_micron]}]
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  set file [open $out_dir/$name.metrics w]
  puts $file "wns_ps [format %.1f [sta::worst_slack -max]]"
  puts $file "tns_ps [format %.1f [sta::total_negative_slack -max]]"
  puts $file "hold_wns_ps [format %.1f [sta::worst_slack -min]]"
  puts $file "instances $cells"
  puts $file "macro_area_um2 [format %.1f [expr {$macro_area / $um2}]]"
  puts $file "core_area_um2 [format %.1f [expr {[$core dx] * double([$core dy]) / $um2}]]"
  puts $file "utilization_pct [format %.2f $utilization]"
  close $file
}

# Behind the clock tree the budgets count from the register whose arrival is nearest
# the mean, which is chosen when the constraints are read: read them again after each
# change of parasitics.
proc read_stage_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  apply_hold_guard
}

# HOLD GUARD
# Repairs aim for hold_margin on every path. A level may name clock pins whose checks
# need more (hold_guard in its setup: a pattern and the hold uncertainty to use there);
# those pins get it in the layout's own session only, never in the constraints.
proc apply_hold_guard {} {
  if {![info exists ::hold_guard]} {
    return
  }
  foreach {pattern uncertainty} $::hold_guard {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
      error "hold guard: no pin matches $pattern"
    }
    set_clock_uncertainty -hold $uncertainty $pins
  }
}

# TOOL OPTIONS
# Options of the router's own, by step, come from the tool folder's hook file; without
# it every step runs on OpenROAD's options alone.
proc tool_options {step} {
  return {}
}
# The router's own settings for a stage, made once its constraints are read.
proc tool_settings {step} {
}
# The router's own loop of repair, routing and extraction on a routed layout, with the
# setup and hold slack to aim for and the options of the extraction and the router.
# Without it the repairs above it are the stage's last.
proc tool_routed_repair {setup_margin hold_margin extract_args route_args} {
}
# The router's own routing wishes for one net: a range of layers and a greatest length
# in microns, either one empty for none. Without the hook nets keep the stage's layers
# and no bound on their length.
proc tool_net_routing {net layers max_length} {
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# EARLY MEMORY CLOCKS
# The SRAM models ask for 50 ps of hold at every input, and the tree clocked the SRAMs
# 45 to 95 ps after the registers that feed them, so every data, address and enable pin
# needed a chain of hold buffers (Hold 1). Their inputs had 60 ps or more of setup to
# spare at SS and their outputs 129 ps or more. Once the tree is built, each SRAM gets a
# clock buffer of its own beside its clock pin, fed from the net up its branch (through
# buffers only, never past a clock gate) whose arrival, with the buffer's delay, lies
# nearest to the registers' mean less the advance asked for (ps, at the session's slow
# corner). Hung on such a net directly, without the buffer, the SRAM's 25 fF pin at the
# end of a long branch read 130 ps of slew at FF.
proc clock_macros_early {masters advance master buffer_delay} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set sum [expr {$sum + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
      incr count
    }
  }
  set target [expr {$sum / max(1, $count) - $advance}]
  set buffer_master [[ord::get_db] findMaster $master]
  set memories {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend memories $inst
    }
  }
  set made 0
  foreach inst $memories {
    set clk [$inst findITerm clk]
    set net [$clk getNet]
    set best $net
    set best_error [expr {abs([get_property [get_pins "[$inst getName]/clk"] arrival_max_rise] + $buffer_delay - $target)}]
    while {1} {
      set driver [net_driver $net]
      if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
      set arrival [get_property [get_pins "[[$driver getInst] getName]/A"] arrival_max_rise]
      set error [expr {abs($arrival + $buffer_delay - $target)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
      if {$arrival + $buffer_delay < $target} {
        break
      }
    }
    # The buffer starts at the pin's west side and is legalized beside the SRAM, whose
    # pins lie on its west edge or, where it is mirrored, its east edge.
    set old [$clk getNet]
    set pin_box [$clk getBBox]
    set name "early_memory_clock_$made"
    set cell [odb::dbInst_create $block $buffer_master $name]
    set out [odb::dbNet_create $block "${name}_net"]
    $out setSigType CLOCK
    $clk disconnect
    [$cell findITerm A] connect $best
    [$cell findITerm Y] connect $out
    $clk connect $out
    set width [$buffer_master getWidth]
    $cell setLocation [expr {[$pin_box xMin] - $width - 2 * [dbu_per_micron]}] [$pin_box yMin]
    $cell setPlacementStatus PLACED
    incr made
    # A tree buffer left without a load goes.
    remove_unloaded_buffers [list $old]
  }
  puts [format "memory clocks aimed at %.1f ps (registers' mean %.1f ps less %.1f ps): %d buffers" \
    $target [expr {$target + $advance}] $advance $made]
  return $made
}
