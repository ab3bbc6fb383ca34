# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density 0.65

# SCAN CHAINS
# Core chain c runs from scan_in[c] through its share of the top's clk flops into
# scan_in[c] of the first slice, and on through the slices as the netlist links them.
# Chain 8 holds the reg_clk flops alone, from scan_in[8] to scan_out[8].
set block [ord::get_db_block]
set core_flops [clock_domain_flops clk]
set register_flops [clock_domain_flops reg_clk]
set first_slice {}
foreach inst [macros_of epi_slice] {
  regexp {([0-9]+)[^0-9]*$} [$inst getName] -> number
  if {$number == 0} {
    set first_slice $inst
  }
}
set chains [order_chains $core_flops 8]
for {set chain 0} {$chain < 8} {incr chain} {
  set slice_input [$first_slice findITerm "scan_in\[$chain\]"]
  stitch_chain [lindex $chains $chain] [$slice_input getNet] $slice_input
}
set register_chain [lindex [order_chains $register_flops 1] 0]
stitch_chain $register_chain [[$block findBTerm "scan_in\[8\]"] getNet] [$block findBTerm "scan_out\[8\]"]
lappend chains $register_chain
write_chains $out_dir/scan_chains.txt $chains
set stitched [expr {[llength $core_flops] + [llength $register_flops]}]
if {$stitched != [llength [scan_flops]]} {
  error "[expr {[llength [scan_flops]] - $stitched}] scan flops are on neither clock"
}
global_connect

# REPAIR
# Every port gets its own buffer, so that the port's load and drive stay the cell's.
buffer_ports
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
