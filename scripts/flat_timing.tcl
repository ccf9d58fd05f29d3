source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

proc fail {check message} {
  puts "FAIL $check: $message"
  exit 1
}

# INPUTS
set corner $::env(CORNER)
set mode $::env(CFE_MODE)
set partitions $::env(PARTITION_NAMES)
set stage $::env(STAGE_DIR)
file mkdir $stage
file delete -force $stage/summary.txt

foreach name {TOP_NETLIST LINK_NETLIST TOP_SPEF LINK_SPEF TOP_SDC LINK_SDC} {
  if {![file readable $::env($name)]} {
    fail input "$name names $::env($name), which cannot be read"
  }
}
if {[llength $partitions] == 0} {
  fail input "no partition instances are named"
}

# FLAT NETLIST
# No LEF is read, so cfe_link links as a module of the netlist, never as the
# partition's timing view.
define_corners $corner
read_corner_liberty $corner -corner $corner
read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design cfe_top

# PARASITICS
read_spef -corner $corner $::env(TOP_SPEF)
foreach partition $partitions {
  read_spef -corner $corner -path $partition $::env(LINK_SPEF)
}

# A driver without parasitics is timed as an ideal wire. Only drivers with no
# load may stay without, such as the full adders' unused CON pins.
proc unannotated_drivers {} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    fail annotation "report_parasitic_annotation gave no count"
  }
  set faults {}
  if {$partial > 0} {
    lappend faults "$partial partly annotated drivers"
  }
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver eq ""} {
      lappend faults $name
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net eq ""} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter {is_hierarchical == 0}]]
    incr loads [llength [get_ports -quiet -of_objects $net]]
    if {$loads > 1} {
      lappend faults $name
    }
  }
  return $faults
}

set faults [unannotated_drivers]
if {[llength $faults] > 0} {
  puts "loaded drivers without parasitics: [lrange $faults 0 19]"
  fail annotation "[llength $faults] loaded drivers have no parasitics"
}

# CONSTRAINTS
# The SDC counts its port budgets from the propagated tree only once the tree
# is marked as built.
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0 || [sta::endpoint_count] == 0} {
  fail constraints "no clock or no timed endpoint"
}

# The partition's regfiles and retry banks have a typical view only. Its own
# SDC gives them 10%, which the top's SDC leaves out.
set link_memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $link_memories
set_timing_derate -late -cell_delay 1.10 $link_memories

# REGISTERS BY LEVEL
set top_clock_pins {}
set top_data_pins {}
foreach partition $partitions {
  dict set link_clock_pins $partition {}
  dict set link_data_pins $partition {}
}
foreach {kind pins} [list clock [all_registers -clock_pins] data [all_registers -data_pins]] {
  foreach pin $pins {
    set owner top
    foreach partition $partitions {
      if {[string match $partition/* [get_full_name $pin]]} {
        set owner $partition
        break
      }
    }
    if {$owner eq "top"} {
      lappend top_${kind}_pins $pin
    } else {
      dict lappend link_${kind}_pins $owner $pin
    }
  }
}
foreach partition $partitions {
  if {[llength [dict get $link_clock_pins $partition]] == 0} {
    fail netlist "$partition holds no registers"
  }
}

# WHOLE DESIGN
proc worst_path_slack {args} {
  set ends [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

proc format_slack {slack} {
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

set lines [list "flat timing of cfe_top, corner $corner, mode $mode" ""]
foreach name {TOP_NETLIST TOP_SPEF LINK_NETLIST LINK_SPEF} {
  set written [clock format [file mtime $::env($name)] -format "%Y-%m-%d %H:%M:%S"]
  lappend lines [format "%-40s %s" $::env($name) $written]
}

# The mean clock arrival that the port budgets count from takes in the
# partitions' registers here, which the top's own timing leaves out, so port
# paths are reported and not judged.
set reference [dict get [at_mean_arrival clk_core] -reference_pin]
lappend lines [format "port delays count from %s (clk_core at %.1f ps)" [get_full_name $reference] \
  [get_property $reference arrival_min_rise]]

lappend lines "" [format "%-6s %10s %12s %10s %16s" check "worst ps" "total ps" violating "registers only"]
set failures {}
set register_clock_pins [concat $top_clock_pins {*}[dict values $link_clock_pins]]
set register_data_pins [concat $top_data_pins {*}[dict values $link_data_pins]]
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  set registers [worst_path_slack -path_delay $side -from $register_clock_pins -to $register_data_pins]
  lappend lines [format "%-6s %10.1f %12.1f %10d %16s" $check $worst $total $count [format_slack $registers]]
  # Register paths are judged here. A port's budget counts from the mean
  # arrival at the top's own registers, which the top's sign-off times, and
  # which this session can't reproduce with the partitions' registers in it.
  if {$registers eq ""} {
    fail $check "no register path found"
  }
  if {$registers < 0} {
    lappend failures [format "FAIL %s: worst register path slack %.1f ps (all paths %.1f ps, %d violating endpoints)" \
      $check $registers $worst $count]
  }
  report_checks -path_delay $side -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} > $stage/$check.rpt
}

# PARTITION CROSSINGS
lappend lines "" "register paths across the partitions' edges (worst slack, ps)"
lappend lines [format "%-9s %12s %12s %12s %12s" partition "setup in" "setup out" "hold in" "hold out"]
file delete $stage/crossings.rpt
foreach partition $partitions {
  set inward [list -from $top_clock_pins -to [dict get $link_data_pins $partition]]
  set outward [list -from [dict get $link_clock_pins $partition] -to $top_data_pins]
  set row {}
  foreach {check side} {setup max hold min} {
    foreach direction {inward outward} {
      set slack [worst_path_slack -path_delay $side {*}[set $direction]]
      if {$slack eq ""} {
        fail crossings "no $check path runs $direction across $partition"
      }
      lappend row [format_slack $slack]
      set file [open $stage/crossings.rpt a]
      puts $file "# $partition $direction $check"
      close $file
      report_checks -path_delay $side {*}[set $direction] -sort_by_slack -group_path_count 3 \
        -endpoint_path_count 1 -fields {slew capacitance fanout} >> $stage/crossings.rpt
    }
  }
  lappend lines [format "%-9s %12s %12s %12s %12s" $partition {*}$row]
}

# HOLD INSIDE THE PARTITIONS
file delete $stage/partition_hold.rpt
foreach partition $partitions {
  set clock_pins [dict get $link_clock_pins $partition]
  set data_pins [dict get $link_data_pins $partition]
  dict set flat_hold $partition [list [worst_path_slack -path_delay min -to $data_pins] \
    [worst_path_slack -path_delay min -from $clock_pins -to $data_pins]]
  report_checks -path_delay min -from $clock_pins -to $data_pins -sort_by_slack -group_path_count 3 \
    -endpoint_path_count 1 -fields {slew capacitance fanout} >> $stage/partition_hold.rpt
}

# PARTITION ALONE
# Linked again by itself in this session, with its own SDC and SPEF, so that
# mode and corner match the flat figures.
link_design cfe_link
read_spef -corner $corner $::env(LINK_SPEF)
read_constraints $::env(LINK_SDC)
set_propagated_clock [all_clocks]
set clock_pins [all_registers -clock_pins]
set data_pins [all_registers -data_pins]
set alone_all [worst_path_slack -path_delay min -to $data_pins]
set alone_inside [worst_path_slack -path_delay min -from $clock_pins -to $data_pins]
report_checks -path_delay min -to $data_pins -sort_by_slack -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $stage/alone_hold.rpt
report_checks -path_delay min -from $clock_pins -to $data_pins -sort_by_slack -group_path_count 3 \
  -endpoint_path_count 1 -fields {slew capacitance fanout} >> $stage/alone_hold.rpt

lappend lines "" "hold at the partitions' registers (worst slack, ps; internal: both registers in the partition)"
lappend lines [format "%-9s %10s %10s %14s %14s %10s" partition "flat all" "alone all" "flat internal" \
  "alone internal" "change"]
foreach partition $partitions {
  lassign [dict get $flat_hold $partition] flat_all flat_inside
  set change [expr {$flat_inside eq "" || $alone_inside eq "" ? "" : $flat_inside - $alone_inside}]
  lappend lines [format "%-9s %10s %10s %14s %14s %10s" $partition [format_slack $flat_all] \
    [format_slack $alone_all] [format_slack $flat_inside] [format_slack $alone_inside] [format_slack $change]]
}

# VERDICT
lappend lines ""
if {[llength $failures] > 0} {
  lappend lines {*}$failures
} else {
  lappend lines "PASS setup and hold of register paths"
}
set file [open $stage/summary.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
exit [expr {[llength $failures] > 0}]
