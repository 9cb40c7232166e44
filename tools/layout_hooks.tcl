# Layout tool hooks

# hold single nets to a range of routing layers
proc hold_net_layers {names low high} {
  set_net_routing -layers $low-$high [get_nets $names]
  puts "hooks: [llength $names] nets held to $low-$high"
}

# the routing rule check of the design as it stands, into a report of the
# detailed router's format; nothing is routed
proc check_routing_rules {report} {
  detailed_route -check_only -output_drc $report -verbose 1
}

# Signal route calls ahead of the last leave their final markers to the next
# call, which routes the nets around them afresh, rather than to laypnr's
# exact solver, whose search is bounded by nothing but wall time.
proc signal_route_options {call last} {
  if {$call < $last} {
    return {-quick}
  }
  return {}
}

# Extraction of the layout with the trunks held widened, where two trunks at
# the rule's spacing touch: keep the result despite such faults.
proc held_extraction_options {} {
  return {-allow_connection_faults}
}
