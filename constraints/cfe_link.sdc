# MODE AND VARIANT
# CFE_MODE (Tcl or environment) picks the mode, else signoff's SIGNOFF_MODE,
# else func. CFE_PORT_DRIVERS=0 leaves out the input drivers, for the timing
# views of the hardened partition.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {[info exists ::env(CFE_MODE)]} { set mode $::env(CFE_MODE) }
if {[info exists ::CFE_MODE]} { set mode $::CFE_MODE }
if {$mode ni {func capture shift}} { error "unknown mode $mode" }

set port_drivers 1
if {[info exists ::env(CFE_PORT_DRIVERS)]} { set port_drivers $::env(CFE_PORT_DRIVERS) }
if {[info exists ::CFE_PORT_DRIVERS]} { set port_drivers $::CFE_PORT_DRIVERS }

# CLOCKS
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
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# TEST CONTROLS
# test_mode is static: low in func, high in capture and shift, where it opens
# every clock gate.
set_case_analysis [expr {$mode eq "func" ? 0 : 1}] [get_ports test_mode]
# scan_en is held low in func and capture; shift leaves it free so that its
# own paths to the scan flops are timed.
if {$mode ne "shift"} {
  set_case_analysis 0 [get_ports scan_en]
}

# LOADS AND DRIVERS
set_load 10 [all_outputs]
# Dispatch and response outputs cross the top's strip to the matcher and the
# crossbar, whose wires load them with about 25 fF, so their port buffers are
# sized for that.
set_load 25 [get_ports -filter {direction == output} {dsp_* rsp_*}]
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they get 10%.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# PORT BUDGETS
# Shares of the period taken outside the partition, derived in its sign-off
# configuration. The scan clock gives every port the plain share.
if {$mode eq "func"} {
  set phy_share 0.45
  set top_share 0.60
  set pending_share 0.78
} else {
  set phy_share 0.50
  set top_share 0.50
  set pending_share 0.50
}
set rest_share 0.50

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# PHY
set phy_inputs [get_ports phy_rx_data*]
set phy_outputs [get_ports phy_tx_data*]
set_input_delay {*}$outside -max [expr {$phy_share * $period}] $phy_inputs
set_input_delay {*}$outside -min 0 $phy_inputs
set_output_delay {*}$outside -max [expr {$phy_share * $period}] $phy_outputs
set_output_delay {*}$outside -min 0 $phy_outputs

# DISPATCH, RESPONSES, CONFIGURATION AND STATUS
set top_inputs [get_ports -filter {direction == input} {dsp_* rsp_* cfg_*}]
set top_outputs [get_ports -filter {direction == output} {dsp_* rsp_* sts_*}]
set_input_delay {*}$outside -max [expr {$top_share * $period}] $top_inputs
set_input_delay {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max [expr {$top_share * $period}] $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs
# The queue counts feed the top's matcher through about 500 ps of logic, so
# they leave the partition within a smaller share (see the sign-off
# configuration's port budgets).
set_output_delay {*}$outside -max [expr {$pending_share * $period}] [get_ports dsp_pending*]

# RESET AND TEST
set rest_inputs [get_ports {rst_core_n scan_en test_mode scan_in*}]
set rest_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max [expr {$rest_share * $period}] $rest_inputs
set_input_delay {*}$outside -min 0 $rest_inputs
set_output_delay {*}$outside -max [expr {$rest_share * $period}] $rest_outputs
set_output_delay {*}$outside -min 0 $rest_outputs
