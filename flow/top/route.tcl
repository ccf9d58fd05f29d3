source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

set corners $::env(CORNERS)
load_stage_corners $::env(INPUT_DIR) cfe_top $corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
set_dont_use $::env(DONT_USE)
source $::env(PNR_HOOKS)
set cells_before [count_cell_kinds]
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $corners

# REPAIR ON GLOBAL ROUTES
# DESIGN REPAIR ON GLOBAL ROUTES
# Slews and loads can be mended before detailed routing. On this top the
# repair buffered 24,000 nets that run into or over the partitions and
# overflowed, so it is left out and the ECO stage buffers the violators.
if {$::env(ROUTE_REPAIR_DESIGN)} {
  global_route -start_incremental
  repair_design
  connect_supplies
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_design.rpt
  estimate_parasitics -global_routing
  report_corner_slack $corners
}

# The timing repair's buffers and hold cells overflowed the strip's centre,
# and the detours cost more than the repair gained, so it can be left out.
if {$::env(ROUTE_REPAIR)} {
  global_route -start_incremental
  repair_design
  # Setup repair keeps the hold buffers of the tree's stage and their sizes:
  # taken out or made smaller, they came back twice over.
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal -skip_size_down
  puts "hold buffers: [repair_hold $::env(HOLD_MARGIN)]"
  # Timing repair leaves a few slews over the limit on its own buffers.
  repair_design
  connect_supplies
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_corner_slack $corners
}

# A layout far from timing is not worth a detailed route.
set worst [sta::worst_slack -max -scene [lindex $corners 0]]
if {$worst < $::env(ROUTE_MIN_SLACK)} {
  save_stage $::env(STAGE_DIR) cfe_top_global
  puts "ERROR: setup slack $worst ps on global routes, under $::env(ROUTE_MIN_SLACK) ps"
  exit 1
}

# ANTENNAS
# The technology LEF of ASAP7 has no antenna rules, so the check finds none
# there; a violation would be mended with metal bridges, as there is no diode.
set antennas [check_antennas -report_file $reports/antenna_global.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -or_seed 0 -verbose 1
# A further call goes on from the wires that the last one left.
for {set round 1} {$round < $::env(ROUTE_ROUNDS) && [count_markers $reports/drc.rpt] > 0} {incr round} {
  detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -or_seed $round -verbose 1
}
puts "router violations: [count_markers $reports/drc.rpt]"
set_thread_count $::env(THREADS)
check_antennas -report_file $reports/antenna.rpt

# FILL
# Plain fillers only: decaps placed after routing can break spacing to wires.
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
require_connected_supplies
save_stage $::env(STAGE_DIR) cfe_top

# REPORTS
# The wiring check by metal alone uses the tool's own command, kept in the
# tool's hook file.
puts "wiring faults: [count_wiring_faults]"
detailed_route -check_only -output_drc $reports/drc_final.rpt
estimate_parasitics -global_routing
write_timing_reports $reports $corners
require_test_slews $::env(SDC) $::env(TEST_SLEW_LIMIT)
report_cell_kinds routing $cells_before
