source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

read_libraries SS
read_verilog $::env(NETLIST)
link_design cfe_top
read_constraints $::env(SDC)

# DIE AND ROWS
initialize_floorplan -site $::env(PLACE_SITE) \
  -rows $::env(CORE_ROWS) -sites $::env(CORE_SITES) -core_space $::env(CORE_SPACE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# PARTITIONS
# The four links stand in a row on the south edge, each above its PHY pins,
# with the side margins and the channels between them as planned. A few rows
# stay below them for the PHY wires. Their left edges lie on the sites and on
# the vertical pin layer's tracks, so that their pins meet the top's tracks.
proc common_multiple {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set rest [expr {$x % $y}]
    set x $y
    set y $rest
  }
  return [expr {$a / $x * $b}]
}
set track_pitch [[[ord::get_db_tech] findLayer $::env(PIN_LAYER_VERTICAL)] getPitch]
set grid [ord::dbu_to_microns [common_multiple [[[lindex [$block getRows] 0] getSite] getWidth] $track_pitch]]

set partitions {}
set partition_bottom [expr {$core_bottom + $::env(PARTITION_LIFT)}]
set first_left [expr {ceil(($core_left + $::env(PARTITION_MARGIN)) / $grid - 1e-6) * $grid}]
foreach name $::env(PARTITION_NAMES) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: partition $name not found"
    exit 1
  }
  lappend partitions $inst
}
set partition_width [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [ord::dbu_to_microns [[[lindex $partitions 0] getMaster] getHeight]]
set pitch [expr {floor(($partition_width + $::env(PARTITION_GAP)) / $grid + 1e-6) * $grid}]
foreach inst $partitions {
  place_block $inst [expr {$first_left + [lsearch $partitions $inst] * $pitch}] $partition_bottom R0
}
set partition_top [expr {$partition_bottom + $partition_height}]

# PROFILE REPLICAS
# Replica A stands in the west margin beside link 0 and replica B in the east
# margin beside link 3, flush with the die and level with the partitions'
# top, so that no macro cuts the strip's horizontal tracks. Their pins face
# the partitions.
set replica_a [block_instance fakeram_256x64 [lindex $::env(PROFILE_NAMES) 0]]
set replica_b [block_instance fakeram_256x64 [lindex $::env(PROFILE_NAMES) 1]]
set replica_width [ord::dbu_to_microns [[$replica_a getMaster] getWidth]]
set replica_height [ord::dbu_to_microns [[$replica_a getMaster] getHeight]]
set replica_bottom [on_track_grid [expr {$partition_top - $replica_height}] M4 down]
place_block $replica_a $core_left $replica_bottom MY
place_block $replica_b [expr {$core_right - ceil($replica_width / $site_width) * $site_width}] $replica_bottom R0

foreach inst [concat $partitions $replica_a $replica_b] {
  set box [$inst getBBox]
  puts [format "macro %-36s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
require_legal_macros

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# TABLE-UPDATE STAGES
# The first stage sits in the channel between links 0 and 1, the second in the
# channel between links 2 and 3, away from the crossbar in the strip. Each is
# held to the channel's upper end, level with the bus pins on the west and
# east edges: anywhere in the channel, a flop could stand 160 um below them.
foreach stage $::env(TU_STAGE_NAMES) pair {{0 1} {2 3}} {
  set west [[lindex $partitions [lindex $pair 0]] getBBox]
  set east [[lindex $partitions [lindex $pair 1]] getBBox]
  set region [odb::dbRegion_create $block tu_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$west xMax] [expr {[$west yMax] - [microns $::env(TU_STAGE_HEIGHT)]}] [$east xMin] [$west yMax]
  set group [odb::dbGroup_create $region tu_$stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "*tu_pipe.$stage*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "region tu_$stage: $members flops"
  if {$members == 0} {
    puts "ERROR: no flops of the table-update stage $stage"
    exit 1
  }
}

# PINS
# The PHY pins stand straight below the partitions' own PHY pins. Each engine
# group's ports take their quarter of the north edge, the register port and
# the test ports its centre, and the table-update bus the strip's height on the
# west and east edges.
set phy_pins 0
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match phy_* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set port [lindex [[$iterm getNet] getBTerms] 0]
    if {$port eq "" || $port eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    place_pin -pin_name [$port getName] -layer $::env(PIN_LAYER_VERTICAL) \
      -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] $core_bottom] \
      -force_to_die_boundary
    incr phy_pins
  }
}
if {$phy_pins != [llength [get_ports phy*]]} {
  puts "ERROR: $phy_pins of [llength [get_ports phy*]] PHY ports reach a partition pin directly"
  exit 1
}

set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set quarter [expr {$die_width / 4}]
set centre [expr {$die_width / 2}]
set half_centre $::env(CENTRE_PORTS_HALF_WIDTH)
set margin $::env(PIN_CORNER_MARGIN)
set_io_pin_constraint -pin_names [get_ports eg0_*] -region top:$margin-$quarter
set_io_pin_constraint -pin_names [get_ports eg1_*] -region top:$quarter-[expr {$centre - $half_centre}]
set_io_pin_constraint -pin_names [get_ports eg2_*] -region top:[expr {$centre + $half_centre}]-[expr {3 * $quarter}]
set_io_pin_constraint -pin_names [get_ports eg3_*] -region top:[expr {3 * $quarter}]-[expr {$die_width - $margin}]
set_io_pin_constraint -pin_names [get_ports {s_axi_* cfg_clk clk_core rst_* scan_* test_mode}] \
  -region top:[expr {$centre - $half_centre}]-[expr {$centre + $half_centre}]
set strip_bottom [expr {$partition_top + $margin}]
set_io_pin_constraint -pin_names [get_ports tu_in_data*] -region left:$strip_bottom-[expr {$die_height - $margin}]
set_io_pin_constraint -pin_names [get_ports tu_out_data*] -region right:$strip_bottom-[expr {$die_height - $margin}]
foreach bus {tu_in_data tu_out_data} {
  set_io_pin_constraint -group -order -pin_names [bus_in_order $bus]
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance $margin

# SCAN FLOPS
# Plain flops become their scan twins as in the partition. The register
# port's two opening flops take rst_cfg_n at an asynchronous reset or set,
# which no scan flop has: registers whose names match SCAN_PLAIN stay plain
# and outside the chains, and any other register without a twin stops the
# stage. The partition's floorplan keeps the shared procedure, which allows
# no plain register.
proc swap_top_scan_flops {prefix_map plain_patterns} {
  set db [ord::get_db]
  set enable [port_net scan_en]
  set swapped 0
  set kept {}
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* $name]} {
      continue
    }
    if {[$master findMTerm SI] ne "NULL"} {
      continue
    }
    set plain 1
    foreach {prefix scan} $prefix_map {
      if {[string first $prefix $name] == 0} {
        set scan_master [$db findMaster $scan[string range $name [string length $prefix] end]]
        if {$scan_master eq "NULL"} {
          puts "ERROR: no scan cell for $name"
          exit 1
        }
        set scan_inst [replace_master $inst $scan_master]
        [$scan_inst findITerm SE] connect $enable
        incr swapped
        set plain 0
        break
      }
    }
    if {$plain} {
      set listed 0
      foreach pattern $plain_patterns {
        if {[string match $pattern [$inst getName]]} {
          set listed 1
        }
      }
      if {$listed} {
        lappend kept "[$inst getName] ($name)"
      } else {
        puts "no scan twin for [$inst getName] ($name)"
        incr missing
      }
    }
  }
  puts "scan flops: $swapped swapped, [llength [scan_flops]] in all"
  puts "plain registers as listed: [llength $kept]"
  foreach line $kept {
    puts "  $line"
  }
  if {$missing > 0} {
    puts "ERROR: $missing registers are left without scan"
    exit 1
  }
  if {[llength $kept] != [llength $plain_patterns]} {
    puts "ERROR: [llength $plain_patterns] plain registers listed, [llength $kept] found"
    exit 1
  }
}

swap_top_scan_flops $::env(SCAN_MAP) $::env(SCAN_PLAIN)

report_design_area
save_stage $::env(STAGE_DIR) cfe_top
