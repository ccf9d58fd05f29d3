source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

set corners $::env(CORNERS)
load_stage_corners $::env(INPUT_DIR) cfe_link $corners
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_estimates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
set_dont_use $::env(DONT_USE)
set reports $::env(STAGE_DIR)/reports
file mkdir $reports

# MEMORY PIN EDGES
# The memories' M4 signal pins end 24 nm from their M4 supply bars, and a via
# to M5 dropped on such a pin leaves its landing pad too close to the bar (the
# router left four spacing markers at one receive regfile pin this way, run
# 015). A thin M5 obstruction along each memory's pin edge, inside the macro,
# makes the router leave these pins on M4, away from the bars.
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set width [microns $::env(PIN_EDGE_KEEPOUT)]
  if {[$inst getOrient] eq "MY" || [$inst getOrient] eq "R180"} {
    set x0 [expr {[$box xMax] - $width}]
    set x1 [$box xMax]
  } else {
    set x0 [$box xMin]
    set x1 [expr {[$box xMin] + $width}]
  }
  odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer M5] \
    $x0 [$box yMin] $x1 [$box yMax]
  puts [format "M5 keep-out on the pin edge of %s: %.3f to %.3f um" [$inst getName] \
    [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
}

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage.
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slack $corners

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before_hold [count_instances]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
puts "hold buffers: [expr {[count_instances] - $before_hold}]"
repair_shift_hold $::env(SDC) $::env(HOLD_MARGIN) global_routing
# Timing repair leaves a few slews over the limit on its own buffers.
repair_design
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
estimate_parasitics -global_routing
report_corner_slack $corners

# A layout far from timing is not worth a detailed route.
set worst [sta::worst_slack -max -scene [lindex $corners 0]]
if {$worst < $::env(ROUTE_MIN_SLACK)} {
  save_stage $::env(STAGE_DIR) cfe_link_global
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
save_stage $::env(STAGE_DIR) cfe_link

# REPORTS
# The wiring check by metal alone uses the tool's own command, kept in the
# tool's hook file.
source $::env(PNR_HOOKS)
puts "wiring faults: [count_wiring_faults]"
detailed_route -check_only -output_drc $reports/drc_final.rpt
estimate_parasitics -global_routing
write_timing_reports $reports $corners
