# =============================================================================
# spares.tcl
# Spare cell clusters spread over the tile's core
# =============================================================================

source [file join [file dirname [info script]] .. .. scripts spare_cells.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set clock [spare_clock_net clk]
spare_rows

# One cluster at the centre of each field of a grid over the core, named
# by its column and row
lassign $::env(PSD_SPARE_GRID) columns rows
set field_w [expr {double([$core dx]) / $columns}]
set field_h [expr {double([$core dy]) / $rows}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {int([$core xMin] + ($column + 0.5) * $field_w)}]
        set y [expr {int([$core yMin] + ($row + 0.5) * $field_h)}]
        spare_cluster x${column}y${row} $x $y $clock
    }
}

global_connect
