# =============================================================================
# place_blockages.tcl
# Soft blockages over the busiest channel spans of the top
# =============================================================================

# The shuffle fills the horizontal channels over the two inner columns and the
# middle vertical channel, and the top's own gates and registers placed there
# add pins to routing cells that are already full. Soft blockages keep global
# placement out of these spans, while repeaters and the legalizer may still
# use them. A span is written as h ROW COLUMN, the channel north of a tile
# row over one column, or v COLUMN ROW, the channel east of a tile column
# along one row.

set block [ord::get_db_block]

set columns {}
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "psd_tile"} continue
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
    lappend rows [list [$box yMin] [$box yMax]]
}
set columns [lsort -unique -integer -index 0 $columns]
set rows [lsort -unique -integer -index 0 $rows]
if {[llength $columns] != 4 || [llength $rows] != 4} {
    error "place_blockages: expected a 4 by 4 array of tiles"
}

foreach {kind first second} $::env(PSD_SOFT_BLOCKAGES) {
    if {$kind eq "h"} {
        lassign [lindex $columns $second] x1 x2
        set y1 [lindex $rows $first 1]
        set y2 [lindex $rows [expr {$first + 1}] 0]
    } else {
        set x1 [lindex $columns $first 1]
        set x2 [lindex $columns [expr {$first + 1}] 0]
        lassign [lindex $rows $second] y1 y2
    }
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    puts [format "place_blockages: soft blockage %s %s %s, (%.3f %.3f) to (%.3f %.3f) um" $kind $first $second \
        [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}
