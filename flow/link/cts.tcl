source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

set corners $::env(CORNERS)
load_stage_corners $::env(INPUT_DIR) cfe_link $corners
read_constraints $::env(SDC)
set_wire_estimates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement
report_corner_slack $corners

# PORT BUFFERS
# Every port that switches gets a buffer of its own, which sign-off asks for.
buffer_ports
buffer_port scan_en $::env(PORT_BUFFER)
keep_port_nets

# CLOCK TREE
set memory_clocks [detach_macro_clocks $::env(MEMORY_MASTERS)]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_slew $::env(CTS_MAX_SLEW) -max_skew $::env(CTS_MAX_SKEW) -no_inverters
attach_macro_clocks $memory_clocks $::env(CTS_MACRO_BUFFER) $::env(CTS_MACRO_LEVELS)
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
set before_hold [count_instances]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "hold buffers: [expr {[count_instances] - $before_hold}]"
repair_shift_hold $::env(SDC) $::env(HOLD_MARGIN)
estimate_parasitics -placement
connect_supplies
detailed_placement
check_placement -verbose
require_connected_supplies
save_stage $::env(STAGE_DIR) cfe_link

# REPORTS
estimate_parasitics -placement
write_timing_reports $::env(STAGE_DIR)/reports $corners
