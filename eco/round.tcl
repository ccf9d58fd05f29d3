source $::env(FLOW_DIR)/common.tcl
source $::env(ECO_DIR)/common.tcl
source $::env(PNR_HOOKS)
set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set corners $::env(CORNERS)
set slow [lindex $corners 0]
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports
load_stage_corners $::env(INPUT_DIR) $design $corners
set ::clock_tree_built 1
set_wire_estimates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# BASE AT THE GRADE'S PERIOD
read_corner_spef $::env(INPUT_DIR) $design $corners
set ::CFE_PERIOD_PS $::env(CFE_PERIOD_PS)
read_mode_constraints $::env(SDC) func
puts "base at $::CFE_PERIOD_PS ps, func:"
report_corner_slack $corners
report_near_endpoints $slow $::env(SETUP_TARGET)
report_vt_shares
set base_cells [record_cells]
set standard_cells [tcl::mathop::+ {*}[dict values [vt_counts]]]

# FROZEN PLACEMENT
# Every routed cell is locked; only resized and new cells are legalized
# after the edits.
remove_fillers
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental

# THRESHOLD SWAPS ON CRITICAL PATHS
# Each pass takes the worst path to every end under the target and moves
# each cell on it one flavour faster (RVT to LVT, LVT to SLVT), launching and
# capturing registers too. A swap keeps the footprint, so the cell stays
# where it is, though the incremental global route still wires its nets
# again. Clock tree cells never lie on a data path, so they keep their
# flavour.
proc swap_pass {corner target_ps max_slvt_pct to} {
  set options [list -path_delay max -scenes $corner -slack_max $target_ps -group_path_count 20000 -endpoint_path_count 1]
  if {$to ne ""} {
    lappend options -to $to
  }
  set limit [expr {int($max_slvt_pct * [tcl::mathop::+ {*}[dict values [vt_counts]]] / 100.0)}]
  set slvt [dict get [vt_counts] SL]
  set seen [dict create]
  set swaps {}
  foreach end [find_timing_paths {*}$options] {
    foreach point [get_property $end points] {
      set cells [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cells] == 0} {
        continue
      }
      set cell [lindex $cells 0]
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set name [$inst getName]
      # Clock gates belong to the frozen clock tree, though paths to their
      # enables pass through them (the first top round swapped one, which
      # sign-off's frozen check failed).
      if {[dict exists $seen $name] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]
          || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      dict set seen $name 1
      set faster [faster_master [[$inst getMaster] getName]]
      if {$faster eq ""} {
        continue
      }
      if {[string match *_SL [$faster getName]]} {
        if {$slvt >= $limit} {
          continue
        }
        incr slvt
      }
      lappend swaps [list $cell [lindex [get_lib_cells */[$faster getName]] 0]]
    }
  }
  foreach swap $swaps {
    replace_cell {*}$swap
  }
  return [llength $swaps]
}

set max_slvt $::env(MAX_SLVT_PCT)
for {set pass 1} {$pass <= $::env(SWAP_PASSES)} {incr pass} {
  set count [swap_pass $slow $::env(SETUP_TARGET) $max_slvt ""]
  puts "threshold pass $pass: $count cells one flavour faster"
  report_corner_slack $slow
  if {$count == 0} {
    break
  }
}

# PORT PATHS
# The level above counts the block's clock-to-output into its own paths. The
# outputs that start its worst paths, listed by master and pin from its
# report at the grade's period, are made faster than the block itself needs:
# every cell from their registers to the pin is swapped while the port is
# under the port target.
if {$::env(PORT_FILE) ne ""} {
  set file [open $::env(PORT_FILE)]
  set names {}
  foreach line [split [string trim [read $file]] "\n"] {
    if {[lindex $line 0] eq $design} {
      lappend names [lindex $line 1]
    }
  }
  close $file
  set ports {}
  foreach name $names {
    set port [get_ports -quiet -filter {direction == output} $name]
    if {[llength $port] != 1} {
      puts "ERROR: $name in $::env(PORT_FILE) is no output of $design"
      exit 1
    }
    lappend ports $port
  }
  for {set pass 1} {[llength $ports] > 0 && $pass <= $::env(SWAP_PASSES)} {incr pass} {
    set count [swap_pass $slow $::env(PORT_SLACK) $max_slvt $ports]
    puts "port pass $pass on [llength $ports] outputs: $count cells one flavour faster"
    if {$count == 0} {
      break
    }
  }
  report_corner_slack $slow
}

# SIZING AND BUFFERS
# Ends still under the target get sizes, then buffers. The repair's last
# steps can change the clock tree, which is frozen, so they are left out.
# The repair sizes no locked cell. With UNLOCK_PATHS, the cells on up to that
# many paths an end under the target are unlocked for it; with every cell
# locked, the top's repair could only buffer, and left
# u_dsp_match.group_free[2] at -5.0 ps routed, behind three BUFx3 on the wire
# from dsp_pending[3] of u_link3. Such an end is fed by several long wires of
# like slack, hence several paths an end. Clock gates stay locked.
set unlocked 0
set unlock_paths 0
if {[info exists ::env(UNLOCK_PATHS)]} {
  set unlock_paths $::env(UNLOCK_PATHS)
}
set unlock_ends {}
if {$unlock_paths > 0} {
  set unlock_ends [find_timing_paths -path_delay max -scenes $slow -slack_max $::env(SETUP_TARGET) \
    -group_path_count 20000 -endpoint_path_count $unlock_paths -unique_paths_to_endpoint]
}
foreach path $unlock_ends {
  foreach point [get_property $path points] {
    set cells [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cells] == 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"
        && ![string match ICG* [[$inst getMaster] getName]]} {
      $inst setPlacementStatus PLACED
      incr unlocked
    }
  }
}
puts "cells unlocked for the repair: $unlocked"
foreach moves $::env(REPAIR_SEQUENCES) {
  if {[sta::worst_slack -max -scene $slow] >= $::env(SETUP_TARGET)} {
    break
  }
  repair_timing -setup -setup_margin $::env(SETUP_TARGET) -sequence $moves -skip_last_gasp \
    -skip_buffer_removal -max_passes $::env(REPAIR_PASSES)
  puts "after $moves repair:"
  report_corner_slack $slow
}

# HOLD CELLS ON FAILING PATHS
# A hold cell of an earlier repair can stand on the D pin of an end that now
# misses setup, where a hold cell on the short branch would serve. With
# UNPAD_FAILING, the hold buffers on the worst path of each end that still
# misses setup are taken out, and the hold repair below pads the ends that
# then need it, where setup allows. Their nets are routed again.
set unpadded_nets {}
if {[info exists ::env(UNPAD_FAILING)] && $::env(UNPAD_FAILING)} {
  set names {}
  foreach end [find_timing_paths -path_delay max -scenes $slow -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] == 1 && [string match hold* [get_full_name $cell]]
          && [string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
        lappend names [get_full_name $cell]
      }
    }
  }
  set names [lsort -unique $names]
  foreach name $names {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend unpadded_nets [[$iterm getNet] getName]
      }
    }
  }
  # remove_buffers with no names would take out every buffer.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "hold buffers taken off failing paths: [llength $names] ([join $names {, }])"
  report_corner_slack $corners
}

# HOLD IN EVERY MODE
# Faster cells shorten hold paths too. The modes are repaired in the order of
# HOLD_MODES; only func's repair sees functional setup, as the test modes run
# at the scan clock's period. With HOLD_MISSED_ONLY only the
# ends under the margin are padded: on the top, padding every narrow end put
# 2,332 hold cells on the scan paths, 4.2% of the cells against the 2% that
# the grade may add, and their wires cost 85 ps of setup.
# The shift mode times the functional D pins too, though scan_en holds the
# scan input selected there; on the top its repair put hold cells on the D
# paths of setup-critical ends (28 ps on the worst). HOLD_MODES can leave
# shift out; its hold is then reported below, and sign-off checks it.
# The test modes may keep a smaller margin (TEST_HOLD_MARGIN): on the top the
# capture mode's 12 ps put 189 hold cells on functional D paths, 28 ps of
# setup on the worst, while the 12 ps serve the PHY inputs in func.
# HOLD_SETUP_MARGIN keeps that much setup slack at func's hold repair, for
# the wires that the route adds: on the top, hold cells that took the setup
# of eg_req_param[11] to +0.6 ps on estimates left it at -1.0 ps once routed.
if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
  source $::env(GRADE_HOOKS)
}
foreach mode $::env(HOLD_MODES) {
  read_mode_constraints $::env(SDC) $mode
  set margin $::env(HOLD_MARGIN)
  if {$mode ne "func" && [info exists ::env(TEST_HOLD_MARGIN)]} {
    set margin $::env(TEST_HOLD_MARGIN)
  }
  if {$mode eq "func" && [info exists ::env(HOLD_SETUP_MARGIN)]} {
    set before [count_instances]
    repair_missed_hold_keeping_setup $margin $::env(HOLD_SETUP_MARGIN)
    puts "$mode hold buffers: [expr {[count_instances] - $before}]"
  } else {
    puts "$mode hold buffers: [repair_hold $margin]"
  }
}
if {"shift" ni $::env(HOLD_MODES)} {
  read_mode_constraints $::env(SDC) shift
  puts "shift, not repaired:"
  report_corner_slack $corners
  read_mode_constraints $::env(SDC) func
}
report_corner_slack $corners

# CHANGES
# A swap stays where it is, and a new cell, a new size or a cell that the
# repair moved is legalized. Cells that the repair left as they were are
# locked again.
set touched {}
set swapped 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend touched $inst
    continue
  }
  set old [lindex [dict get $base_cells $name] 0]
  set new [[$inst getMaster] getName]
  if {$old ne $new && ![same_footprint $old $new]} {
    lappend touched $inst
  } elseif {[lrange [dict get $base_cells $name] 1 2] ne [$inst getLocation]} {
    lappend touched $inst
    incr moved
  } else {
    if {$old ne $new} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach inst $touched {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "threshold swaps: $swapped; new, resized or moved cells: [llength $touched], $moved moved (of $standard_cells)"
report_vt_shares
if {[slvt_share] > $max_slvt} {
  puts "ERROR: SLVT share [format %.1f [slvt_share]]% over $max_slvt%"
  exit 1
}

# LEGALIZE NEW AND RESIZED CELLS
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTED NETS
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $unpadded_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets to route again: [dict size $nets]"
connect_supplies
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# DETAILED ROUTE
# On a routed block the router can stop with DRT-1231 on nets that the
# round did not touch. Those nets lose their wires too and the route is run
# once more.
set_thread_count $::env(ROUTE_THREADS)
set route_options [list -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -or_seed 0 -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
  if {![string match *DRT-1231* $message]} {
    puts "ERROR: detailed route: $message"
    exit 1
  }
  set stuck 0
  foreach {match name} [regexp -all -inline {net (\S+)} $message] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stuck
    }
  }
  puts "DRT-1231: $stuck more nets lose their wires"
  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $reports/congestion_retry.rpt
  detailed_route {*}$route_options
}
puts "router violations: [count_markers $reports/drc.rpt]"
set_thread_count $::env(THREADS)

# FILL
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
require_connected_supplies
save_stage $stage $design
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stage/$design.v

# CHECKS
puts "wiring faults: [count_wiring_faults]"
detailed_route -check_only -output_drc $reports/drc_final.rpt
puts "router markers after the round: [count_markers $reports/drc_final.rpt]"

# PARASITICS
# ASAP7 has one set of extraction rules, so every corner's file is alike.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
foreach corner $::env(SPEF_CORNERS) {
  write_spef $stage/${design}_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $stage/${design}_$corner.spef
}

# REPORTS
puts "after the round, func:"
write_timing_reports $reports $corners
report_near_endpoints $slow $::env(SETUP_TARGET)
report_check_types -max_slew -max_capacitance -violators > $reports/limits_func.rpt
foreach mode {shift capture} {
  read_mode_constraints $::env(SDC) $mode
  puts "after the round, $mode:"
  report_corner_slack $corners
}
report_vt_shares
