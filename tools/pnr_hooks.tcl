# WIRING CHECK
# laypnr's own check for opens, dead ends and rings by metal alone.
proc count_wiring_faults {} {
  return [check_wiring]
}

# REPAIRS
# laypnr pads ends that meet hold narrowly, for coupling and variation, unless
# it is told to mend the misses alone.
proc repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair on a routed layout by sizing, threshold swaps and pin swaps
# alone, so that no cell is added.
proc repair_setup_by_sizing {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -sequence "size,vt_swap,swap"
}

# Setup repair on a routed layout that may also buffer, a few cells at a
# time, each change timed, for the last few ends.
proc repair_setup_few_cells {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -sequence "size,vt_swap,swap,buffer" -few_cells
}
