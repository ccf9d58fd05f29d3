# WIRING CHECK
# laypnr's own check for opens, dead ends and rings by metal alone.
proc count_wiring_faults {} {
  return [check_wiring]
}

# REPAIR LIMITS
# laypnr's repairs also sharpen edges into and over hardened blocks against
# crosstalk, which no limit asks for. The setting is kept in the database.
proc keep_repairs_to_limits {} {
  set_signoff_parts -noise_cures 0
}

# laypnr pads ends that meet hold narrowly, for coupling and variation, unless
# it is told to mend the misses alone.
proc repair_missed_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Setup repair on a routed layout, in steps of a few cells each.
proc repair_setup_few_cells {margin} {
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -few_cells
}
