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
# Every pitch divides the tile pitch, and the straps are centred on the
# middles of the channels between the placed tiles, so that each vertical
# channel holds the same M5 straps and an M9 pair at its middle, and each
# horizontal channel an M8 pair at its middle. The M8 stubs across a vertical
# channel tie the M5 straps to the M9 pair. Three more M9 pairs cross each
# tile, one at its middle, where the drop analysis feeds the tile's current
# into its straps.
source $::env(PSD_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $units}]
set core_y [expr {double([$core yMin]) / $units}]

# Tile corners by column and by row, from the tiles placed R0
set column_x {}
set row_y {}
foreach row $tile_map row_index {0 1 2 3} {
    foreach state $row column_index {0 1 2 3} {
        set box [[$block findInst [format u_tile_%02d $state]] getBBox]
        dict lappend column_x $column_index [expr {double([$box xMin]) / $units}]
        dict lappend row_y $row_index [expr {double([$box yMin]) / $units}]
        set tile_w [expr {double([$box dx]) / $units}]
        set tile_h [expr {double([$box dy]) / $units}]
    }
}
set x0 [lindex [dict get $column_x 0] 0]
set x3 [lindex [dict get $column_x 3] 0]
set y1 [lindex [dict get $row_y 1] 0]
set y3 [lindex [dict get $row_y 3] 0]
set pitch_x [expr {round(($x3 - $x0) / 3.0 * $units) / double($units)}]
set pitch_y [expr {round(($y3 - $y1) / 2.0 * $units) / double($units)}]

# Middles of a vertical and a horizontal channel, from the core's corner
set vertical_middle   [expr {$x0 + $pitch_x - ($pitch_x - $tile_w) / 2.0 - $core_x}]
set horizontal_middle [expr {$y1 + $pitch_y - ($pitch_y - $tile_h) / 2.0 - $core_y}]

proc strap_offset {centre pitch} {
    set offset [expr {fmod($centre, $pitch)}]
    format %.3f [expr {$offset < 0 ? $offset + $pitch : $offset}]
}

set m5_pitch [format %.3f [expr {$pitch_x / 8.0}]]
set m8_pitch [format %.3f [expr {$pitch_y / 3.0}]]
set m9_pitch [format %.3f [expr {$pitch_x / 4.0}]]
foreach {name value} [list M5 $m5_pitch M8 $m8_pitch M9 $m9_pitch] divisor {8 3 4} \
        pitch [list $pitch_x $pitch_y $pitch_x] {
    if {abs($value * $divisor - $pitch) > 1e-4} {
        error "pdn: the $name pitch $value um does not divide the tile pitch $pitch um"
    }
}
puts [format "pdn: tile pitch %.3f x %.3f um, channel middles %.3f and %.3f um; M5 %s, M8 %s, M9 %s um" \
    $pitch_x $pitch_y $vertical_middle $horizontal_middle $m5_pitch $m8_pitch $m9_pitch]

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54   -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54   -offset 0 -followpins

# The second strap of each net is needed only in the vertical channels, so it
# repeats at the tile pitch. At an eighth of the pitch it also crossed every
# horizontal channel, where its stacks to the rails took about a tenth of the
# horizontal tracks in each column that it stood in.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 2.484 -pitch $m5_pitch \
    -offset [strap_offset [expr {$vertical_middle - 1.35}] $m5_pitch]
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 6.252 -pitch [format %.3f $pitch_x] \
    -offset [strap_offset [expr {$vertical_middle - 3.234}] $pitch_x] -starts_with POWER

add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.0   -pitch $m8_pitch \
    -offset [strap_offset [expr {$horizontal_middle - 1.3}] $m8_pitch]
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.0   -pitch $m9_pitch \
    -offset [strap_offset [expr {$vertical_middle - 1.3}] $m9_pitch]

# Survivor inputs keep clear of the M9 pairs over the tiles
set pair_centres {}
for {set centre [expr {$core_x + [strap_offset [expr {$vertical_middle - 1.3}] $m9_pitch] + 1.3}]} \
        {$centre < double([$core xMax]) / $units} {set centre [expr {$centre + $m9_pitch}]} {
    lappend pair_centres $centre
}
set closest 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "psd_tile"} continue
    foreach iterm [$inst getITerms] {
        if {![string match pred_survivor_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        foreach centre $pair_centres { set closest [expr {min($closest, abs($x - $centre))}] }
    }
}
puts [format "pdn: survivor inputs at least %.2f um from the middle of an M9 pair" $closest]
if {$closest < 2.3} { error "pdn: a survivor input lies under an M9 pair" }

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
# Square cuts keep the M7 pad under the 640 nm limit on the width of M7. Each
# stack's pad takes the M7 tracks beneath it over the tile, where the global
# route overflowed: two columns (6 cuts on V6 and V7) left 9 tracks over after
# repair, where six left 20 and four 18 (runs 147, 149 and 150).
add_pdn_connect -grid tiles -layers {M6 M9} -max_columns 2 -cut_pitch {0.114 0.114} \
    -dont_use_vias M7_M6widePWR1p152
