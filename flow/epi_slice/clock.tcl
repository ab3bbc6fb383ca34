# CLOCK TREE
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable {*}[tool_options clock_tree]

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
clock_macros_early {fakeram_256x128 fakeram7_256x32} 80 BUFx12f_ASAP7_75t_L 20
estimate_parasitics -placement
read_stage_constraints

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
read_stage_constraints
report_stage $out_dir 3_cts
