source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

# GRID AFTER ROUTING
# The grid is drawn again on the routed top, with the M8 pair under the
# partitions (STRIP_M8_PAIR in grid.tcl). Drawn at the grid stage instead,
# the pair changed the routing of the whole top, and the rebuilt ECO rounds
# ended 27.6 ps short of setup at SS where run 017's had met it (run 018).
# Here the placement and the routing stay, and only the nets that the new
# shapes cut are routed again.
set design $::env(DESIGN)
set corners $::env(CORNERS)
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports
load_stage_corners $::env(INPUT_DIR) $design $corners
set ::clock_tree_built 1
set_wire_estimates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

proc supply_shapes {} {
  set count 0
  foreach name {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
      incr count [llength [$wire getWires]]
    }
  }
  return $count
}

global_route -start_incremental

# The old grid goes, its M9 pins too: pdngen draws a strap and its pin
# together, and with the pins left in place it drew the pins alone.
puts "supply shapes before: [supply_shapes]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
set_voltage_domain -name CORE -power VDD -ground VSS
source $::env(FLOW_DIR)/top/grid.tcl
pdngen
require_connected_supplies
puts "supply shapes after: [supply_shapes]"

# NETS THAT THE NEW SHAPES CUT
# The router's check names the nets in each marker; those lose their wires
# and are routed again.
detailed_route -check_only -output_drc $reports/drc_grid.rpt
set nets [dict create]
set file [open $reports/drc_grid.rpt]
foreach {line name} [regexp -all -inline -line {^\s*srcs:.*?net:(\S+)} [read $file]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set nets [$net getName] $net
  }
}
close $file
puts "markers after the new grid: [count_markers $reports/drc_grid.rpt]"
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets to route again: [dict size $nets]: [lsort [dict keys $nets]]"
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -or_seed 0 -verbose 1
puts "router violations: [count_markers $reports/drc.rpt]"
set_thread_count $::env(THREADS)
connect_supplies
require_connected_supplies
save_stage $stage $design

# REPORTS
detailed_route -check_only -output_drc $reports/drc_final.rpt
puts "router violations after the stage: [count_markers $reports/drc_final.rpt]"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
foreach corner $corners {
  write_spef $stage/regrid_$corner.spef
  read_spef -corner $corner $stage/regrid_$corner.spef
}
read_mode_constraints $::env(SDC) func
puts "after the new grid, func:"
write_timing_reports $reports $corners
foreach mode {shift capture} {
  read_mode_constraints $::env(SDC) $mode
  puts "after the new grid, $mode:"
  report_corner_slack $corners
}
