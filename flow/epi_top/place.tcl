# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density 0.65

# WEST INPUT REGISTERS
# The registers that take the west inputs were placed toward their loads, which have
# most of a cycle, while the input paths have what is left of the port budget after the
# derates: the table registers stood up to 530 um east of the pins, and copies of the
# activation register up the channels and in the north strip. The table registers go
# to the band's west end, beside the pins and west of the first statistics SRAM, and
# each slice's activation copies no further east than the slice's west edge. Every
# other register is held where it stands, within the band: in the second placement,
# registers drawn into the north strip deepened their clock gates' subtrees by up to
# 300 ps, and the whole tree with them. The placement is then run again around them.
set block [ord::get_db_block]
set dbu [dbu_per_micron]
set band_top [expr {round(360 * $row_height * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set table_east [expr {round(26.0 * $dbu)}]
set table_south [expr {round(46.0 * $dbu)}]
set slice_west {}
foreach inst [macros_of epi_slice] {
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
  dict set slice_west $number [[$inst getBBox] xMin]
}
set table_pattern {^u_west\.(table_addr|table_data|is_weight|is_stat|is_list|stat_places|column_slices|weight_slices|table_open|west_tbl_ready|table_valid|table_waited)\M}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if {[regexp $table_pattern $name]} {
    set x [expr {min($x, $table_east)}]
    set y [expr {max(min($y, $band_top - 2 * $row_dbu), $table_south)}]
  } elseif {[regexp {^u_west\.(slice_oact_data|slice_oact_beat|slice_oact_valid|oact_open)\\?\[([0-9]+)} $name -> group bit]} {
    set width [dict get {slice_oact_data 128 slice_oact_beat 3 slice_oact_valid 1 oact_open 1} $group]
    set slice [expr {$bit / $width}]
    if {$slice > 0} {
      set x [expr {min($x, [dict get $slice_west $slice] - [[$inst getMaster] getWidth] - $row_dbu)}]
    }
    set y [expr {min($y, $band_top - 2 * $row_dbu)}]
  } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    set y [expr {min($y, $band_top - 2 * $row_dbu)}]
  } else {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend moved $inst
}

# The west unit's clock gates follow their registers, not their enables, which now
# come from the table registers at the west end: a gate drawn west lengthened its
# subtree and with it the whole tree's insertion by about 200 ps.
foreach inst [$block getInsts] {
  if {![string match u_west.* [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if {$sinks > 0} {
    set y [expr {min(round($sum_y / $sinks), $band_top - 2 * $row_dbu)}]
    $inst setLocation [expr {round($sum_x / $sinks)}] $y
    $inst setPlacementStatus FIRM
    lappend moved $inst
  }
}
puts "west input registers and clock gates held: [llength $moved]"
global_placement -timing_driven -density 0.65
foreach inst $moved {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# Core chain c enters slice 0 at scan_in[c] on the net that the netlist gives it, runs
# through the slices as the netlist links them, and then from the last slice's
# scan_out[c] through its share of the top's clk flops to the port scan_out[c]. Each
# port is first moved onto a net of its own, so that stitching takes it off the last
# slice alone, and its net takes the port's name again, so that no net of that name
# keeps the slice's driver. Chain 8 holds the reg_clk flops alone, from scan_in[8] to scan_out[8].
set block [ord::get_db_block]
set core_flops [clock_domain_flops clk]
set register_flops [clock_domain_flops reg_clk]
set last_slice {}
set last_number -1
foreach inst [macros_of epi_slice] {
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
  if {$number > $last_number} {
    set last_slice $inst
    set last_number $number
  }
}
set chains [order_chains $core_flops 8]
for {set chain 0} {$chain < 8} {incr chain} {
  set slice_output [$last_slice findITerm "scan_out\[$chain\]"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[$port getNet] ne [$slice_output getNet]} {
    error "scan_out\[$chain\] is not driven by [$last_slice getName]"
  }
  $port disconnect
  $port connect [odb::dbNet_create $block "scan_out_${chain}_port"]
  set slice_net [$slice_output getNet]
  $slice_net rename "scan_chain_${chain}_slices"
  stitch_chain [lindex $chains $chain] $slice_net $port
  [$port getNet] rename "scan_out\[$chain\]"
}
set register_chain [lindex [order_chains $register_flops 1] 0]
stitch_chain $register_chain [[$block findBTerm "scan_in\[8\]"] getNet] [$block findBTerm "scan_out\[8\]"]
lappend chains $register_chain
write_chains $out_dir/scan_chains_place.txt $chains
set stitched [expr {[llength $core_flops] + [llength $register_flops]}]
if {$stitched != [llength [scan_flops]]} {
  error "[expr {[llength [scan_flops]] - $stitched}] scan flops are on neither clock"
}
global_connect

# REPAIR
# Every port gets its own buffer, so that the port's load and drive stay the cell's.
# Ports under case analysis are passed by, so scan_en is freed for the step: without
# its own buffer a repair left a flop's SE on the port beside the enable's tree.
unset_case_analysis [get_ports scan_en]
buffer_ports
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_design_with_scan_enable
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage $out_dir 2_place
