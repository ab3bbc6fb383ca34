# CLOCK TREE
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable {*}[tool_options clock_tree]

# CLOCK ROOTS
# The builder may stand a tree's root buffer away from its port: on release 1.8's
# placement it stood 64 um north of the clk pin, and the port drove those 64 um of
# M5 itself. Each root buffer moves to its port before the tree is timed. Every sink
# stays behind the root, so the tree keeps its balance and starts earlier as a whole.
set block [ord::get_db_block]
set dbu [dbu_per_micron]
foreach port {clk reg_clk} {
  set bterm [$block findBTerm $port]
  set roots {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1 || ![string match BUF* [[[lindex $roots 0] getMaster] getName]]} {
    error "the port $port drives [llength $roots] cells, not one root buffer"
  }
  set root [lindex $roots 0]
  set master [$root getMaster]
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {([$pin_box xMin] + [$pin_box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax] - [$master getHeight]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$root getLocation] old_x old_y
  $root setLocation $x $y
  puts [format "clock root %s of %s moved from (%.2f, %.2f) to its port (%.2f, %.2f)" [$root getName] $port \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
detailed_placement

# TRUNK RULE
# Nets of the tree that drive no register carry the clock over the band's long spans.
# A rule of double width had been written at the default width on every segment, since
# 0.064 um is off the kit's width list; at the next legal width (0.16 um on M6, 0.12 um
# on M5) the trunk detoured round the crowded band edge and came 50 ps later (Route 9).
# The rule keeps the default width and doubles the spacing on M6 against the
# neighbours' coupling. M7 keeps its own spacing: each free M7 track lies beside a
# reserved one, so at double spacing no M7 track could take the trunk, whose vertical
# runs then went on M5 (Sign-off 17). The trunk's nets are given M6 and M7.
create_ndr -name clock_trunk -spacing {M6 0.064}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set trunk 1
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![$master isBlock]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    tool_net_routing [$net getName] M6-M7 ""
    incr trunk_nets
  }
}
puts "clock trunk nets: $trunk_nets"

# CLOCK WIRE LENGTHS
# Each net of the tree is held to 1.1 times the rectilinear spanning tree of its pins
# plus 10 um, which also has the routers take these nets first and move them last. On
# release 1.8's tree a trunk net whose pins a 200 um spanning tree joins ran 333 um
# round statistics SRAM 1, where M6 is the only horizontal layer, and clocked the 2,740
# registers behind it 51 ps late (Sign-off 17).
proc spanning_length {points} {
  set inside [lindex $points 0]
  set outside [lrange $points 1 end]
  set best {}
  foreach point $outside {
    lappend best [expr {abs([lindex $point 0] - [lindex $inside 0]) + abs([lindex $point 1] - [lindex $inside 1])}]
  }
  set total 0.0
  while {[llength $outside] > 0} {
    set pick 0
    for {set i 1} {$i < [llength $outside]} {incr i} {
      if {[lindex $best $i] < [lindex $best $pick]} {
        set pick $i
      }
    }
    set total [expr {$total + [lindex $best $pick]}]
    set added [lindex $outside $pick]
    set outside [lreplace $outside $pick $pick]
    set best [lreplace $best $pick $pick]
    for {set i 0} {$i < [llength $outside]} {incr i} {
      set distance [expr {abs([lindex $outside $i 0] - [lindex $added 0]) + abs([lindex $outside $i 1] - [lindex $added 1])}]
      if {$distance < [lindex $best $i]} {
        lset best $i $distance
      }
    }
  }
  return $total
}
set bounded_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getBBox] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  if {[llength $points] < 2} {
    continue
  }
  tool_net_routing [$net getName] "" [format %.1f [expr {1.1 * [spanning_length $points] + 10.0}]]
  incr bounded_nets
}
puts "clock nets held to their lengths: $bounded_nets"

# The port budgets count from the clock arrival at the registers, which the
# constraints read only once the tree is built, so they are read again here.
estimate_parasitics -placement
read_stage_constraints

# SCAN ORDER
# The chains placed by location are stitched again by clock arrival (scan library).
restitch_by_clock $out_dir/scan_chains_place.txt scan_out $out_dir/scan_chains.txt
repair_design_with_scan_enable

# MEMORY CLOCKS
# Each SRAM is clocked about 80 ps ahead of the registers' mean at SS, from a buffer of
# its own (common library).
clock_macros_early {fakeram7_256x256 fakeram7_128x64} 80 BUFx12f_ASAP7_75t_L 20
estimate_parasitics -placement
read_stage_constraints

# REPAIR
repair_timing -setup -setup_margin $setup_margin
if {$hold_repair_before_route} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
read_stage_constraints
report_stage $out_dir 3_cts
