# PARASITICS
proc read_corner_spef {directory design corners} {
  foreach corner $corners {
    read_spef -corner $corner $directory/${design}_$corner.spef
  }
}

# THRESHOLD FLAVOURS
# A standard cell's name ends in its flavour (_R, _L, _SL); fill, taps and
# blocks have none that counts.
proc cell_flavour {master_name} {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} {
    return ""
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

proc faster_master {master_name} {
  set next {R L L SL}
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour] || ![dict exists $next $flavour]} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[dict get $next $flavour]]
  return [expr {$master eq "NULL" ? "" : $master}]
}

proc vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set flavour [cell_flavour [[$inst getMaster] getName]]
    if {$flavour ne ""} {
      dict incr counts $flavour
    }
  }
  return $counts
}

proc report_vt_shares {} {
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  puts [format "flavours: %d cells, RVT %d, LVT %d, SLVT %d (%.1f%% SLVT)" $total \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max($total, 1)}]]
}

proc slvt_share {} {
  set counts [vt_counts]
  set total [tcl::mathop::+ {*}[dict values $counts]]
  return [expr {100.0 * [dict get $counts SL] / max($total, 1)}]
}

# ENDPOINTS
proc failing_endpoints {corner below_ps {limit 100000}} {
  sta::with_output_to_variable text {
    report_checks -path_delay max -scenes $corner -slack_max $below_ps -group_path_count $limit \
      -endpoint_path_count 1 -format end
  }
  set ends {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+(-?[0-9.]+)\s*(?:\((?:MET|VIOLATED)\))?$} $line -> pin slack]} {
      lappend ends [list $pin $slack]
    }
  }
  return $ends
}

proc report_near_endpoints {corner near_ps} {
  foreach bound [list 0 $near_ps] {
    puts "setup ends under $bound ps at $corner: [llength [failing_endpoints $corner $bound]]"
  }
}

# CHANGE RECORD
# Masters and origins of every cell before the round, to find what it changed.
proc record_cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc same_footprint {old_name new_name} {
  set old [[ord::get_db] findMaster $old_name]
  set new [[ord::get_db] findMaster $new_name]
  return [expr {[$old getWidth] == [$new getWidth] && [$old getHeight] == [$new getHeight]
                && [regsub {_(R|L|SL)$} $old_name {}] eq [regsub {_(R|L|SL)$} $new_name {}]}]
}

# BLOCK OUTPUTS
# The output pins of blocks and macros that launch the paths to ends under a
# slack, with the worst slack of each; the file lists them, by master and
# pin, for the block's own round.
proc report_block_starts {corner below_ps file_name} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay max -scenes $corner -slack_max $below_ps -group_path_count 20000 -endpoint_path_count 1] {
    set first [get_property [lindex [get_property $end points] 0] pin]
    set cells [get_cells -quiet -of_objects $first]
    if {[llength $cells] == 0} {
      continue
    }
    set inst [sta::sta_to_db_inst [lindex $cells 0]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    set pin "[[$inst getMaster] getName] [get_property $first lib_pin_name]"
    set slack [get_property $end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  puts "block outputs that start ends under $below_ps ps: [dict size $worst]"
  set file [open $file_name w]
  foreach {pin slack} [lsort -stride 2 -index 1 -real $worst] {
    puts [format "  %-40s %7.1f ps" $pin $slack]
    puts $file [format "%s %.1f" $pin $slack]
  }
  close $file
}
