# TRIAL SETTINGS
set level $::env(LAYOUT_LEVEL)
set out_dir $::env(LAYOUT_OUT)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

source $flow_dir/lib/common.tcl
source $flow_dir/$level/setup.tcl

# GLOBAL ROUTE
# A trial only: the routes are not saved, the report tells the overflow.
read_db $::env(LAYOUT_DB)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $out_dir/trial_route_congestion.rpt -verbose
