# =============================================================================
# floorplan.tcl
# Die and core of the state tile
# =============================================================================

# The floorplan step repairs timing before any other step bars cells
set_dont_use $::env(DONT_USE_CELLS)

# The core is sized for the netlist as it stands after the scan swap, so each
# flip-flop counts at the area of its scan twin.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavor]} {
        set master [$db findMaster SDFHx${size}_$flavor]
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core on the row and site grid
foreach lib [$db getLibs] {
    foreach candidate [$lib getSites] {
        if {[$candidate getName] eq $::env(PLACE_SITE)} { set site $candidate }
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set margin      $::env(CORE_MARGIN)

# The outline is the specification's, sized for the netlist. Its check is
# made by rows.tcl on the cells and taps after the scan swap; the figure here
# counts each flip-flop at its scan twin's area and no taps.
lassign $::env(TILE_OUTLINE) die_width die_height
set rows        [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
set sites       [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
puts [format "Tile floorplan: cells %.2f um2, core %.3f x %.3f um (%d sites, %d rows), die %.3f x %.3f um, utilization %.1f%% before taps" \
    $cell_area $core_width $core_height $sites $rows $die_width $die_height $utilization]

# The flow takes the die and core from these in place of its utilization
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)
