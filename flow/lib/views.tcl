# VIEW SETTINGS
set level $::env(LAYOUT_LEVEL)
set out_dir $::env(LAYOUT_OUT)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]

source $flow_dir/lib/common.tcl
source $flow_dir/$level/setup.tcl

# TIMING VIEW
read_db $::env(LAYOUT_DB)
# Behind a clock tree the views carry its latency, and the port budgets count from it.
set clock_tree [expr {[info exists ::env(LAYOUT_CLOCK_TREE)] && $::env(LAYOUT_CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
# A routed slice is timed on its extracted parasitics, a placed one on estimates.
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}
read_sdc $::env(LAYOUT_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib.part
file rename -force $out_dir/${level}_$corner.lib.part $out_dir/${level}_$corner.lib

# ABSTRACT
# Every layer that the slice uses is closed over its whole area; the pin edges are
# opened afterwards, outside the router.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.closed.lef
}
