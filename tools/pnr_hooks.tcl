# WIRING CHECK
# laypnr's own check for opens, dead ends and rings by metal alone.
proc count_wiring_faults {} {
  return [check_wiring]
}
