source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

set corners $::env(CORNERS)
load_stage_corners $::env(INPUT_DIR) cfe_top $corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set stage $::env(STAGE_DIR)
set cells_before [count_cell_kinds]

# DATABASE AND NETLIST
# Extraction drops the router's patches, so the layout is written first.
save_stage $stage cfe_top
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stage/cfe_top.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the corners' files are alike. A
# short that the router left would stop the extraction; sign-off's routing
# check counts it instead.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
foreach corner $corners {
  write_spef $stage/cfe_top_$corner.spef
  read_spef -corner $corner $stage/cfe_top_$corner.spef
}

# REPORTS
write_timing_reports $stage/reports $corners
report_near_endpoints [lindex $corners 0] $::env(NEAR_SLACK)
require_test_slews $::env(SDC) $::env(TEST_SLEW_LIMIT)
report_port_flops
report_cell_kinds final $cells_before
