# =============================================================================
# geometry.tcl
# Die, strips and tile array of the top level
# =============================================================================

# All sizes in um. The die is set by the tile array with its channels, the
# three strips and the core margin, then stretched to the aspect ratio: a die
# too narrow widens the west and east strips, a die too flat deepens the south
# strip. The channels are aimed half a micron under their limit, so that a
# tile snapped onto the tracks still keeps within it.
proc top_geometry {} {
    set master [[ord::get_db] findMaster psd_tile]
    if {$master eq "NULL"} { error "top_geometry: no master psd_tile is loaded" }
    set units  [[ord::get_db_tech] getDbUnitsPerMicron]
    set tile_w [expr {double([$master getWidth]) / $units}]
    set tile_h [expr {double([$master getHeight]) / $units}]

    set site_w  0.054
    set row_h   0.27
    set limit   $::env(PSD_CHANNEL)
    set channel [expr {$limit - 0.5}]
    set margin  $::env(PSD_CORE_MARGIN)
    set aspect  $::env(PSD_ASPECT)
    set west    $::env(PSD_WEST_STRIP)
    set east    $::env(PSD_EAST_STRIP)
    set south   $::env(PSD_SOUTH_STRIP)

    # Tile pitches on the 48 nm grid of the M4 and M5 tracks, so that putting
    # the tiles on the tracks moves every column, and every row placed R0,
    # by the same amount, and the grid's pitches divide the tile pitch
    set track   0.048
    set pitch_x [expr {floor(($tile_w + $channel) / $track + 1e-6) * $track}]
    set pitch_y [expr {floor(($tile_h + $channel) / $track + 1e-6) * $track}]
    set array_w [expr {3 * $pitch_x + $tile_w}]
    set array_h [expr {3 * $pitch_y + $tile_h}]
    set gap_x   [expr {$pitch_x - $tile_w}]
    set gap_y   [expr {$pitch_y - $tile_h}]

    # core from the array, strips and outer channels
    set core_w [expr {$west + $gap_x + $array_w + $gap_x + $east}]
    set core_h [expr {$south + $gap_y + $array_h + $gap_y}]
    set core_w [expr {ceil($core_w / $site_w - 1e-6) * $site_w}]
    set core_h [expr {ceil($core_h / $row_h - 1e-6) * $row_h}]

    # stretch to the aspect ratio of the die
    set die_w [expr {$core_w + 2 * $margin}]
    set die_h [expr {$core_h + 2 * $margin}]
    if {$die_w < $aspect * $die_h} {
        set wide [expr {ceil(($aspect * $die_h - 2 * $margin) / $site_w - 1e-6) * $site_w}]
        set extra [expr {$wide - $core_w}]
        set share [expr {$extra * $west / ($west + $east)}]
        set west  [expr {$west + $share}]
        set east  [expr {$east + $extra - $share}]
        set core_w $wide
    } else {
        set high [expr {ceil(($die_w / $aspect - 2 * $margin) / $row_h - 1e-6) * $row_h}]
        set south [expr {$south + $high - $core_h}]
        set core_h $high
    }
    set die_w [expr {$core_w + 2 * $margin}]
    set die_h [expr {$core_h + 2 * $margin}]

    # array origin on the site and row grid
    set array_x [expr {$margin + round(($west + $gap_x) / $site_w) * $site_w}]
    set array_y [expr {$margin + round(($south + $gap_y) / $row_h) * $row_h}]

    return [dict create \
        tile_w $tile_w tile_h $tile_h pitch_x $pitch_x pitch_y $pitch_y \
        gap_x $gap_x gap_y $gap_y limit $limit \
        die [list 0 0 $die_w $die_h] \
        core [list $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]] \
        array_x $array_x array_y $array_y array_w $array_w array_h $array_h \
        west $west east $east south $south]
}

# Tile map, rows from south to north, columns from west to east
set tile_map {
    {10  8  2  0}
    {11 12  6  1}
    {14  9  3  4}
    {15 13  7  5}
}
