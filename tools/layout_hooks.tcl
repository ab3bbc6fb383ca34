# LAYPNR OPTIONS BY STEP
# The tree builder spends skew on data paths unless -max_skew bounds it. Unbounded, it
# clocked the top's registers about 120 ps after the slices' own, which the slices'
# port budgets do not allow; the bound keeps both levels balanced.
proc tool_options {step} {
  switch $step {
    clock_tree {
      return {-max_skew 25}
    }
    default {
      return {}
    }
  }
}

# ROUTED REPAIR
# On the routed top, repair_timing alone left the west input paths 20 ps short at SS:
# the failing-path report put their buffers and wires at 766 ps/mm against 334 ps/mm
# for the best wires over the same distance. laypnr's routed repair re-routes late long
# nets on faster layers, repairs, routes and extracts in rounds and undoes a round that
# loses. The price of speed goes from the default 1.2 to 30, where the top's cells are a
# quarter of its free area, and long late nets may be widened up to four times.
proc tool_settings {step} {
  switch $step {
    eco {
      set_opt_config -area_per_period 30 -wide_late_nets 4
      set_effort high
    }
  }
}
proc tool_routed_repair {setup_margin hold_margin extract_args route_args} {
  repair_routed_timing -all_gains -rounds 6 -more_rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract_args -route_args $route_args
}


# NET ROUTING
# Per-net layers and lengths: set_net_routing gives a net its layers, and a greatest
# length that the router takes such nets first for and gives way on last. Calls for
# one net add up.
proc tool_net_routing {net layers max_length} {
  set options {}
  if {$layers ne ""} {
    lappend options -layers $layers
  }
  if {$max_length ne ""} {
    lappend options -max_length $max_length
  }
  set_net_routing {*}$options $net
}
