source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

# One mode a session, so that no case analysis of another mode stays behind.
# The port budgets are resolved against this layout's mean clock arrival, so
# the wires are read before the constraints.
set design $::env(DESIGN)
set corners {SS FF}
load_stage_corners $::env(INPUT_DIR) $design $corners
set ::clock_tree_built 1
foreach corner $corners {
  read_spef -corner $corner $::env(INPUT_DIR)/${design}_$corner.spef
}
if {$::env(PERIOD_PS) ne ""} {
  set ::CFE_PERIOD_PS $::env(PERIOD_PS)
}
read_mode_constraints $::env(SDC) $::env(CFE_MODE)
write_sdc -digits 3 $::env(SDC_OUT)
