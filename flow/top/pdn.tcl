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
# it. The vertical channels hold two M5 straps of each net all the same, so
# that no rail runs more than about 3.5 um to a strap of its net. With one of
# each, a large clock buffer at the edge of a channel, 5 um from its strap,
# drew enough current along its rail to take the static drop to 1.4%.
#
# Every pitch divides the tile pitch (73.344 x 50.736 um), and the offsets
# are counted from the core's corner, so that each vertical channel holds the
# same M5 straps and an M9 pair at its middle, and each horizontal channel an
# M8 pair at its middle. The M8 stubs across a vertical channel tie the M5
# straps to the M9 pair every 16.9 um. Another M9 pair crosses the middle of
# each tile, where the drop analysis feeds the tile's current into its straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54   -offset 0 -followpins

# The second strap of each net is needed only in the vertical channels, so it
# repeats at the tile pitch. At 9.168 um it also crossed every horizontal
# channel, where its stacks to the rails took about a tenth of the horizontal
# tracks in each column that it stood in.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch 9.168  -offset 1.302
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 6.252 -pitch 73.344 -offset 26.922 \
    -starts_with POWER

add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch 16.912 -offset 1.546
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch 18.336 -offset 10.568

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stack from an M5 strap fills the whole crossing with the 1.6 um M8 strap
# unless its rows are limited, and its M6 pad then breaks the 640 nm limit on
# the height of M6. Eight rows on a 78 nm pitch give a 600 nm pad, with the
# 45 nm spacing that V6 and V7 need.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.114 0.078} -max_rows 8

add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# -----------------------------------------------------------------------------
# Tiles: M6 pins reached from the M9 straps
# -----------------------------------------------------------------------------
# The tile straps and the M8 straps both run east-west, so the stacks land on
# the M9 straps where these cross a tile strap.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells psd_tile \
    -halo {1.0 1.0 1.0 1.0}

# The kit's via rule for 0.288 um M6 straps cuts V6 as 288 nm bars, which
# pdngen sets 34 nm apart, and four columns of them made a 1.25 um M7 pad.
# Square cuts in six columns keep the M7 pad at 602 nm, under the 640 nm limit
# on the width of M7, and give each stack 18 cuts on V6 and V7.
add_pdn_connect -grid tiles -layers {M6 M9} -max_columns 6 -cut_pitch {0.114 0.114} \
    -dont_use_vias M7_M6widePWR1p152
