# MODE AND VARIANT
# CFE_MODE (Tcl or environment) picks the mode, else signoff's SIGNOFF_MODE,
# else func. CFE_PORT_DRIVERS=0 leaves out the input drivers.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::env(CFE_MODE)]} { set mode $::env(CFE_MODE) }
if {[info exists ::CFE_MODE]} { set mode $::CFE_MODE }
if {$mode ni {func capture shift}} { error "unknown mode $mode" }

set port_drivers 1
if {[info exists ::env(CFE_PORT_DRIVERS)]} { set port_drivers $::env(CFE_PORT_DRIVERS) }
if {[info exists ::CFE_PORT_DRIVERS]} { set port_drivers $::CFE_PORT_DRIVERS }

# CLK_CORE
# CFE_PERIOD_PS (Tcl or environment) sets the functional period of a faster
# grade. Capture and shift run clk_core as the 100 MHz scan clock.
if {$mode eq "func"} {
  set period 980
  if {[info exists ::env(CFE_PERIOD_PS)]} { set period $::env(CFE_PERIOD_PS) }
  if {[info exists ::CFE_PERIOD_PS]} { set period $::CFE_PERIOD_PS }
} else {
  set period 10000
}
create_clock -name clk_core -period $period [get_ports clk_core]

# CLK_CFG
# The query finds the test bypass mux's cell under hierarchical and flattened
# names alike.
set cfg_mux [get_cells -hierarchical -filter {full_name =~ *u_cfg_clk_mux*u_cell} *]
set cfg_mux_out [get_pins -of_objects $cfg_mux -filter {direction == output}]
if {$mode eq "func"} {
  # The divide-by-two flop reaches the register port's domain through the
  # mux, so the divided clock is defined on the mux output.
  create_generated_clock -name clk_cfg -source [get_ports clk_core] -divide_by 2 $cfg_mux_out
  set cfg_master clk_cfg
  set cfg_period [expr {2 * $period}]
} else {
  set cfg_master clk_core
  set cfg_period $period
}
# cfg_clk carries the register port's clock out, and s_axi_* is timed against
# it at the pin.
create_generated_clock -name clk_cfg_fwd -source $cfg_mux_out -master_clock $cfg_master \
  -divide_by 1 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# test_mode is static: low in func, high in capture and shift, where it puts
# clk_core on the clk_cfg domain and opens every clock gate.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
# scan_en is held low in func and capture; shift leaves it free so that its
# own paths to the scan flops are timed.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# LOADS AND DRIVERS
set_load 10 [all_outputs]
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The profile SRAM has a typical view only, so it gets 10%.
set memories [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# ASYNCHRONOUS RESETS
# Both resets go straight into two-flop synchronizers. Their delay is bounded
# to one core period, and hold is not checked on an asynchronous pin.
set resets [get_ports {rst_core_n rst_cfg_n}]
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# PORT BUDGETS
# Shares of the period taken outside the top. The scan clock gives every port
# the plain share.
if {$mode eq "func"} {
  set phy_share 0.40
  set group_share 0.50
  set tu_share 0.55
  set axi_share 0.45
} else {
  set phy_share 0.30
  set group_share 0.30
  set tu_share 0.30
  set axi_share 0.30
}
set rest_share 0.30

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# PHY
set phy_inputs [get_ports -filter {direction == input} phy*]
set phy_outputs [get_ports -filter {direction == output} phy*]
set_input_delay {*}$outside -max [expr {$phy_share * $period}] $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max [expr {$phy_share * $period}] $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# ENGINE GROUPS
set group_inputs [get_ports -filter {direction == input} eg*]
set group_outputs [get_ports -filter {direction == output} eg*]
set_input_delay {*}$outside -max [expr {$group_share * $period}] $group_inputs
set_input_delay {*}$outside -min 0 $group_inputs
set_output_delay {*}$outside -max [expr {$group_share * $period}] $group_outputs
set_output_delay {*}$outside -min 0 $group_outputs

# TABLE-UPDATE BUS
set tu_inputs [get_ports tu_in_data*]
set tu_outputs [get_ports tu_out_data*]
set_input_delay {*}$outside -max [expr {$tu_share * $period}] $tu_inputs
set_input_delay {*}$outside -min 0 $tu_inputs
set_output_delay {*}$outside -max [expr {$tu_share * $period}] $tu_outputs
set_output_delay {*}$outside -min 0 $tu_outputs

# TEST
set rest_inputs [get_ports {scan_en test_mode scan_in*}]
set rest_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {$rest_share * $period}] $rest_inputs
set_input_delay {*}$outside -min 0 $rest_inputs
set_output_delay {*}$outside -max [expr {$rest_share * $period}] $rest_outputs
set_output_delay {*}$outside -min 0 $rest_outputs

# RESET PINS
# The plain share gives the resets' launch a clock, so the flow sees their
# synchronizer inputs constrained; the maximum delay above still bounds them.
set_input_delay {*}$outside -max [expr {$rest_share * $period}] $resets
set_input_delay {*}$outside -min 0 $resets

# REGISTER PORT
# The host's AXI master runs on cfg_clk, so the budget counts from that pin.
set axi_inputs [get_ports -filter {direction == input} s_axi_*]
set axi_outputs [get_ports -filter {direction == output} s_axi_*]
set axi_outside [at_mean_arrival clk_cfg_fwd]
set_input_delay {*}$axi_outside -max [expr {$axi_share * $cfg_period}] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max [expr {$axi_share * $cfg_period}] $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs
