source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_DIR)/common.tcl
set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set corners $::env(CORNERS)
set reports $::env(STAGE_DIR)
file mkdir $reports
load_stage_corners $::env(INPUT_DIR) $design $corners
set ::clock_tree_built 1
read_corner_spef $::env(INPUT_DIR) $design $corners

# FUNCTIONAL MODE AT THE GRADE'S PERIOD
set ::CFE_PERIOD_PS $::env(CFE_PERIOD_PS)
read_mode_constraints $::env(SDC) func
puts "base at $::CFE_PERIOD_PS ps, func:"
report_corner_slack $corners
report_near_endpoints [lindex $corners 0] $::env(NEAR_PS)
report_checks -path_delay max -scenes [lindex $corners 0] -sort_by_slack -group_path_count 40 \
  -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/setup_paths.rpt
report_checks -path_delay max -scenes [lindex $corners 0] -sort_by_slack -group_path_count 200 \
  -endpoint_path_count 1 -format end > $reports/setup_ends.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/hold_ends.rpt
report_vt_shares
report_block_starts [lindex $corners 0] $::env(NEAR_PS) $reports/block_starts.txt
