# SETTINGS
# SS times setup and FF times hold, one corner a session.
set corner $::env(FLAT_CORNER)
set margin [expr {[info exists ::env(FLAT_MARGIN)] ? $::env(FLAT_MARGIN) : 0}]
set report $::env(FLAT_REPORT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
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

foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF FLAT_SDC} {
  if {![file readable $::env($name)]} {
    error "$name: cannot read $::env($name)"
  }
}

# LIBRARIES
# The design is linked from Liberty alone, for timing. The macros come last, since
# the first library sets the units.
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2?????.lib*]] {
      if {![string match *250407* $file]} {
        read_liberty $file
      }
    }
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_256x256 fakeram7_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# DESIGN
# A cell that no library knows fails the link instead of becoming an empty box.
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -hier -no_black_boxes epi_top]} {
  error "epi_top does not link: an instance has no cell"
}
foreach slice $slices {
  if {[llength [get_cells -quiet $slice/*]] == 0} {
    error "$slice holds no cells"
  }
}

# PARASITICS
# The slice's extraction serves each of its four places.
read_spef $::env(FLAT_TOP_SPEF)
foreach slice $slices {
  read_spef -path $slice $::env(FLAT_SLICE_SPEF)
}

# CONSTRAINTS
# Behind a clock tree the clocks are propagated, and the port budgets count from the
# mean arrival. The top's constraints derate only its own SRAMs, so the slices' SRAMs
# get the same derate here.
set clock_tree [expr {[info exists ::env(FLAT_CLOCK_TREE)] && $::env(FLAT_CLOCK_TREE)}]
if {$clock_tree} {
  set ::clock_tree_built 1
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
with_output_to_variable annotation {report_parasitic_annotation}
set bare [expr {[regexp {Found ([0-9]+) unannotated} $annotation -> count] ? $count : 0}]
set stream [open $report a]
puts $stream $annotation
close $stream

set result [expr {$worst >= -$margin ? "PASS" : "FAIL"}]
set line [format "flat %s at %s: worst slack %.1f ps, worst across a slice edge %s ps, %d drivers without parasitics, margin %s ps: %s" \
  $check $corner $worst [expr {$crossing eq "none" ? "none" : [format %.1f $crossing]}] $bare $margin $result]
set stream [open $report a]
puts $stream $line
close $stream
puts $line
if {$result ne "PASS"} {
  exit 1
}
