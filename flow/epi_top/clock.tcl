# CLOCK TREE
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable {*}[tool_options clock_tree]

# TRUNK RULE
# Nets of the tree that drive no register carry the clock over the band's long spans.
# A rule of double width had been written at the default width on every segment, since
# 0.064 um is off the kit's width list; at the next legal width (0.16 um on M6, 0.12 um
# on M5) the trunk detoured round the crowded band edge and came 50 ps later (Route 9).
# The rule keeps the default width and doubles the spacing on M6 and M7 against the
# neighbours' coupling, and the router applies it. The trunk's nets are given M6 and M7
# as their layers; the router still takes most vertical runs on M5.
create_ndr -name clock_trunk -spacing {M6 0.064 M7 0.064}
set trunk_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
    continue
  }
  set trunk 1
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set master [[$pin getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![$master isBlock]} {
      set trunk 0
      break
    }
  }
  if {$trunk} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers M6-M7 [$net getName]
    incr trunk_nets
  }
}
puts "clock trunk nets: $trunk_nets"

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
clock_macros_early {fakeram7_256x256 fakeram7_128x64} 80 BUFx12f_ASAP7_75t_L 20
estimate_parasitics -placement
read_stage_constraints

# REPAIR
repair_timing -setup -setup_margin $setup_margin
if {$hold_repair_before_route} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
read_stage_constraints
report_stage $out_dir 3_cts
