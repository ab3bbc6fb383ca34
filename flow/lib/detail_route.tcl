# FILL
# Decap cells fill the rows before routing, so that the router sees their M1, and
# narrow fillers close the gaps that no decap fits.
filler_placement [concat $decap_cells $fill_cells]
global_connect

# DETAILED ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
detailed_route -output_drc $out_dir/5_route_drc.rpt -bottom_routing_layer $bottom_route_layer \
  -top_routing_layer $top_route_layer -verbose 1

# A call that stops with markers left goes on from its own wires in a second one. On the
# top a crowded channel mouth left 65 markers, 19 of them shorts, after the first call.
if {[drc_markers $out_dir/5_route_drc.rpt] > 0} {
  detailed_route -output_drc $out_dir/5_route_drc.rpt -bottom_routing_layer $bottom_route_layer \
    -top_routing_layer $top_route_layer -verbose 1
}

check_placement

# The database and DEF are written before extraction, which leaves out the router's
# patches.
save_stage $out_dir 5_route
write_verilog -remove_cells [concat $decap_cells $fill_cells TAPCELL_ASAP7_75t_R] $out_dir/5_route.v

# EXTRACTION
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_route.spef
# Extraction annotates one corner only, so every corner reads the written parasitics.
read_corner_parasitics $corners $out_dir/5_route.spef

# The budgets' reference register is chosen again on the extracted tree.
read_stage_constraints

# REPORTS
report_stage $out_dir 5_route
route_metrics $out_dir 5_route $out_dir/5_route_drc.rpt
