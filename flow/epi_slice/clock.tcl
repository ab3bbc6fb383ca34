# CLOCK TREE
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable

# The port budgets count from the mean clock arrival at the registers, which the
# constraints read only once the tree is built, so they are read again here.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# REPAIR
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin 10
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage $out_dir 3_cts
