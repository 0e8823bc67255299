# =============================================================================
# rows.tcl
# Start utilization of the tile's rows
# =============================================================================

# The core is sized so that the cells and tap cells, as they stand after the
# scan swap and the tap insertion, fill the target share of every row. This
# is the sizing rule's own measure, so it is also its check.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area 0.0
set tap_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + $area}]
    }
}

set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

set utilization [expr {100.0 * ($cell_area + $tap_area) / $row_area}]
puts [format "Tile rows: %d rows of %.2f um2, cells %.2f um2 and taps %.2f um2, utilization %.2f%%" \
    [llength [$block getRows]] $row_area $cell_area $tap_area $utilization]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
    error [format "utilization %.2f%% of the rows is off the target of %s%% by more than a point" $utilization $::env(CORE_UTILIZATION)]
}
