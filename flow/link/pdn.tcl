source $::env(FLOW_DIR)/common.tcl
set_thread_count $::env(THREADS)

load_stage $::env(INPUT_DIR) cfe_link SS

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps on M5 that are also the
# partition's supply pins, for the top to reach from M6. The straps end at the
# core, because the M5 signal pins on the north and south edges share their
# tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(STRAP_WIDTH) -spacing $::env(STRAP_SPACING) \
  -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# MACRO GRIDS
# The memories' supply pins are M4 bars across their width; the M5 straps
# over them take vias down to every bar.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_.* fakeregfile_.*} \
  -halo "$::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)" -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
require_connected_supplies 0

save_stage $::env(STAGE_DIR) cfe_link
