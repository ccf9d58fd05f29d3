source $::env(FLOW_DIR)/common.tcl

set check_prefix floorplan
source [file join [file dirname [info script]] check_common.tcl]

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc macros {} {
  return [lsearch -all -inline -not -exact [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : ""}
  }] ""]
}

# UTILIZATION
# Cells and macros over the core, taps included and fill left out.
proc check_utilization {target tolerance} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([um [$core dx]] * [um [$core dy]])}]
  verdict [expr {abs($utilization - $target) <= $tolerance}] utilization \
    [format "%.1f%% of the core, target %s%% within %s" $utilization $target $tolerance]
}

# DIE
# The ratio is the long side over the short one, and the shape says which
# side is long. Every supply shape, rails and vias included, lies in the die.
proc check_die {shape ratio tolerance} {
  set die [[ord::get_db_block] getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set found [expr {$shape eq "tall" ? $height / $width : $width / $height}]
  verdict [expr {abs($found - $ratio) <= $tolerance}] die \
    [format "%.1f x %.1f um, %s at %.2f:1, planned %s:1 within %s" $width $height $shape $found $ratio $tolerance]
}

proc check_supply_shapes {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set outside 0
  set shapes 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        incr shapes
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
          incr outside
        }
      }
    }
  }
  verdict [expr {$shapes > 0 && $outside == 0}] die-edge "$outside of $shapes supply shapes reach outside the die"
}

# KEEP-OUTS
# No row may come nearer a macro than the halo, and no legalized cell may stand
# on a macro. Before legalization cells spill over macro edges, so only the
# rows are judged then.
proc legalized {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      if {([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height != 0} {
        return 0
      }
    }
  }
  return 1
}

proc check_halos {halo} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $halo]
  set covered 0
  set rows 0
  foreach macro [macros] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        incr covered
      }
    }
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} {
        incr rows
      }
    }
  }
  verdict [expr {$rows == 0}] keep-outs "$rows rows within $halo um of a macro"
  if {[legalized]} {
    verdict [expr {$covered == 0}] macro-cover "$covered cells stand on a macro"
  } else {
    puts "NOTE macro-cover: not judged, the cells are not legalized"
  }
}

# MACRO ORIENTATION
# Never turned by 90 degrees, and mirrored as the floorplan plans each one. A
# plan's pattern matches the instance name and master name.
proc check_orientations {plan} {
  set turned 0
  foreach macro [macros] {
    if {[lsearch {R0 MX MY R180} [$macro getOrient]] < 0} {
      incr turned
    }
  }
  verdict [expr {$turned == 0}] orientation "$turned macros turned by 90 degrees"
  foreach {pattern orient} $plan {
    set found 0
    set wrong {}
    foreach macro [macros] {
      if {[regexp -- $pattern "[$macro getName] [[$macro getMaster] getName]"]} {
        incr found
        if {[$macro getOrient] ne $orient} {
          lappend wrong "[$macro getName] [$macro getOrient]"
        }
      }
    }
    verdict [expr {$found > 0 && [llength $wrong] == 0}] mirroring \
      "$found macros match $pattern, planned $orient[expr {[llength $wrong] ? ", found [join $wrong {, }]" : ""}]"
  }
}

# PIN SIDES
proc pin_boxes {pattern} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [$bterm getName] $box]
      }
    }
  }
  return $boxes
}

proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}

# Each rule is a port pattern, its edge and the span along that edge in
# microns from the die's lower left corner.
proc check_pin_sides {rules} {
  foreach {pattern edge low high} $rules {
    set boxes [pin_boxes $pattern]
    set misplaced {}
    foreach entry $boxes {
      lassign $entry name box
      set along [expr {$edge in {top bottom} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      if {[edge_of $box] ne $edge || [um $along] < $low || [um $along] > $high} {
        lappend misplaced $name
      }
    }
    verdict [expr {[llength $boxes] > 0 && [llength $misplaced] == 0}] pins \
      "[llength $boxes] pins of $pattern on the $edge edge between $low and $high um[expr {[llength $misplaced] ? ", misplaced [lrange $misplaced 0 4]" : ""}]"
  }
}

# SCAN CHAINS
# Each chain is traced from its scan input through the shift pins to its scan
# output, also through buffers and inverters that repair put on the way and
# through lockup latches.
proc shift_loads {net} {
  set pins {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend pins $inst
      } elseif {[regexp {^(BUF|INV|HB|DLL)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $pins $ports]
}

proc trace_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set flops {}
  set seen {}
  set ports {}
  while {$net ne "NULL"} {
    lassign [shift_loads $net] next ports
    if {[llength $next] != 1 || [dict exists $seen [[lindex $next 0] getName]]} {
      break
    }
    set next [lindex $next 0]
    dict set seen [$next getName] 1
    lappend flops $next
    set net [[$next findITerm QN] getNet]
    set ports {}
  }
  return [list $flops $ports]
}

proc check_chains {count offset balance sync_patterns} {
  set block [ord::get_db_block]
  set lengths {}
  set total 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$chain + $offset}]
    lassign [trace_chain "scan_in\[$index\]"] flops ports
    set closed [expr {"scan_out\[$index\]" in $ports}]
    verdict $closed chain "chain $index runs from scan_in\[$index\] through [llength $flops] flops to scan_out\[$index\]"
    if {[llength $flops] > 0} {
      set end [[lindex $flops end] getName]
      verdict [expr {![matches_any $end $sync_patterns]}] chain-end "chain $index ends on $end"
    }
    lappend lengths [llength $flops]
    incr total [llength $flops]
  }
  set scan [llength [scan_flops]]
  verdict [expr {$total == $scan}] chain-cover "$total of $scan scan flops are on the $count chains"
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$longest > 0 && 100.0 * ($longest - $shortest) / $longest <= $balance}] chain-balance \
    "chains of $shortest to $longest flops, within $balance%"
  set inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
  verdict [expr {$inputs == $offset + $count}] chain-count "$inputs scan inputs for $count chains after $offset"
}

# ROUTING LAYERS
# The setting must stay within the level's layers, and so must every signal
# pin. Supply pins of a partition stand on its top layer.
proc check_layers {setting top_layer} {
  set highest [lindex [split $setting -] 1]
  verdict [expr {[layer_number $highest] <= [layer_number $top_layer]}] layers \
    "signal routing $setting, at most up to $top_layer"
  set over 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > [layer_number $top_layer]} {
          incr over
        }
      }
    }
  }
  verdict [expr {$over == 0}] pin-layers "$over signal pins above $top_layer"
}

proc check_supply_pins {layer} {
  set wrong 0
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        incr count
        if {[[$box getTechLayer] getName] ne $layer} {
          incr wrong
        }
      }
    }
  }
  verdict [expr {$count > 0 && $wrong == 0}] supply-pins "$count supply pin shapes, $wrong off $layer"
}

# CHECKS BY LEVEL
proc check_link {} {
  set die [[ord::get_db_block] getDieArea]
  set width [um [$die dx]]
  set middle [expr {$width / 2}]
  check_utilization $::env(TARGET_UTILIZATION) $::env(UTILIZATION_TOLERANCE)
  check_die $::env(DIE_SHAPE) $::env(DIE_RATIO) $::env(RATIO_TOLERANCE)
  check_supply_shapes
  check_halos $::env(MIN_MACRO_HALO)
  check_orientations $::env(MACRO_ORIENTATIONS)
  check_pin_sides [list \
    phy_* bottom 0 $width \
    dsp_* top 0 $middle \
    rsp_* top $middle $width \
    cfg_* top 0 $width \
    sts_* top 0 $width \
    scan_* top 0 $width \
    test_mode top 0 $width \
    clk_core top 0 $width \
    rst_core_n top 0 $width]
  check_chains $::env(SCAN_CHAINS) 0 $::env(SCAN_BALANCE) $::env(SCAN_SYNC_CELLS)
  check_layers $::env(SIGNAL_LAYERS) $::env(MAX_ROUTING_LAYER)
  check_supply_pins $::env(MAX_ROUTING_LAYER)
}

proc check_top {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set width [um [$die dx]]
  set height [um [$die dy]]
  set quarter [expr {$width / 4}]
  set rules {}
  foreach partition $::env(PARTITION_NAMES) link {0 1 2 3} {
    set box [[$block findInst $partition] getBBox]
    lappend rules phy${link}_* bottom [um [$box xMin]] [um [$box xMax]]
  }
  foreach group {0 1 2 3} {
    lappend rules eg${group}_* top [expr {$group * $quarter}] [expr {($group + 1) * $quarter}]
  }
  set previous ""
  foreach partition $::env(PARTITION_NAMES) {
    set box [[$block findInst $partition] getBBox]
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [$previous xMax]}]]
      verdict [expr {$gap > 0 && $gap <= $::env(MAX_CHANNEL)}] channel \
        "$gap um before $partition, at most $::env(MAX_CHANNEL)"
    }
    set previous $box
  }
  set half $::env(CENTRE_PORTS_HALF_WIDTH)
  lappend rules s_axi_* top [expr {$width / 2 - $half}] [expr {$width / 2 + $half}]
  lappend rules tu_in_* left 0 $height tu_out_* right 0 $height
  check_die $::env(DIE_SHAPE) $::env(DIE_RATIO) $::env(RATIO_TOLERANCE)
  check_supply_shapes
  check_halos $::env(MIN_MACRO_HALO)
  check_orientations $::env(MACRO_ORIENTATIONS)
  check_pin_sides $rules
  check_chains $::env(SCAN_CHAINS) $::env(SCAN_CHAIN_OFFSET) $::env(SCAN_BALANCE) \
    $::env(SCAN_SYNC_CELLS)
  check_layers $::env(SIGNAL_LAYERS) $::env(MAX_ROUTING_LAYER)
}

# A check that cannot run fails.
if {[catch {
  read_libraries SS
  read_db $::env(CHECK_DB)
  check_$::env(CHECK_LEVEL)
} message]} {
  puts "FAIL check: $message"
  exit 2
}
if {$failures > 0} {
  puts "FAIL $failures checks of $::env(CHECK_DB)"
  exit 1
}
puts "PASS all checks of $::env(CHECK_DB)"
