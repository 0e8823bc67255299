# =============================================================================
# rows.tcl
# Placement rows sized to the utilization target
# =============================================================================

# The outline, pins and supply straps are frozen, and the netlist can need
# less than the target share of the full core. Rows are then taken off the
# north and south edges, in equal numbers, until the cells fill the target
# share of those left. This runs after the grid, so the straps and pins keep
# the places they had on the full core.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Tap and end cells count with the logic, as they do in the placed design,
# and leave with the rows that hold them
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

set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [lindex [[$row getBBox] yMin] 0] $row }]]
set row_count  [llength $rows]
set row_box    [[lindex $rows 0 1] getBBox]
set row_area   [expr {double([$row_box dx]) * [$row_box dy] / ($dbu * $dbu)}]
set target     [expr {$::env(CORE_UTILIZATION) / 100.0}]

proc kept_utilization {kept cell_area tap_area row_count row_area} {
    expr {($cell_area + $tap_area * $kept / $row_count) / ($kept * $row_area)}
}

# Largest even number of rows to remove that keeps the target or above
set removed 0
while {$removed + 2 < $row_count && [kept_utilization [expr {$row_count - $removed - 2}] $cell_area $tap_area $row_count $row_area] <= $target} {
    incr removed 2
}
set half [expr {$removed / 2}]

set gone [concat [lrange $rows 0 [expr {$half - 1}]] [lrange $rows end-[expr {$half - 1}] end]]
if {$half == 0} { set gone {} }
foreach entry $gone {
    set row  [lindex $entry 1]
    set box  [$row getBBox]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set inst_box [$inst getBBox]
        if {[$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
            if {![string match TAPCELL* [[$inst getMaster] getName]]} {
                error "[$inst getName] stands in a row that is taken off"
            }
            odb::dbInst_destroy $inst
        }
    }
    odb::dbRow_destroy $row
}

set kept [expr {$row_count - $removed}]
set utilization [expr {100.0 * [kept_utilization $kept $cell_area $tap_area $row_count $row_area]}]
puts [format "Tile rows: %d of %d kept, cells %.2f um2 and taps %.2f um2, utilization %.1f%%" \
    $kept $row_count $cell_area [expr {$tap_area * $kept / $row_count}] $utilization]
if {abs($utilization - $::env(CORE_UTILIZATION)) > 1.0} {
    error [format "utilization %.1f%% in the kept rows is off the target of %s%%" $utilization $::env(CORE_UTILIZATION)]
}
