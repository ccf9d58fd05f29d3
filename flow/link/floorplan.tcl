source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

read_libraries SS
read_verilog $::env(NETLIST)
link_design cfe_link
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

proc on_sites {x} {
  global core_left site_width
  return [expr {$core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width}]
}

# RECEIVE REGFILES
# Four lanes stacked on the west edge from the south up, mirrored so that the
# pins on the macro's left edge face the receive logic.
set regfiles [block_instances fakeregfile_128x64]
set macro_bottom [on_track_grid $core_bottom M4]
set y $macro_bottom
foreach inst $regfiles {
  place_block $inst $core_left $y MY
  set regfile_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  set y [expr {$y + $regfile_height}]
}
set regfile_right [expr {$core_left + [ord::dbu_to_microns [[[lindex $regfiles 0] getMaster] getWidth]]}]

# RETRY BANKS
# Bank 1 stands mirrored at the centre and bank 0 unmirrored on the east edge,
# so both pin edges face the transmit logic between them.
set bank0 [block_instance fakeram_256x128 [lindex $::env(RETRY_BANK_NAMES) 0]]
set bank1 [block_instance fakeram_256x128 [lindex $::env(RETRY_BANK_NAMES) 1]]
set bank_width [ord::dbu_to_microns [[$bank0 getMaster] getWidth]]
set bank0_left [on_sites [expr {$core_right - $bank_width}]]
set bank1_left [on_sites [expr {($core_left + $core_right - $bank_width) / 2}]]
place_block $bank0 $bank0_left $macro_bottom R0
place_block $bank1 $bank1_left $macro_bottom MY

foreach inst [concat $regfiles $bank0 $bank1] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  reserve_pin_strip $inst $::env(PIN_STRIP_WIDTH)
}
require_legal_macros

# TAPS
# The halo cuts the rows around each macro and keeps cells off its edges.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# PINS
# PHY words leave the south edge between the macros: receive under the receive
# logic, transmit under the transmit logic. The top's ports sit on the north
# edge, dispatch on the west half, then the control and test ports, and the
# responses to the east.
set halo $::env(MACRO_HALO_X)
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

set rx_ports [get_ports phy_rx_data*]
set tx_ports [get_ports phy_tx_data*]
set_io_pin_constraint -pin_names $rx_ports -region \
  bottom:[expr {$regfile_right + $halo}]-[expr {$bank1_left - $halo}]
set_io_pin_constraint -pin_names $tx_ports -region \
  bottom:[expr {$bank1_left + $bank_width + $halo}]-[expr {$bank0_left - $halo}]

set dispatch_ports [get_ports {dsp_*}]
set response_ports [get_ports {rsp_*}]
set other_ports [get_ports {clk_core rst_core_n cfg_* sts_* scan_* test_mode}]
set margin $::env(PIN_CORNER_MARGIN)
set dispatch_end [expr {$die_width / 2}]
set east_share [expr {double([llength $other_ports]) / ([llength $other_ports] + [llength $response_ports])}]
set other_end [expr {$dispatch_end + ($die_width / 2 - $margin) * $east_share}]
set_io_pin_constraint -pin_names $dispatch_ports -region top:$margin-$dispatch_end
set_io_pin_constraint -pin_names $other_ports -region top:$dispatch_end-$other_end
set_io_pin_constraint -pin_names $response_ports -region top:$other_end-[expr {$die_width - $margin}]

foreach bus {phy_rx_data phy_tx_data dsp_data dsp_hdr rsp_data rsp_hdr} {
  set_io_pin_constraint -group -order -pin_names [bus_in_order $bus]
}
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) \
  -corner_avoidance $margin

# SCAN FLOPS
swap_scan_flops $::env(SCAN_MAP)

report_design_area
save_stage $::env(STAGE_DIR) cfe_link
