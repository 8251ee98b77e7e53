# The router's own commands and options, behind the names that the flow and
# the checks call. Another router needs only this file written anew.

# remaining markers after the router's own mending of a routed design
proc flow_finish_route {} {
  return [finish_route]
}

# opens, dead ends, rings and joints in the metal, as a count
proc flow_check_wiring {} {
  return [check_wiring]
}

# Repair on extracted parasitics, routing and extracting again each round.
# Its hold repair also pads only the ends that miss the margin: without
# -hold_missed_only, ten ends of the partition that missed by up to 4.5 ps
# took 388 buffers and left the worst at 10.4 ps over the margin.
proc flow_repair_routed_timing {setup_margin hold_margin rules top_layer} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -hold_args [list -hold_missed_only] \
    -extract_args [list -ext_model_file $rules] -route_args [list -top_routing_layer $top_layer]
}

# Hold repair up to a margin and no further. Without -hold_missed_only the
# router keeps slack in hand beyond the margin at every end it pads: on the
# top's tree stage that left padded ends at a median of 32.6 ps against a
# margin of 20 ps, and 643 more buffers.
proc flow_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# parasitics of the routed wires, straight into the timer
proc flow_extract_parasitics {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# wire estimates that follow the extraction rules
proc flow_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# a range of routing layers for some nets, which routing and repairs keep
proc flow_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# trees on the given nets, within a skew and a slew limit
proc flow_clock_trees {nets buffers skew slew} {
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -max_skew $skew -max_slew $slew
}

# every timing scene as {scene name mode}, where scene is what the timer's
# scene queries take
proc flow_scenes {} {
  return [lmap scene [sta::scenes] {list $scene [$scene name] [sta::scene_mode_name $scene]}]
}

# Detailed routing after small edits of a routed design, the given nets
# first. Antennas are cured with metal bridges alone, since the router's own
# cure may add cells.
proc flow_route_nets_first {nets args} {
  detailed_route -first_nets $nets -bridge_antennas {*}$args
}
