# LIBRARIES
proc read_lefs {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $::env(VT_TAGS) {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(EXTRA_LEFS) {
    read_lef $lef
  }
}

proc read_corner_liberty {corner args} {
  set platform $::env(PLATFORM_DIR)
  set flavors {R RVT L LVT SL SLVT}
  foreach vt $::env(VT_TAGS) {
    set name [dict get $flavors $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$args [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib.gz] 0]
    }
    read_liberty {*}$args $platform/lib/NLDM/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  foreach lib $::env(EXTRA_LIBS_$corner) {
    read_liberty {*}$args $lib
  }
}

proc read_libraries {corner} {
  read_lefs
  read_corner_liberty $corner
}

# The first corner is the one that commands and reports default to.
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  read_lefs
  foreach corner $corners {
    read_corner_liberty $corner -corner $corner
  }
}

# CONSTRAINTS
# A constraint that names nothing only warns in STA, so read_sdc's warnings of
# objects not found or empty lists stop the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set faults [regexp -all -inline -line {^\[WARNING STA-\d+\].*(not found|does nothing|empty|no match).*$} $messages]
  if {[llength $faults] > 0} {
    puts "ERROR: [llength $faults] constraints in $sdc name nothing or do nothing"
    exit 1
  }
}

# The platform's clock wire estimate is about 2.7 times M5's resistance, which
# is where the tree will be routed.
proc set_wire_estimates {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# A forwarded clock's output port is listed as an unconstrained endpoint, though
# it is the source of its generated clock, so clock sources are left out.
proc require_constrained_endpoints {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set report [utl::teeStringEnd]
  set faults 0
  foreach line [split $report "\n"] {
    if {[regexp {^  (\S+)$} $line -> name] && $name ni $sources} {
      incr faults
    }
  }
  if {$faults > 0} {
    puts "ERROR: $faults unconstrained endpoints or unclocked registers"
    exit 1
  }
}

# DATABASE
proc save_stage {directory name} {
  file mkdir $directory
  write_db $directory/$name.odb
  write_def $directory/$name.def
}

proc load_stage {directory name corner} {
  read_libraries $corner
  read_db $directory/$name.odb
}

proc load_stage_corners {directory name corners} {
  read_corner_libraries $corners
  read_db $directory/$name.odb
}

proc microns {value} {
  return [ord::microns_to_dbu $value]
}

# SUPPLIES
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# REGIONS
# The legalizer keeps cells of no group out of the groups' regions, so a
# repair buffer placed beside the table-update flops would be pushed out of
# their region, away from its path. Cells that stand inside a region and
# belong to no group join the region's group before legalization.
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [instance_centre $inst] x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "cells joined to their regions' groups: $joined"
}

# Before legalization the cells stand off the rails, so only the grid itself
# and the pins' nets are checked.
proc require_connected_supplies {{legal 1}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    puts "ERROR: $open supply pins are unconnected"
    exit 1
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options} result] || $result == 0} {
      puts "ERROR: supply net $net is not one connected grid"
      exit 1
    }
  }
}

# MACROS
proc block_instances {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc block_instance {master_name pattern} {
  set found {}
  foreach inst [block_instances $master_name] {
    if {[regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    puts "ERROR: [llength $found] instances of $master_name match $pattern"
    exit 1
  }
  return [lindex $found 0]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# The memories' pins are small squares centred on M4 tracks of the macro's own
# grid, so a macro whose origin lies off the die's M4 grid leaves the router no
# access to any pin. Origins are moved onto that grid, up or down.
proc on_track_grid {y layer_name {direction up}} {
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
  set steps [expr {$y / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$steps * $pitch}]
}

proc place_block {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Macros must lie in the core on the site grid, keep clear of each other and
# never stand turned by 90 degrees, because their pins and power straps run
# along one axis.
proc require_legal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
      puts "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name leaves the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0} {
      puts "macro $name is off the site grid"
      incr faults
    }
    if {[lsearch {R0 MX MY R180} [$inst getOrient]] < 0} {
      puts "macro $name is turned ([$inst getOrient])"
      incr faults
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set a [[lindex $macros $i] getBBox]
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        puts "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    puts "ERROR: $faults illegal macro placements"
    exit 1
  }
}

# Rows beside the pin edge of a macro are held at half density, so that the
# hold buffers of its inputs find room next to the pins.
proc reserve_pin_strip {inst width} {
  set box [$inst getBBox]
  set dbu [microns $width]
  set orient [$inst getOrient]
  if {$orient eq "MY" || $orient eq "R180"} {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $dbu}]
  } else {
    set x0 [expr {[$box xMin] - $dbu}]
    set x1 [$box xMin]
  }
  set region [list [ord::dbu_to_microns $x0] [ord::dbu_to_microns [$box yMin]] \
                  [ord::dbu_to_microns $x1] [ord::dbu_to_microns [$box yMax]]]
  create_blockage -region $region -max_density 50
}

# The strips serve global placement only: the legalizer counts the endcaps
# inside them as faults, so they are dropped before it runs.
proc release_pin_strips {} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# SCAN
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    puts "ERROR: port $name is missing"
    exit 1
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Plain flops become their scan twins in place (DFFHQNx2 becomes SDFHx2) with
# the shift enable on scan_en; the shift inputs are joined after placement.
proc swap_scan_flops {prefix_map} {
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    foreach {plain scan} $prefix_map {
      if {[string first $plain $name] == 0} {
        set scan_name $scan[string range $name [string length $plain] end]
        set scan_master [$db findMaster $scan_name]
        if {$scan_master eq "NULL"} {
          puts "ERROR: no scan cell $scan_name for $name"
          exit 1
        }
        set scan_inst [replace_master $inst $scan_master]
        [$scan_inst findITerm SE] connect $enable
        incr swapped
        break
      }
    }
  }
  set plain 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SI] eq "NULL"} {
      if {![string match ICG* [[$inst getMaster] getName]]} {
        incr plain
        puts "no scan twin for [$inst getName] ([[$inst getMaster] getName])"
      }
    }
  }
  puts "scan flops: $swapped swapped, [llength [scan_flops]] in all"
  if {$plain > 0} {
    puts "ERROR: $plain registers are left without scan"
    exit 1
  }
}

# A scan flop has two pins more than its plain twin, which swapMaster refuses,
# so the flop is built anew under the same name on the same nets.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $nets {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL"} {
      puts "ERROR: [$master getName] has no pin $pin"
      exit 1
    }
    $iterm connect $net
  }
  if {[$inst getGroup] ne "NULL"} {
    [$inst getGroup] addInst $scan_inst
  }
  if {[$inst isPlaced]} {
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  return $scan_inst
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops are ordered along a serpentine of horizontal bands and the order is cut
# into equal chains, so each chain covers one band of the die. Flops of a
# second clock come last, so that few chains cross between clocks, and a
# lockup latch on the launching clock joins each crossing.
proc stitch_scan_chains {count offset band_height sync_patterns lockup_cell} {
  set block [ord::get_db_block]
  set band [microns $band_height]
  set clocks {}
  set clock_of {}
  set keyed {}
  foreach inst [scan_flops] {
    set clock [flop_clock $inst]
    dict incr clocks $clock
    dict set clock_of $inst $clock
    lassign [instance_centre $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $clock $row $along $inst]
  }
  set ranks {}
  foreach {clock flops} [lsort -stride 2 -index 1 -integer -decreasing $clocks] {
    dict set ranks $clock [dict size $ranks]
    puts "scan flops on clock '$clock': $flops"
  }
  set keyed [lmap entry $keyed {linsert $entry 0 [dict get $ranks [lindex $entry 0]]}]
  set ordered [lmap entry [lsort -command compare_band $keyed] {lindex $entry 4}]

  set total [llength $ordered]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # a chain must not end on the first stage of a synchronizer
    set last [expr {[llength $members] - 1}]
    for {set i $last} {$i > 0 && [matches_any [[lindex $members $last] getName] $sync_patterns]} {incr i -1} {
      if {![matches_any [[lindex $members $i] getName] $sync_patterns]} {
        set swap [lindex $members $i]
        lset members $i [lindex $members $last]
        lset members $last $swap
      }
    }

    set index [expr {$chain + $offset}]
    set previous [port_net "scan_in\[$index\]"]
    set previous_inst ""
    set lockups 0
    foreach inst $members {
      if {$previous_inst ne "" && [dict get $clock_of $inst] ne [dict get $clock_of $previous_inst]} {
        set previous [insert_lockup $previous_inst $previous $lockup_cell]
        incr lockups
      }
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getName]_q"]
        $output connect $previous
      }
      set previous_inst $inst
    }
    connect_scan_out "scan_out\[$index\]" $previous
    puts "scan chain $index: [llength $members] flops, $lockups lockup latches"
  }
}

proc flop_clock {inst} {
  set clocks [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] clocks]
  return [lsort [lmap clock $clocks {get_name $clock}]]
}

# The latch is open while the launching clock is low, so the next flop, on a
# clock that may arrive late, still takes the launched bit.
proc insert_lockup {source net cell} {
  set block [ord::get_db_block]
  set name "scan_lockup_[llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]]"
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$source getLocation]
  $latch setPlacementStatus PLACED
  return $output
}

proc compare_band {a b} {
  foreach field {0 2 3} {
    set order [expr {[lindex $a $field] - [lindex $b $field]}]
    if {$order != 0} {
      return [expr {$order < 0 ? -1 : 1}]
    }
  }
  return 0
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The RTL ties the scan outputs low; the tie cell goes and the port is moved
# onto the last flop of its chain.
proc connect_scan_out {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $inst
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
  $bterm connect $net
}

# A two-level tree of buffers on a net of many loads: loads are grouped by
# place, each group gets a buffer at its centre, and the groups' buffers are
# grouped again.
proc build_fanout_tree {net_name group_size buffer_cell} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set level 0
  while {[llength [$net getITerms]] > $group_size} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [instance_centre [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
      }
    }
    set groups [expr {([llength $loads] + $group_size - 1) / $group_size}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
    set by_x [lsort -integer -index 0 $loads]
    set index 0
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lsort -integer -index 1 [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set first 0} {$first < [llength $slice]} {incr first $group_size} {
        set group [lrange $slice $first [expr {$first + $group_size - 1}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach load $group {
          incr sum_x [lindex $load 0]
          incr sum_y [lindex $load 1]
          set iterm [lindex $load 2]
          lappend pins [sta::db_to_sta_pin $iterm]
        }
        set centre [list [ord::dbu_to_microns [expr {$sum_x / [llength $group]}]] \
                         [ord::dbu_to_microns [expr {$sum_y / [llength $group]}]]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $centre \
          -buffer_name ${net_name}_tree${level}_$index -net_name ${net_name}_tree${level}_$index
        incr index
      }
    }
    puts "$net_name tree level $level: $index buffers"
    incr level
  }
}

# TEST TREES
# Items are {x y payload}. A set larger than size, or wider and taller
# together than span (0 for no bound), is halved along its longer side, at
# the place that leaves each half a whole number of groups.
proc split_by_place {items size {span 0}} {
  if {[llength $items] < 2} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $size && ($span == 0 || $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {max(2, ([llength $items] + $size - 1) / $size)}]
  set cut [expr {([llength $items] * ($groups / 2) + $groups / 2) / $groups}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                 [split_by_place [lrange $sorted $cut end] $size $span]]
}

proc region_of {regions x y} {
  foreach region $regions {
    lassign $region name x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $name
    }
  }
  return rest
}

# One buffer drives a group of loads from the group's centre, or from the
# place given. The buffer's input stays on the net, so the next level groups
# these inputs in turn.
proc group_centre {group} {
  set sum_x 0
  set sum_y 0
  foreach item $group {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc insert_tree_buffer {name group buffer_cell {location {}}} {
  if {$location eq ""} {
    set location [group_centre $group]
  }
  lassign $location x y
  set inst [insert_buffer -buffer_cell $buffer_cell -load_pins [lmap item $group {lindex $item 2}] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
  set db_inst [sta::sta_to_db_inst $inst]
  set input ""
  foreach iterm [$db_inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input [sta::db_to_sta_pin $iterm]
    } elseif {[$iterm isOutputSignal]} {
      lappend ::test_tree_nets [[$iterm getNet] getName]
    }
  }
  lappend ::test_tree_cells [$db_inst getName]
  return [list $x $y $input]
}

# A test net gets a tree in each region: leaf buffers at the centres of groups
# of nearby loads, no leaf group wider and taller together than span um, and
# stronger branches over them, within twice the span where the leaves allow,
# until one buffer serves the region. Pairs of region buffers are then joined
# up to the port. The tree's cells and nets are dont_touch, because the net
# is constant in func and functional repair would take its buffers out and
# join their loads across the die.
proc build_test_tree {net_name regions leaf_size branch_size span hop leaf_cell branch_cell} {
  set ::test_tree_cells {}
  set ::test_tree_nets {}
  set net [[ord::get_db_block] findNet $net_name]
  set by_region [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [instance_centre [$iterm getInst]] x y
      dict lappend by_region [region_of $regions $x $y] [list $x $y [sta::db_to_sta_pin $iterm]]
    }
  }

  set tops {}
  dict for {region loads} $by_region {
    set items $loads
    set size $leaf_size
    set bound [microns $span]
    set cell $leaf_cell
    set level 0
    while {$level == 0 || [llength $items] > 1} {
      set groups [split_by_place $items $size $bound]
      # Branches far apart are joined regardless of the span.
      if {$level > 0 && [llength $groups] == [llength $items]} {
        set groups [split_by_place $items $size]
      }
      set index 0
      set items [lmap group $groups {
        insert_tree_buffer ${net_name}_${region}_${level}_[incr index] $group $cell
      }]
      set size $branch_size
      set bound [microns [expr {2 * $span}]]
      set cell $branch_cell
      incr level
    }
    lappend tops {*}$items
    puts [format "%s tree, region %s: %d loads, %d levels" $net_name $region [llength $loads] $level]
  }

  # A join's arm is cut by repeaters into equal pieces no longer than hop. A
  # single repeater halfway left a join at the top driving 229 um of routed
  # wire, 339 ps of slew at SS against the limit of 320.
  set level 0
  while {[llength $tops] > 1} {
    set index 0
    set tops [lmap group [split_by_place $tops 2] {
      if {[llength $group] == 1} {
        lindex $group 0
      } else {
        lassign [group_centre $group] centre_x centre_y
        set arms {}
        foreach item $group {
          lassign $item x y
          set pieces [expr {int(ceil((abs($x - $centre_x) + abs($y - $centre_y)) / double([microns $hop])))}]
          for {set piece 1} {$piece < $pieces} {incr piece} {
            set share [expr {double($piece) / $pieces}]
            set item [insert_tree_buffer ${net_name}_hop_${level}_[incr index] [list $item] $branch_cell \
              [list [expr {round($x + ($centre_x - $x) * $share)}] [expr {round($y + ($centre_y - $y) * $share)}]]]
          }
          lappend arms $item
        }
        insert_tree_buffer ${net_name}_join_${level}_[incr index] $arms $branch_cell
      }
    }]
    incr level
  }
  set_dont_touch [get_cells $::test_tree_cells]
  set_dont_touch [get_nets $::test_tree_nets]
  puts "$net_name tree: [llength $::test_tree_cells] buffers, dont_touch"
}

# The test nets are constant in func, so no repair sees their slews. They are
# timed in shift, with test_mode's case lifted too, through every buffer and
# inverter that follows the port. The count of pins over the limit is
# returned.
proc test_tree_loads {port} {
  set loads {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend loads [sta::db_to_sta_pin $iterm]
      set master [[$iterm getInst] getMaster]
      if {[matches_any [$master getName] {BUF* INV*}]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $loads
}

proc check_test_slews {sdc limit} {
  read_mode_constraints $sdc shift
  unset_case_analysis [get_ports test_mode]
  set over 0
  foreach port {scan_en test_mode} {
    set worst 0
    set worst_pin ""
    set port_over 0
    set loads [test_tree_loads $port]
    foreach pin $loads {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew > $limit} {
        incr port_over
      }
    }
    puts [format "test-tree slew, %s in shift: %d pins, %d over %.0f ps, worst %.1f ps at %s" \
      $port [llength $loads] $port_over $limit $worst $worst_pin]
    incr over $port_over
  }
  read_mode_constraints $sdc func
  return $over
}

proc require_test_slews {sdc limit} {
  set over [check_test_slews $sdc $limit]
  if {$over > 0} {
    puts "ERROR: $over test-tree pins over the slew limit in shift"
    exit 1
  }
}

# ADDED CELLS
# Cells are counted by the names that the steps give them. A name with a dot,
# a dollar or a leading underscore comes from synthesis.
set ::cell_kinds {
  {clock tree}       {clkbuf* clkload* clkinv* *_clock*}
  {port buffers}     {input* output* *_port*}
  {test trees}       {scan_en_* test_mode_* scan_lockup_* *__scan*}
  {design repair}    {load_slew* max_length* max_cap* fanout* slew_*}
  {timing repair}    {rebuffer* remap* split* clone* gate_clone*}
  {hold}             {hold*}
}

proc cell_kind {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macros
  }
  if {[$master getType] ne "CORE"} {
    return physical
  }
  set name [$inst getName]
  if {[string match _* $name] || [string first . $name] >= 0 || [string first \$ $name] >= 0} {
    return synthesis
  }
  foreach {kind patterns} $::cell_kinds {
    if {[matches_any $name $patterns]} {
      return $kind
    }
  }
  regexp {^[A-Za-z]+} $name prefix
  return "other $prefix"
}

proc count_cell_kinds {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set kind [cell_kind $inst]
    dict incr counts $kind
    if {$kind ni {macros physical} && [string match *_SL [[$inst getMaster] getName]]} {
      dict incr counts slvt
    }
  }
  return $counts
}

# The table compares the cells at the end of a stage with those at its start.
proc report_cell_kinds {stage before} {
  set after [count_cell_kinds]
  set kinds [list synthesis {*}[dict keys $::cell_kinds]]
  foreach kind [lsort [dict keys [dict merge $before $after]]] {
    if {$kind ni $kinds && $kind ni {macros physical slvt}} {
      lappend kinds $kind
    }
  }
  puts "cells by kind, $stage:"
  puts [format "  %-16s %8s %8s %8s" kind start end added]
  set totals {0 0}
  foreach kind $kinds {
    set start [expr {[dict exists $before $kind] ? [dict get $before $kind] : 0}]
    set end [expr {[dict exists $after $kind] ? [dict get $after $kind] : 0}]
    puts [format "  %-16s %8d %8d %+8d" $kind $start $end [expr {$end - $start}]]
    set totals [list [expr {[lindex $totals 0] + $start}] [expr {[lindex $totals 1] + $end}]]
  }
  lassign $totals start end
  puts [format "  %-16s %8d %8d %+8d" total $start $end [expr {$end - $start}]]
  set slvt [expr {[dict exists $after slvt] ? [dict get $after slvt] : 0}]
  puts [format "  SLVT %d of %d cells (%.1f%%)" $slvt $end [expr {100.0 * $slvt / max($end, 1)}]]
}

# PORT FLOPS
# A port flop takes a port's data, or gives it, through buffers and inverters
# alone. Clocks, resets, the test ports and the PHY ports, which meet a
# partition, are left out.
proc port_flop_distances {} {
  set distances {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [matches_any [$bterm getName] {clk_core cfg_clk rst_* scan_* test_mode phy*}]} {
      continue
    }
    set inward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set flops {}
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {$inward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
          lappend flops $inst
        } elseif {[matches_any [$master getName] {BUF* INV*}]} {
          foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"
                && ($inward ? [$other isOutputSignal] : [$other isInputSignal])} {
              lappend nets [$other getNet]
            }
          }
        }
      }
    }
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach flop $flops {
      lassign [instance_centre $flop] x y
      lappend distances [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    }
  }
  return [lsort -real $distances]
}

proc report_port_flops {} {
  set distances [port_flop_distances]
  set count [llength $distances]
  if {$count == 0} {
    puts "ERROR: no port flops found"
    exit 1
  }
  puts [format "port flops: %d, distance to their pins median %.1f um, 90th percentile %.1f um, largest %.1f um" \
    $count [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 9 / 10}]] \
    [lindex $distances end]]
}

# REPAIR
# Hold is mended where it misses the margin, with nothing more for the ends
# that meet it, where HOLD_MISSED_ONLY is set. The count of new cells is
# returned.
proc repair_hold {margin} {
  set before [count_instances]
  if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
    repair_missed_hold $margin
  } else {
    repair_timing -hold -hold_margin $margin
  }
  return [expr {[count_instances] - $before}]
}

# Setup endpoints within the margin of the clock, which a faster clock would
# turn into misses.
proc report_near_endpoints {corner margin} {
  sta::with_output_to_variable text {
    report_checks -path_delay max -scenes $corner -format end -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin
  }
  set count [regexp -all -line {\s-?[0-9.]+\s+\((MET|VIOLATED)\)\s*$} $text]
  puts [format "setup endpoints within %.0f ps of the clock at %s: %d" $margin $corner $count]
}

# PINS
proc bus_in_order {name} {
  set ports [get_ports $name\[*\]]
  set keyed [lmap port $ports {list [regsub {.*\[(\d+)\]$} [get_full_name $port] {\1}] $port}]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# CLOCK TREE
# The tree builder puts memories on a tree of their own, clocked well before
# the registers that feed them, and hold repair then pads every memory input.
# Their clock pins are taken off before the tree and hung on the register tree
# after it.
proc detach_macro_clocks {master_patterns} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![matches_any [$master getName] $master_patterns]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set clocks [get_property [sta::db_to_sta_pin $iterm] clocks]
      if {[llength $clocks] == 0} {
        continue
      }
      lappend detached [list $iterm [lsort [lmap clock $clocks {get_name $clock}]]]
      $iterm disconnect
    }
  }
  puts "macro clock pins taken off the tree: [llength $detached]"
  return $detached
}

# A memory clock pin loads a net as much as 50 registers, so a leaf net that
# took it would clock its own registers late. Each memory gets a buffer of its
# own instead, driven from a net the given number of levels above the nearest
# leaf buffer.
proc attach_macro_clocks {detached buffer_cell levels} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {[dict exists $leaves $net]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set parent [driver_input_net $driver]
    for {set level 1} {$level < $levels && $parent ne "NULL" && [$parent getFirstOutput] ne "NULL"} {incr level} {
      set above [driver_input_net [$parent getFirstOutput]]
      if {$above eq "NULL"} {
        break
      }
      set parent $above
    }
    if {$parent eq "NULL"} {
      continue
    }
    lassign [instance_centre [$driver getInst]] x y
    dict set leaves $net [list [flop_clock $inst] $x $y $parent]
  }

  set by_inst {}
  foreach entry $detached {
    lassign $entry iterm clocks
    dict lappend by_inst [[$iterm getInst] getName] $entry
  }
  dict for {name entries} $by_inst {
    lassign [lindex $entries 0] iterm clocks
    lassign [instance_centre [$iterm getInst]] centre_x centre_y
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {net leaf} $leaves {
      lassign $leaf leaf_clocks x y parent
      if {$leaf_clocks ne $clocks} {
        continue
      }
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $parent
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "ERROR: no register tree of clock $clocks for $name"
      exit 1
    }
    set pins {}
    foreach entry $entries {
      set iterm [lindex $entry 0]
      $iterm connect $best
      lappend pins [sta::db_to_sta_pin $iterm]
    }
    # The buffer stands just off the pin edge, outside the macro and its halo.
    set side [expr {$pin_x < $centre_x ? -1 : 1}]
    set location [list [ord::dbu_to_microns [expr {$pin_x + $side * [microns 3]}]] [ord::dbu_to_microns $pin_y]]
    set buffer_name "[regsub -all {[^A-Za-z0-9_]} $name _]_clock"
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "macro clock %s: %d pins on %s through %s" $name [llength $pins] [$best getName] $buffer_name]
  }
}

# A register that divides the clock is a sink of the tree like any other, so
# its divided clock would come a whole tree late. It is fed from the clock
# port's net beside the root buffer, through a buffer of its own placed next
# to it. Hung on the root buffer's long net, its clock pin had 103 ps of slew
# at TT, against the limit of 60.
proc drive_from_source {clock_port patterns buffer_cell} {
  set block [ord::get_db_block]
  set source [[$block findBTerm $clock_port] getNet]
  foreach inst [$block getInsts] {
    if {![matches_any [$inst getName] $patterns]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $source
    lassign [instance_centre $inst] x y
    set name "[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_clock"
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [list [sta::db_to_sta_pin $clock_pin]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name $name]
    set_dont_touch $buffer
    set_dont_touch [get_nets [[$clock_pin getNet] getName]]
    puts "[$inst getName] clocked from [$source getName] through [get_full_name $buffer]"
  }
}

# The divided clock's own cells are the strongest of their kind, which takes
# about 100 ps off its latency at the slow corner.
proc strengthen_divider {patterns flop_cell inverter_cell} {
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![matches_any [$inst getName] $patterns]} {
      continue
    }
    $inst swapMaster [$db findMaster $flop_cell]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {[$load isInputSignal] && [string match INV* [[$load_inst getMaster] getName]]} {
          $load_inst swapMaster [$db findMaster $inverter_cell]
        }
      }
    }
  }
}

# The clock mux's inputs from the divider and from test_mode come through
# inverters of the netlist's own. The select is constant in every mode, so no
# repair sizes its inverter, and when the clock tree's repair moved the mux
# 77 um away that inverter reached 360 ps of slew. The mux's inverting
# drivers take the divider's inverter cell and are dont_touch.
proc strengthen_mux_drivers {pattern inverter_cell} {
  set db [ord::get_db]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getFirstOutput] eq "NULL"} {
        continue
      }
      set driver [[[$iterm getNet] getFirstOutput] getInst]
      if {[string match INV* [[$driver getMaster] getName]]} {
        $driver swapMaster [$db findMaster $inverter_cell]
        $driver setDoNotTouch 1
        puts "[$inst getName]/[[$iterm getMTerm] getName] driven by [$driver getName] ($inverter_cell)"
      }
    }
  }
}

# The divider's output also starts the next hop of its scan chain. Hold repair
# leaves clock nets alone, so the shift input gets a buffer of its own, which
# puts that hop on a data net that the repair can pad.
proc isolate_scan_hops {patterns buffer_cell} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![matches_any [$inst getName] $patterns]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
          lappend loads [sta::db_to_sta_pin $load]
        }
      }
      if {[llength $loads] > 0} {
        set name "[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_scan"
        insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name $name -net_name ${name}_net
        puts "scan hop from [$inst getName] buffered by $name"
      }
    }
  }
}

proc driver_input_net {driver} {
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The nets between the ports and their buffers are kept as they are, so that
# timing repair neither takes a port buffer out nor hangs logic on a port
# beside it: setup repair at the partition's tree stage once left rsp_first
# driving a gate and a new buffer, which sign-off's port-buffer check failed.
# The port buffers may still be sized. Clock ports are left to the tree.
proc keep_port_nets {} {
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} {
      continue
    }
    $net setDoNotTouch 1
    incr kept
  }
  puts "port nets kept: $kept"
}

# buffer_ports leaves out inputs under case analysis, such as scan_en in the
# functional mode, so those get their buffer here.
proc buffer_port {name buffer_cell} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [lmap iterm [$net getITerms] {sta::db_to_sta_pin $iterm}]
  insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name ${name}_port -net_name ${name}_port
}

# A mode's constraints are read over the last mode's. A case analysis stays
# until it is unset, and the shift mode sets none on scan_en, so it is unset
# first: left in place, it kept every scan-enable path untimed.
proc read_mode_constraints {sdc mode} {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
  }
  set ::CFE_MODE $mode
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

# The functional constraints hold scan_en at 0, which leaves its own paths
# untimed and its slews unrepaired, so both are repaired once more under the
# shift mode's constraints.
proc repair_shift_hold {sdc margin {estimate placement}} {
  read_mode_constraints $sdc shift
  estimate_parasitics -$estimate
  report_corner_slack $::env(CORNERS)
  repair_design
  puts "shift hold buffers: [repair_hold $margin]"
  read_mode_constraints $sdc func
}

proc count_instances {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# REPORTS
proc count_markers {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc report_corner_slack {corners} {
  foreach corner $corners {
    puts [format "corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
}

proc write_timing_reports {directory corners} {
  file mkdir $directory
  foreach corner $corners {
    report_checks -path_delay max -scenes $corner -sort_by_slack -group_path_count 20 \
      -endpoint_path_count 1 -fields {slew capacitance fanout} > $directory/setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -sort_by_slack -group_path_count 20 \
      -endpoint_path_count 1 -fields {slew capacitance fanout} > $directory/hold_$corner.rpt
    report_clock_skew -scenes $corner > $directory/skew_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $directory/limits.rpt
  report_design_area > $directory/area.rpt
  report_corner_slack $corners
}
