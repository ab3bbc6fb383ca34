# CLOCK TREE
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable {*}[tool_options clock_tree]

# TRUNK RULE
# Nets of the tree that drive no register carry the clock over the band's long spans.
# The tree is built for M6 and M7, but without a net's own layers the router took the
# trunk's vertical runs on M5 (1.9 kOhm on the root's 94 um). They are held on M6 and M7
# at the default width (a wider one is off the kit's width list up to 0.16 um, and at
# 0.16 um the trunk detoured round the crowded band edge and came 50 ps later), with
# double spacing against the neighbours' coupling.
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

# REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
read_stage_constraints
report_stage $out_dir 3_cts
