source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

load_stage $::env(INPUT_DIR) cfe_top SS

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

source $::env(FLOW_DIR)/top/grid.tcl

pdngen
require_connected_supplies 0

save_stage $::env(STAGE_DIR) cfe_top
