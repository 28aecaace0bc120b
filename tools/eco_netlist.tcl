# The layout takes on a new netlist. laypnr keeps every cell that still computes a
# signal of the new one, removes those that serve nothing, and gives new cells a
# place near their loads that legalization then makes legal.
proc apply_netlist {file} {
  update_netlist $file
}
