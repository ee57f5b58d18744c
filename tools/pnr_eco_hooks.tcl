# NETLIST UPDATE
# Registers, blocks and ports of the loaded design take the signals of the
# new netlist. Cells that still serve stay where they stand with their wires,
# the cones that changed come in as new cells at rough places, and gates that
# nothing reads any more go. Returns the count of nets whose pins changed.
proc take_netlist {file} {
  return [update_netlist $file]
}

# ROUTE CLEAN-UP
# Mends the markers that a detailed route left.
proc mend_route {} {
  finish_route
}

# ROUTING OF THE CHANGED NETS
# The router loads the wires that stand and may move them to make way. Nets
# listed first are routed first and give way last, so every net that kept
# its wires is listed, and the changed nets route round them.
proc route_changed_nets {layers report held} {
  detailed_route {*}$layers -output_drc $report -verbose 1 -first_nets $held
}
