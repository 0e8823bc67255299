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
# horizontal capacity of the channels by up to a third where the shuffle needs
# nine tenths of it. The straps therefore stand 5.4 um apart, VDD and VSS in
# turn, so that no routing cell holds two of them.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 5.28  -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 16.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 16.0 -offset 4.0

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
# the M9 straps where these cross a tile strap. Two columns of cuts keep the
# M7 and M8 pads small, which leaves the M7 tracks over the tile to the signals.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells psd_tile \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M9} -max_columns 2 -cut_pitch {0.114 0.114}
