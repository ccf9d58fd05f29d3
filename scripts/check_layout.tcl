source $::env(FLOW_DIR)/common.tcl

set check_prefix layout
source [file join [file dirname [info script]] check_common.tcl]

proc percent {part whole} {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# CELL CLASSES
# Fill and tap cells are known by master name, hold buffers by the name that
# timing repair gives them. A buffer, inverter or gate that drives a clock net
# belongs to the clock tree.
set classes {logic buffer hold clock flop tap fill macro}
set class_names {
  logic  "logic"
  buffer "buffers and inverters"
  hold   "hold buffers"
  clock  "clock tree"
  flop   "flops and latches"
  tap    "taps and end caps"
  fill   "fill"
  macro  "macros"
}

proc master_class {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[matches_any $name $::env(FILL_CELLS)]} {
    return fill
  }
  if {[matches_any $name $::env(TAP_CELLS)]} {
    return tap
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  if {[$master isSequential]} {
    return flop
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $name]} {
    return buffer
  }
  return logic
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# The threshold flavour is the suffix of the master name (_R, _L, _SL). Fill
# and tap cells come in every flavour and are left out of the shares.
proc survey {} {
  global classes cells area vt_cells vt_area macros
  foreach class $classes {
    set cells($class) 0
    set area($class) 0.0
  }
  foreach vt {SL L R other} {
    set vt_cells($vt) 0
    set vt_area($vt) 0.0
  }
  array unset macros
  set class_of [dict create]
  set area_of [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $class_of $name]} {
      dict set class_of $name [master_class $master]
      dict set area_of $name [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set class [dict get $class_of $name]
    set size [dict get $area_of $name]
    if {$class eq "gate" || ($class in {buffer logic} && [drives_clock $inst])} {
      set class clock
    } elseif {$class eq "buffer" && [matches_any [$inst getName] $::env(HOLD_BUFFERS)]} {
      set class hold
    }
    incr cells($class)
    set area($class) [expr {$area($class) + $size}]
    if {$class eq "macro"} {
      incr macros($name)
    } elseif {$class ni {fill tap}} {
      set vt other
      regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt
      incr vt_cells($vt)
      set vt_area($vt) [expr {$vt_area($vt) + $size}]
    }
  }
}

# REPORT
proc report_survey {} {
  global classes class_names cells area vt_cells vt_area macros
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  puts [format "%s level, %s" $::env(CHECK_LEVEL) $::env(CHECK_DB)]
  puts [format "core %.3f x %.3f um, %.1f um2" [um [$core dx]] [um [$core dy]] $core_area]
  puts ""
  puts [format "%-24s %9s %12s" class cells "area (um2)"]
  foreach class $classes {
    puts [format "%-24s %9d %12.1f" [dict get $class_names $class] $cells($class) $area($class)]
  }

  set placed 0.0
  foreach class $classes {
    set placed [expr {$placed + $area($class)}]
  }
  set without_fill [expr {$placed - $area(fill)}]
  set without_physical [expr {$without_fill - $area(tap)}]
  puts ""
  puts [format "%-24s %8.1f%%" "utilization, all cells" [percent $placed $core_area]]
  puts [format "%-24s %8.1f%%" "without fill" [percent $without_fill $core_area]]
  puts [format "%-24s %8.1f%%" "without fill and taps" [percent $without_physical $core_area]]

  set count 0
  set size 0.0
  foreach vt [array names vt_cells] {
    incr count $vt_cells($vt)
    set size [expr {$size + $vt_area($vt)}]
  }
  puts ""
  puts "threshold shares, fill and tap cells left out"
  puts [format "%-24s %9s %7s %12s %7s" flavour cells share "area (um2)" share]
  foreach {vt label} {SL "SLVT (_SL)" L "LVT (_L)" R "RVT (_R)" other other} {
    puts [format "%-24s %9d %6.1f%% %12.1f %6.1f%%" $label $vt_cells($vt) [percent $vt_cells($vt) $count] \
      $vt_area($vt) [percent $vt_area($vt) $size]]
  }

  puts ""
  puts [format "%-24s %9s" macro count]
  foreach master [lsort [array names macros]] {
    puts [format "%-24s %9d" $master $macros($master)]
  }
  puts ""
  return [list $core_area $without_fill $count $size]
}

# CHECKS
proc check_utilization {core_area used target tolerance} {
  set utilization [percent $used $core_area]
  verdict [expr {abs($utilization - $target) <= $tolerance}] utilization \
    [format "%.1f%% of the core without fill, target %s%% within %s" $utilization $target $tolerance]
}

proc check_thresholds {count size limit plan} {
  global vt_cells vt_area
  set share [percent $vt_cells(SL) $count]
  set text [format "SLVT %d of %d cells (%.1f%%, %.1f%% of their area)" $vt_cells(SL) $count $share \
    [percent $vt_area(SL) $size]]
  verdict [expr {$share <= $limit}] slvt "$text, at most $limit%"
  verdict [expr {$share <= $plan}] slvt-plan "$text, planned under $plan%"
  verdict [expr {$vt_cells(other) == 0}] flavours "$vt_cells(other) cells of no known threshold flavour"
}

proc check_cells {count planned tolerance} {
  set off [percent [expr {$count - $planned}] $planned]
  verdict [expr {abs($off) <= $tolerance}] cells \
    [format "%d cells without fill and taps, planned about %d (%+.1f%%, within %s%%)" $count $planned $off $tolerance]
}

proc check_macros {plan} {
  global macros
  foreach {master planned} $plan {
    set found [expr {[info exists macros($master)] ? $macros($master) : 0}]
    verdict [expr {$found == $planned}] macros "$found of $master, planned $planned"
  }
  foreach master [lsort [array names macros]] {
    if {![dict exists $plan $master]} {
      verdict 0 macros "$macros($master) of $master, none planned"
    }
  }
}

# CHANNELS
# Each side of a partition faces the nearest partition or memory whose span
# overlaps that side, and a side that faces no partition also faces the core
# edge. A memory is any macro that is not a partition.
proc gap_to {box other side} {
  switch $side {
    west {
      set overlap [expr {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]}]
      set gap [expr {[$box xMin] - [$other xMax]}]
    }
    east {
      set overlap [expr {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]}]
      set gap [expr {[$other xMin] - [$box xMax]}]
    }
    south {
      set overlap [expr {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]}]
      set gap [expr {[$box yMin] - [$other yMax]}]
    }
    north {
      set overlap [expr {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin]}]
      set gap [expr {[$other yMin] - [$box yMax]}]
    }
  }
  return [expr {$overlap && $gap >= 0 ? $gap : ""}]
}

proc nearest {box side candidates} {
  set best ""
  set best_gap ""
  foreach inst $candidates {
    set gap [gap_to $box [$inst getBBox] $side]
    if {$gap ne "" && ($best_gap eq "" || $gap < $best_gap)} {
      set best $inst
      set best_gap $gap
    }
  }
  return [list $best $best_gap]
}

proc check_channels {names widest narrowest} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set partitions {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no partition $name"
    }
    lappend partitions $inst
  }
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $names} {
      lappend memories $inst
    }
  }

  set channels {}
  set seen {}
  foreach partition $partitions {
    set box [$partition getBBox]
    set name [$partition getName]
    foreach side {west east south north} {
      lassign [nearest $box $side [lsearch -all -inline -not -exact $partitions $partition]] neighbour gap
      if {$neighbour ne ""} {
        set pair [lsort [list $name [$neighbour getName]]]
        if {$pair ni $seen} {
          lappend seen $pair
          lappend channels channel "$name $side to [$neighbour getName]" [um $gap]
        }
        continue
      }
      lassign [nearest $box $side $memories] memory gap
      if {$memory ne ""} {
        lappend channels memory-channel "$name $side to [$memory getName]" [um $gap]
      }
      set edge [dict get [list \
        west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $side]
      lappend channels edge-channel "$name $side to the core edge" [um $edge]
    }
  }

  puts [format "%-56s %10s" channel "width (um)"]
  foreach {item text width} $channels {
    puts [format "%-56s %10.3f" $text $width]
  }
  puts ""

  foreach {item text width} $channels {
    if {$item eq "channel"} {
      verdict [expr {$width > 0 && $width <= $widest}] $item "$width um from $text, at most $widest"
    } else {
      verdict [expr {$width >= $narrowest}] $item "$width um from $text, at least $narrowest"
    }
  }
}

# CHECKS BY LEVEL
proc check_link {} {
  lassign [report_survey] core_area used count size
  check_utilization $core_area $used $::env(TARGET_UTILIZATION) $::env(UTILIZATION_TOLERANCE)
  check_thresholds $count $size $::env(MAX_SLVT) $::env(PLANNED_SLVT)
  check_cells $count $::env(PLANNED_CELLS) $::env(CELL_TOLERANCE)
  check_macros $::env(MACRO_COUNTS)
}

# The top's utilization has no target and is only reported.
proc check_top {} {
  lassign [report_survey] core_area used count size
  check_channels $::env(PARTITION_NAMES) $::env(MAX_CHANNEL) $::env(MIN_CHANNEL)
  check_thresholds $count $size $::env(MAX_SLVT) $::env(PLANNED_SLVT)
  check_cells $count $::env(PLANNED_CELLS) $::env(CELL_TOLERANCE)
  check_macros $::env(MACRO_COUNTS)
}

# RUN
# A check that cannot run counts as failed.
if {[catch {
  if {![file exists $::env(CHECK_DB)]} {
    error "no database $::env(CHECK_DB)"
  }
  read_db $::env(CHECK_DB)
  survey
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
