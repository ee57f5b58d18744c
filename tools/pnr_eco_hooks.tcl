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
