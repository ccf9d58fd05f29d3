source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

load_stage $::env(INPUT_DIR) cfe_top SS

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 feed the strip's cells. M6 and M7 cross
# the whole die and carry the supply down from M8 and M9, whose straps are the
# supply pins where the bumps' feed points lie.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
# Straps over 1 um wide need 1 um between them.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 25.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Closer cuts between M6 and M7, and between M8 and M9, break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The partitions' supply pins are their M5 straps, reached from the M6 straps
# that cross them. The profile memories' M4 bars take vias from M5.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cfe_link} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_.*} \
  -halo "$::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)" -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
require_connected_supplies 0

save_stage $::env(STAGE_DIR) cfe_top
