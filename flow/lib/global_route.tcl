# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out_dir/4_grt_congestion.rpt

# REPAIR
# Repairs work on the global routes, which are kept up to date for the changed nets.
estimate_parasitics -global_routing
read_stage_constraints
global_route -start_incremental
repair_design_with_scan_enable
repair_timing -setup -setup_margin $setup_margin
if {$hold_repair_before_route} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/4_grt_congestion_repaired.rpt
check_placement

# REPORTS
estimate_parasitics -global_routing
read_stage_constraints
report_stage $out_dir 4_grt
