# Commands of the place-and-route tool that only the 1.06 GHz grade's rounds
# use. They stand apart from pnr_hooks.tcl, which every stage of the base
# stamps, so that the base is not built again for them.

# Hold repair of the ends under the margin alone (laypnr's -hold_missed_only),
# which keeps the setup slack that the hold cells leave above setup_margin,
# for the wires that the route adds.
proc repair_missed_hold_keeping_setup {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}
