source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

load_stage $::env(INPUT_DIR) cfe_top SS
read_constraints $::env(SDC)
set_wire_estimates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# FIRST PLACEMENT
# Wire length alone, to give the scan chains their order.
global_placement -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# SCAN CHAINS
stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_OFFSET) $::env(SCAN_BAND_HEIGHT) \
  $::env(SCAN_SYNC_CELLS) $::env(SCAN_LOCKUP_CELL)
build_fanout_tree scan_en $::env(SCAN_ENABLE_FANOUT) $::env(SCAN_ENABLE_BUFFER)
connect_supplies

# PORT FLOPS
# Every top port has a flop of its own, which goes beside its pin so that the
# wire across the top gets a whole cycle. They stay there through the
# timing-driven placement and are legalized with the rest. Flops of a fenced
# region stay in it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [microns $::env(PORT_FLOP_INSET)]
set moved 0
set port_flops {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set repeater [regexp {^(BUF|INV)} [$master getName]]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        if {$pin eq "D" && [$master isSequential] && ![$master isBlock]} {
          lappend flops $inst
        } elseif {$repeater} {
          lappend nets [[$inst findITerm Y] getNet]
        }
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {$pin eq "QN" && [$master isSequential] && ![$master isBlock]} {
          lappend flops $inst
        } elseif {$repeater} {
          lappend nets [[$inst findITerm A] getNet]
        }
      }
    }
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach flop $flops {
    if {[$flop getGroup] eq "NULL" && [$flop getPlacementStatus] ne "FIRM"} {
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      lappend port_flops $flop
      incr moved
    }
  }
}
puts "port flops moved beside their pins: $moved"

# TIMING-DRIVEN PLACEMENT
global_placement -timing_driven -incremental -density $::env(PLACE_DENSITY) \
  -random_seed $::env(PLACE_SEED)
connect_supplies
foreach flop $port_flops {
  $flop setPlacementStatus PLACED
}

require_legal_macros
require_connected_supplies 0
require_constrained_endpoints
report_design_area

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
connect_supplies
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

# Congestion is judged from a global route of the placed cells, which is not kept.
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
