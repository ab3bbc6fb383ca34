# STAGE SETTINGS
set level $::env(LAYOUT_LEVEL)
set stage $::env(LAYOUT_STAGE)
set out_dir $::env(LAYOUT_OUT)
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set level_dir $flow_dir/$level

source $flow_dir/lib/common.tcl
source $flow_dir/lib/macros.tcl
source $flow_dir/lib/scan.tcl
source $level_dir/setup.tcl

# DESIGN
switch $stage {
  floorplan {
    read_verilog $::env(LAYOUT_NETLIST)
    link_design $level
    read_sdc $::env(LAYOUT_SDC)
    apply_dont_use
    source $level_dir/floorplan.tcl
  }
  place {
    read_db $out_dir/1_floorplan.odb
    read_sdc $::env(LAYOUT_SDC)
    apply_dont_use
    source $level_dir/place.tcl
  }
  cts {
    read_db $out_dir/2_place.odb
    read_sdc $::env(LAYOUT_SDC)
    apply_dont_use
    source $level_dir/clock.tcl
  }
  default {
    error "unknown stage $stage"
  }
}

save_stage $out_dir $::env(LAYOUT_NAME)
