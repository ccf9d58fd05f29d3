# The top's power grid, drawn by the grid stage (pdn.tcl) and again, with
# the pair under the partitions, after routing (regrid.tcl).

# CORE GRID
# Rails on M1 and M2 and straps on M5 feed the top's cells. M6 to M9 cross the
# whole die, and M8 and M9 bring the partitions' current from the bumps, whose
# feed points lie on the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Sign-off puts a partition's current into the middle of each of its M5 pins,
# all on one line (y = 88.02). One M6 pair and one M8 pair straddle that line,
# so the current climbs through stacked vias instead of running along the
# straps. The M7 straps stand beside every second pin pair here, and beside
# every pair over the partitions (below).
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 4.668 -starts_with POWER
# The eight rows under the partitions get an M6 pair of their own, because the
# pitch that meets the line leaves none there and their rails would run to
# the channels.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -starts_with GROUND -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 0.984 -starts_with GROUND
# The eight rows under the partitions get an M8 pair of their own in the
# stage after routing (STRIP_M8_PAIR, flow/top/regrid.tcl), 0.8 um wide and
# 0.5 um apart (the spacing that the kit asks of that width), so that the M7
# straps of both nets reach M8 there. With the core's first 2 um pair in its
# place, only VDD's M8 lies in those rows: pdngen reports an M7 channel
# without VSS under all four partitions (PDN-0178), and VSS current runs
# along the M6 strap to the channels between them (run 017: 2.11% at the
# bottom row under link 0). The core's pairs then start one pitch higher, so
# that the pair on the partitions' pin line stays where it was.
if {[info exists ::env(STRIP_M8_PAIR)] && $::env(STRIP_M8_PAIR)} {
  add_pdn_stripe -grid core -layer M8 -width 0.8 -spacing 0.5 -pitch 6.0 -offset 0.44 -starts_with GROUND -number_of_straps 1
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 6.36 -starts_with POWER
} else {
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 0.36 -starts_with POWER
}

# VDD straps on M9 at x = 11.6 + 10k lie under the VDD bumps, and the VSS
# straps between them under the VSS bumps, which stand 25 um to the side.
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 4.44 -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Closer cuts between M6 and M7, and between M8 and M9, break the via spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# The partitions' supply pins are their M5 straps, in pairs every 5.4 um,
# reached from the M6 straps that cross them. Over a partition its own M7
# straps replace the core's, one pair beside each pin pair, so that no pin's
# current runs along M6 to the next M7 strap.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {cfe_link} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.224 -pitch 5.4 -offset 0.552 -starts_with GROUND
add_pdn_connect -grid partitions -layers {M5 M6}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_.*} \
  -halo "$::env(MACRO_HALO_X) $::env(MACRO_HALO_Y)" -grid_over_boundary
add_pdn_connect -grid memories -layers {M4 M5}

