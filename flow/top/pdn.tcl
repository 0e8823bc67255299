# =============================================================================
# pdn.tcl
# Power grid of the top level
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid: rails, M5 straps in the strips and channels, M8 and M9 mesh
# -----------------------------------------------------------------------------
# Each M5 strap takes a via stack down to every rail, and these stacks cut the
# horizontal capacity of the channels where the shuffle needs nine tenths of
# it. A vertical channel therefore holds one M5 strap of each net, 2.7 um apart
# so that no routing cell holds both, near its middle so that no rail runs
# more than about 6 um to its strap.
#
# Every pitch divides the tile pitch (73.344 x 50.736 um), and the offsets
# are counted from the core's corner, so that each vertical channel holds the
# same M5 pair and an M9 pair at its middle, and each horizontal channel an
# M8 pair at its middle. The M8 stubs across a vertical channel tie both M5
# straps to the M9 pair every 16.9 um. Another M9 pair crosses the middle of
# each tile, where the drop analysis feeds the tile's current into its straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 9.168  -offset 1.302
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 16.912 -offset 1.546
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 18.336 -offset 10.568

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# pdngen's default via arrays above M5 break the cut spacing rules of the kit:
# a wider cut pitch is given to every connection from M5 up.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Tiles: M6 pins reached from the M9 straps
# -----------------------------------------------------------------------------
# The tile straps and the M8 straps both run east-west, so the stacks land on
# the M9 straps where these cross a tile strap. Four columns of cuts keep the
# M7 and M8 pads small, which leaves the M7 tracks over the tile to the signals.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells psd_tile \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M9} -max_columns 4 -cut_pitch {0.114 0.114}
