# CLOCK TREE
set_routing_layers -signal $signal_layers -clock $clock_layers
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_enable {*}[tool_options clock_tree]

# TRUNK RULE
# Nets of the tree that drive no register carry the clock over the band's long spans.
# They get double width and spacing, because at the default width a 213 um span toward
# slice 2 read 3.9 kOhm after routing and put that slice 75 ps behind the others.
create_ndr -name clock_trunk -width *2 -spacing *2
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
