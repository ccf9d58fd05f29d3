set level [lindex $argv 0]
set out [expr {[llength $argv] > 1 ? [lindex $argv 1] : "build/$level/synth"}]
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
set_thread_count $threads

# LIBRARIES
# Every cell library is read at SS; the first one sets the units (ps, fF), so
# the macros, whose views are in ns and pF, come last.
set flavours {RVT R LVT L SLVT SL}
foreach {vt tag} $flavours {
  foreach part {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $part $vt]
  }
}
set macros {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The partition is a black box at the top. Its timing view is read once the
# partition's layout has written one.
set blocks {}
if {$level eq "cfe_top"} {
  set blocks cfe_link
  if {[info exists ::env(SYNTH_BLOCK_LIBS)]} {
    foreach lib $::env(SYNTH_BLOCK_LIBS) {
      read_liberty $lib
    }
  }
}

# WIRES
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach {vt tag} $flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# The platform's weak cells stay out as in layout. Flops map to DFFHQN, whose
# scan twin SDFH replaces it after the floorplan: DFFHQx4 has no twin, scan
# flops have no asynchronous reset, and there are no falling edges or latches.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL*}
# An SLVT cell is priced 30% over its twin (the default is 4%), which keeps it
# to the paths that need it and leaves most of the 15% share to the ECO of the
# faster grade.
set_layout_estimate -figures {leak_price 0.3}

# REGISTERS
# Registers keep their names, values and polarity, so that sign-off pairs them
# with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
# The file list comes from the level's design.json, which a script generates.
set channel [open designs/$level.json]
set design [read $channel]
close $channel
if {![regexp {"files":\s*\[([^\]]*)\]} $design -> listed]} {
  error "designs/$level.json lists no files"
}
set files [regexp -all -inline {[^"\s,]+} $listed]
set options [list -top $level]
foreach block $blocks {
  lappend options -blackbox $block
}
read_rtl {*}$options {*}$files

# A sizing run keeps the named units as modules of their own, so that the
# cell report counts each unit.
if {[info exists ::env(SYNTH_KEEP_UNITS)] && $::env(SYNTH_KEEP_UNITS) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP_UNITS)
}

# The partition's reset comes synchronized from the top; the top's resets are
# found by what they do, behind their synchronizers.
if {$level eq "cfe_link"} {
  set_reset_inputs rst_core_n
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Synthesis plans for a late derate 5% over sign-off's, as room for what
# placement and the clock tree lose.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# Port budgets count from the registers' mean clock arrival, so the clocks
# are ideal here rather than estimated from their source.
set_clock_latency 0 [all_clocks]

# Kit cells that the RTL places (clock gates and the clock mux, each u_cell in
# its wrapper) stay, also where an enable is constant.
set placed [get_cells -hierarchical -quiet *u_cell]
if {[llength $placed] > 0} {
  set_dont_touch $placed
}

# BUILD
synthesize -stages $out/stages
write_netlist $out/netlist.v

# REPORTS
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt

set counts {total 0 flops 0 R 0 L 0 SL 0}
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $ref -> tag]} continue
  dict incr counts total
  dict incr counts $tag
  if {[string match DFF* $ref] || [string match SDF* $ref]} {
    dict incr counts flops
  }
}
set total [dict get $counts total]
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]
set summary [format "cells %d flops %d RVT %d LVT %d SLVT %d (%.1f%%)" $total \
  [dict get $counts flops] [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
puts $summary
set channel [open $out/summary.txt w]
puts $channel $summary
close $channel
if {$share >= 15.0} {
  flow_warning "SLVT is $share% of the cells, over the 15% that the ECO plan allows"
}
