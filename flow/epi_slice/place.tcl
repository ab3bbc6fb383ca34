# GLOBAL PLACEMENT
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density 0.72

# SCAN CHAINS
set chains [order_chains [scan_flops] 8]
set block [ord::get_db_block]
for {set chain 0} {$chain < 8} {incr chain} {
  stitch_chain [lindex $chains $chain] [[$block findBTerm "scan_in\[$chain\]"] getNet] [$block findBTerm "scan_out\[$chain\]"]
}
write_chains $out_dir/scan_chains_place.txt $chains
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
