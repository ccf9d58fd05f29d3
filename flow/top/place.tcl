source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

load_stage $::env(INPUT_DIR) cfe_top SS
read_constraints $::env(SDC)
set_wire_estimates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
source $::env(PNR_HOOKS)
set cells_before [count_cell_kinds]

# FIRST PLACEMENT
# Wire length alone, to give the scan chains their order.
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_OFFSET) $::env(SCAN_BAND_HEIGHT) \
  $::env(SCAN_SYNC_CELLS) $::env(SCAN_LOCKUP_CELL)

# The tie-low outputs of the top's own chains reach their ports through
# synthesis's buffers, which stitching leaves with no load. Their nets keep
# the ports' names, so a netlist written from the layout would give each port
# two drivers; the dead buffers and their tie go.
proc remove_dead_drivers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || [llength [$net getITerms]] == 0} {
        continue
      }
      foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] || [string match TIE* [$master getName]]} {
          odb::dbInst_destroy [$iterm getInst]
          incr removed
          set found 1
        }
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  puts "dead drivers removed: $removed"
}
remove_dead_drivers
connect_supplies

# The test nets are constant in func, and the timed placement's buffering
# would otherwise take their loads before the trees are built.
set_dont_touch [get_nets {scan_en test_mode}]

# TIMING-DRIVEN PLACEMENT
# The port flops are left to this placement, which holds them to their port
# budgets. Fixed on their pins they stacked there and overflowed global
# routing, and fenced into a band along the edges they still slid towards the
# middle of the strip, with worse timing.
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)
connect_supplies

# TEST TREES
# The die is cut into a column for each partition, split at the partitions'
# top into the strip and the part below, and each region gets its own branch
# of the scan_en and test_mode trees. The trees are built on the final
# placement, so their nets keep to their regions.
set block [ord::get_db_block]
set die [$block getDieArea]
set partitions [lmap name $::env(PARTITION_NAMES) {[$block findInst $name] getBBox}]
unset_dont_touch [get_nets {scan_en test_mode}]
set regions {}
for {set i 0} {$i < [llength $partitions]} {incr i} {
  set box [lindex $partitions $i]
  set left [expr {$i == 0 ? [$die xMin] : ([[lindex $partitions [expr {$i - 1}]] xMax] + [$box xMin]) / 2}]
  set right [expr {$i == [llength $partitions] - 1 ? [$die xMax] : ([$box xMax] + [[lindex $partitions [expr {$i + 1}]] xMin]) / 2}]
  lappend regions [list strip$i $left [$box yMax] $right [$die yMax]]
  lappend regions [list link$i $left [$die yMin] $right [$box yMax]]
}
build_test_tree scan_en $regions $::env(SCAN_ENABLE_FANOUT) $::env(TEST_TREE_BRANCHES) $::env(TEST_TREE_SPAN) \
  $::env(TEST_TREE_HOP) $::env(SCAN_ENABLE_BUFFER) $::env(TEST_TREE_BRANCH_BUFFER)
# The clock mux, a load of test_mode, moved 95 um in the clock tree's repair
# and took its leaf to 317 ps, so test_mode's few leaves are strong ones too.
build_test_tree test_mode $regions $::env(TEST_MODE_FANOUT) $::env(TEST_TREE_BRANCHES) $::env(TEST_TREE_SPAN) \
  $::env(TEST_TREE_HOP) $::env(TEST_TREE_BRANCH_BUFFER) $::env(TEST_TREE_BRANCH_BUFFER)
connect_supplies

require_legal_macros
require_connected_supplies 0
require_constrained_endpoints
report_design_area

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
report_worst_slack -max
# Only the worst paths are repaired, which keeps the number of changed cells
# small for the ECO limits.
repair_timing -setup -repair_tns 0
connect_supplies
join_regions
detailed_placement
check_placement -verbose
require_connected_supplies
save_stage $::env(STAGE_DIR) cfe_top

# REPORTS
set reports $::env(STAGE_DIR)/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {slew capacitance fanout} > $reports/setup.rpt
report_checks -path_delay max -sort_by_slack -format end -group_path_count 500 -endpoint_path_count 1 > $reports/setup_ends.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt
report_design_area > $reports/area.rpt
report_worst_slack -max > $reports/slack.rpt
report_tns >> $reports/slack.rpt
require_test_slews $::env(SDC) $::env(TEST_SLEW_LIMIT)
report_port_flops
report_cell_kinds placement $cells_before

# Congestion is judged from a global route of the placed cells, which is not kept.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
