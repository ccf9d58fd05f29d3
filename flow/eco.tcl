source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set corners $::env(CORNERS)
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports
load_stage_corners $::env(INPUT_DIR) $design $corners
set ::clock_tree_built 1
set_wire_estimates
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
source $::env(PNR_HOOKS)
set block [ord::get_db_block]
set cells_before [count_cell_kinds]

# EXTRACTED WIRES
# Repair works on the routed wires' parasitics; the nets that it changes fall
# back to estimates.
proc read_extracted {directory name corners} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
  foreach corner $corners {
    write_spef $directory/${name}_$corner.spef
    read_spef -corner $corner $directory/${name}_$corner.spef
  }
}

# The port budgets count from the mean clock arrival on these wires, so the
# constraints are read after them.
read_extracted $stage routed $corners
read_mode_constraints $::env(SDC) func
puts "routed, func:"
report_corner_slack $corners

# SLEW REPAIR BY NET
# Design repair on the routed top buffered thousands of nets that met their
# limits, so there each net over a slew limit gets one buffer instead, halfway
# between its driver and its loads.
proc slew_violator_nets {} {
  set block [ord::get_db_block]
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set nets [dict create]
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set split [string last / $name]
    if {$split < 0} {
      set net [[$block findBTerm $name] getNet]
    } else {
      set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
      set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
    }
    # Hand-built nets such as the test trees are dont_touch and keep their
    # own slew check.
    if {![$net isDoNotTouch]} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# With SLEW_PER_LOAD, each violating load pin gets a buffer of its own,
# halfway between the driver and that pin, or amid a detour's wire. Halfway to the loads' centroid
# fails where the loads lie on both sides of the driver: on the top, four
# rounds each put a buffer beside the last one, and the rerouted net, 177 um
# round a congested box, still left one pin at 419 ps.
proc slew_violator_loads {} {
  set block [ord::get_db_block]
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set loads {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set split [string last / $name]
    if {$split < 0} {
      puts "slew miss on port $name: not buffered by load"
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ![$net isDoNotTouch]} {
      lappend loads $iterm
    }
  }
  return [lsort -unique $loads]
}

proc buffer_slew_loads {buffer_cell round} {
  set count 0
  foreach iterm [slew_violator_loads] {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [instance_centre [$other getInst]]
      }
    }
    foreach bterm [[$iterm getNet] getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [instance_centre [$iterm getInst]] x y
    set span [expr {abs([lindex $driver 0] - $x) + abs([lindex $driver 1] - $y)}]
    set x [expr {([lindex $driver 0] + $x) / 2}]
    set y [expr {([lindex $driver 1] + $y) / 2}]
    # A routed wire over twice the pins' distance went round a congested box:
    # the buffer then stands at the middle of the wire's box, so that it
    # halves the detour rather than sitting in the box's congestion.
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL" && [$wire getLength] > 2 * $span + [microns 10]} {
      set box [$wire getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      puts "slew buffer for [[$iterm getInst] getName] at the middle of its routed wire's box\
        ([format %.1f [ord::dbu_to_microns [$wire getLength]]] um of wire for\
        [format %.1f [ord::dbu_to_microns $span]] um)"
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [list [sta::db_to_sta_pin $iterm]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_load_${round}_$count -net_name slew_load_${round}_$count
    incr count
  }
  puts "slew buffers by load, round $round: $count"
}

proc buffer_slew_violators {buffer_cell round} {
  if {[info exists ::env(SLEW_PER_LOAD)] && $::env(SLEW_PER_LOAD)} {
    buffer_slew_loads $buffer_cell $round
    return
  }
  set count 0
  foreach net [slew_violator_nets] {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [instance_centre [$iterm getInst]]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set box [$bterm getBBox]
        set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      lassign [instance_centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {([lindex $driver 0] + $sum_x / [llength $loads]) / 2}]
    set y [expr {([lindex $driver 1] + $sum_y / [llength $loads]) / 2}]
    insert_buffer -buffer_cell $buffer_cell -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name slew_${round}_$count -net_name slew_${round}_$count
    incr count
  }
  puts "slew buffers, round $round: $count"
}

# ECO_SLEW_LIMIT_PS buffers the nets over a tighter limit than the
# libraries' 320 ps, for a round whose rerouted wires would otherwise bring
# new misses that no later round mends.
proc repair_slew {buffer_cell} {
  if {[info exists ::env(ECO_SLEW_LIMIT_PS)]} {
    set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
  }
  if {$::env(ECO_REPAIR_DESIGN)} {
    repair_design
  } else {
    foreach round {1 2} {
      buffer_slew_violators $buffer_cell $round
    }
  }
  if {[info exists ::env(ECO_SLEW_LIMIT_PS)]} {
    set_max_transition 320 [current_design]
  }
}

# FROZEN PLACEMENT
# Every routed cell stays where it is. Only new cells and resized ones are
# legalized, so the wires of untouched nets stay valid.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# SETUP BY SIZING
# On the top, setup repair here buffered 1,499 cells for 14 endpoints, so
# there it only sizes and swaps cells. It runs before the routed cells are
# locked, because the repair resized no locked cell.
# A later round may buffer the last few ends too, a few cells at a time.
if {[info exists ::env(SETUP_FEW_CELLS)] && $::env(SETUP_FEW_CELLS)} {
  repair_setup_few_cells $::env(SETUP_MARGIN)
} elseif {[info exists ::env(SETUP_SIZING_ONLY)] && $::env(SETUP_SIZING_ONLY)} {
  repair_setup_by_sizing $::env(SETUP_MARGIN)
}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    $inst setPlacementStatus LOCKED
  }
}

# SHIFT MODE
# The functional constraints hold scan_en at 0, so the hold paths of the
# scan-enable tree and of the chains are repaired under the shift mode's.
read_mode_constraints $::env(SDC) shift
puts "routed, shift:"
report_corner_slack $corners
if {!$::env(ECO_REPAIR_DESIGN)} {
  repair_slew $::env(SLEW_BUFFER)
}
puts "shift hold buffers: [repair_hold $::env(HOLD_MARGIN)]"

# CAPTURE MODE
# test_mode moves the configuration domain onto clk_core, so its paths to and
# from the core domain get hold checks of their own.
read_mode_constraints $::env(SDC) capture
puts "routed, capture:"
report_corner_slack $corners
puts "capture hold buffers: [repair_hold $::env(HOLD_MARGIN)]"

# FUNCTIONAL MODE
read_mode_constraints $::env(SDC) func
repair_slew $::env(SLEW_BUFFER)
if {!([info exists ::env(SETUP_SIZING_ONLY)] && $::env(SETUP_SIZING_ONLY))} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
}
puts "func hold buffers: [repair_hold $::env(HOLD_MARGIN)]"

# LEGALIZE NEW AND RESIZED CELLS
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set new [expr {![dict exists $masters $name]}]
  if {$new || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend touched $inst
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
puts "new or resized cells: [llength $touched]"
join_regions
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# REROUTED NETS
# The nets of every touched cell, and those that the router left with a
# marker, lose their wires and are routed again.
set nets [dict create]
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
set file [open $::env(ROUTE_REPORT)]
foreach {line name} [regexp -all -inline -line {^\s*srcs:.*?net:(\S+)} [read $file]] {
  set net [$block findNet [string map {\\ {}} $name]]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    dict set nets [$net getName] $net
  }
}
close $file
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
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -droute_time_limit $::env(ROUTE_TIME_LIMIT) -or_seed 0 -verbose 1
puts "router violations: [count_markers $reports/drc.rpt]"
set_thread_count $::env(THREADS)

# FILL
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose
require_connected_supplies
save_stage $stage $design

# REPORTS
# The wiring check by metal alone uses the tool's own command, kept in the
# tool's hook file.
puts "wiring faults: [count_wiring_faults]"
detailed_route -check_only -output_drc $reports/drc_final.rpt
read_extracted $stage eco $corners
puts "after the change, func:"
write_timing_reports $reports $corners
foreach mode {shift capture} {
  read_mode_constraints $::env(SDC) $mode
  puts "after the change, $mode:"
  report_corner_slack $corners
}
report_cell_kinds "ECO ($design)" $cells_before
# The partition's ECO sets no TEST_SLEW_LIMIT and is not held to it here.
if {[info exists ::env(TEST_SLEW_LIMIT)]} {
  require_test_slews $::env(SDC) $::env(TEST_SLEW_LIMIT)
}
