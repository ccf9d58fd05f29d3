source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, the fast view would take the slow
# clock-to-output and hide hold at the level above.
set design $::env(DESIGN)
set corner $::env(CORNER)
load_stage $::env(INPUT_DIR) $design $corner

# The constraints are read without input drivers, which would otherwise be
# counted into every arc of the view.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(INPUT_DIR)/${design}_$corner.spef

file mkdir $::env(STAGE_DIR)
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $::env(STAGE_DIR)/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$design.lef
}
