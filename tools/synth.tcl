lassign $argv level out_dir dont_use_file
set sources [lrange $argv 3 end]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
  set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# LIBRARIES
# Slow corner, every approved Vt. The macros come last because the first file sets the
# units, and the macros' views are in ns and pF.
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2?????.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_256x256 fakeram7_128x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

# APPROVED CELLS
set barred {}
set stream [open $dont_use_file]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend barred $line
  }
}
close $stream

# Layout swaps each DFFHQNx<n> for its scan twin, so flops without one are barred too,
# as are the scan flops themselves and the cells with asynchronous controls.
lappend barred DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQNx*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* SDF*_ASAP7_75t_*
set_dont_use -quiet $barred

# DESIGN
if {$level eq "epi_top"} {
  if {[info exists ::env(SLICE_LIB)] && $::env(SLICE_LIB) ne ""} {
    read_liberty $::env(SLICE_LIB)
  } else {
    read_rtl -blackbox epi_slice
  }
}
read_rtl -top $level {*}$sources

# Registers keep their names and polarity so that equivalence and the RTL check can pair
# them, and the clock gates that the wrappers place stay as placed.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff constraints/$level.func.sdc
set_dont_touch [get_cells -hierarchical *u_icg]

# SYNTHESIS
# The inner stages guide the equivalence checker and leave the netlist as it is.
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist $out_dir/$level.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
