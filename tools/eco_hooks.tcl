# The router's own ECO command, behind the name that the ECO stages call.

# the design takes on a new netlist; cells that still serve stay
proc flow_take_netlist {netlist} {
  return [update_netlist $netlist]
}
