source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

set corners $::env(CORNERS)
load_stage_corners $::env(INPUT_DIR) cfe_top $corners
read_constraints $::env(SDC)
set_wire_estimates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
source $::env(PNR_HOOKS)
set cells_before [count_cell_kinds]
estimate_parasitics -placement
report_corner_slack $corners

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which sign-off asks for.
# The scan_en port already drives the first buffer of its tree alone. The
# nets between the ports and their buffers are kept, as in the partition:
# without that, setup repair at this stage remapped the buffers of
# eg1_rsp_req[0] to [3] into the logic behind them (run 024), and sign-off's
# port-buffer check failed on both revisions.
buffer_ports
keep_port_nets

# CLOCK TREE
# The tree's stage moved the clock mux about 100 um from the divider and from
# its test_mode leaf, which then reached 455 ps on routed wires, so the mux
# stays where placement put it.
[[ord::get_db_block] findInst $::env(CLOCK_MUX)] setPlacementStatus FIRM
set memory_clocks [detach_macro_clocks $::env(MEMORY_MASTERS)]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -no_inverters
attach_macro_clocks $memory_clocks $::env(CTS_MACRO_BUFFER) $::env(CTS_MACRO_LEVELS)
drive_from_source clk_core $::env(CLOCK_DIVIDERS) $::env(DIVIDER_BUFFER)
strengthen_divider $::env(CLOCK_DIVIDERS) $::env(DIVIDER_FLOP) $::env(DIVIDER_INVERTER)
strengthen_mux_drivers $::env(CLOCK_MUX) $::env(DIVIDER_INVERTER)
isolate_scan_hops $::env(CLOCK_DIVIDERS) $::env(SCAN_HOP_BUFFER)
connect_supplies

# The port budgets count from the tree's mean arrival, which the constraints
# find only once the tree is marked as built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_corner_slack $corners

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
puts "hold buffers: [repair_hold $::env(HOLD_MARGIN)]"
repair_shift_hold $::env(SDC) $::env(HOLD_MARGIN)
estimate_parasitics -placement
connect_supplies
join_regions
detailed_placement

# Legalizing the repairs' cells in the crowded strip moved a few of them far
# from their paths, so setup is repaired once more on the legal placement.
estimate_parasitics -placement
report_corner_slack $corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
puts "hold buffers: [repair_hold $::env(HOLD_MARGIN)]"
connect_supplies
join_regions
detailed_placement
check_placement -verbose
require_connected_supplies
save_stage $::env(STAGE_DIR) cfe_top

# REPORTS
estimate_parasitics -placement
write_timing_reports $::env(STAGE_DIR)/reports $corners
require_test_slews $::env(SDC) $::env(TEST_SLEW_LIMIT)
report_port_flops
report_cell_kinds "clock tree" $cells_before
