# SETTINGS
# SS times setup and FF times hold, one corner a session.
set corner $::env(FLAT_CORNER)
set margin [expr {[info exists ::env(FLAT_MARGIN)] ? $::env(FLAT_MARGIN) : 0}]
set report $::env(FLAT_REPORT)
switch $corner {
  SS {
    set side max
    set check setup
  }
  FF {
    set side min
    set check hold
  }
  default {
    error "no check at corner $corner"
  }
}
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/lib/common.tcl
set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]

source [file dirname [info script]]/timing_common.tcl
require_files {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC}

# DESIGN
read_timing_libraries $corner
link_flat $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)

# CONSTRAINTS
# Behind a clock tree the clocks are propagated, and the port budgets count from the
# mean arrival. The top's constraints derate only its own SRAMs, so the slices' SRAMs
# get the same derate here.
set clock_tree [expr {[info exists ::env(FLAT_CLOCK_TREE)] && $::env(FLAT_CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
}
# The port budgets count from the register that the top chose alone.
if {$clock_tree} {
  require_files {FLAT_REFERENCE}
  set stream [open $::env(FLAT_REFERENCE)]
  set ::top_reference_register [string trim [read $stream]]
  close $stream
  if {[llength [get_pins -quiet $::top_reference_register]] != 1} {
    error "reference register $::top_reference_register is not a pin of the flat design"
  }
}
read_sdc $::env(FLAT_SDC)
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# REPORTS
set edges {}
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    if {[get_name $pin] ne "clk"} {
      lappend edges $pin
    }
  }
}
set worst [sta::worst_slack -$side]
set crossing none
foreach path [find_timing_paths -path_delay $side -through $edges] {
  set slack [get_property $path slack]
  if {$crossing eq "none" || $slack < $crossing} {
    set crossing $slack
  }
}

report_checks -path_delay $side -group_path_count 5 -digits 1 > $report
report_checks -path_delay $side -through $edges -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay $side -through $edges -format full_clock_expanded -digits 1 >> $report

# PARASITICS CHECK
set annotation [unannotated_drivers]
set loaded [dict get $annotation loaded]
set unloaded [dict get $annotation unloaded]
set stream [open $report a]
puts $stream [dict get $annotation text]
puts $stream "Loaded drivers without parasitics: [llength $loaded]"
foreach name $loaded {
  puts $stream "  $name"
}
puts $stream "Drivers without a load and without parasitics, by class: [llength $unloaded]"
dict for {class count} [driver_classes $unloaded] {
  puts $stream [format "  %5d %s" $count $class]
}
close $stream

set result [expr {$worst >= -$margin && [llength $loaded] == 0 ? "PASS" : "FAIL"}]
set line [format "flat %s at %s: worst slack %.1f ps, worst across a slice edge %s ps, %d loaded drivers without parasitics (%d without a load), margin %s ps: %s" \
  $check $corner $worst [expr {$crossing eq "none" ? "none" : [format %.1f $crossing]}] [llength $loaded] [llength $unloaded] $margin $result]
set stream [open $report a]
puts $stream $line
close $stream
puts $line
if {$result ne "PASS"} {
  exit 1
}
