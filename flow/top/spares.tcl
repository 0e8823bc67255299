# =============================================================================
# spares.tcl
# Revision cells and spare clusters of the top level
# =============================================================================

source [file join [file dirname [info script]] .. .. scripts spare_cells.tcl]
source $::env(PSD_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set clock [spare_clock_net clk]
spare_rows

# Centre of the placed cells whose names match one of the patterns
proc unit_centre {patterns} {
    set x 0.0
    set y 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] inst_x inst_y
                set x [expr {$x + $inst_x}]
                set y [expr {$y + $inst_y}]
                incr count
                break
            }
        }
    }
    if {$count == 0} { error "spare cells: no placed cell matches $patterns" }
    list [expr {int($x / $count)}] [expr {int($y / $count)}]
}

# -----------------------------------------------------------------------------
# Revision cells
# -----------------------------------------------------------------------------

# Each bit of the metal revision has a tie-high and a tie-low cell, one of
# them driving the bit. The pairs go abutting into one row beside the APB
# registers, so that a change of metal alone moves a bit between its cells.
set revision [dict create]
foreach inst [$block getInsts] {
    if {![string match $::env(PSD_REVISION_CELLS) [$inst getName]]} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> bit]} { error "spare cells: no bit in [$inst getName]" }
    dict lappend revision $bit $inst
}
if {[dict size $revision] != $::env(PSD_REVISION_BITS)} {
    error "spare cells: [dict size $revision] revision bits found, $::env(PSD_REVISION_BITS) expected"
}
set row {}
foreach bit [lsort -integer [dict keys $revision]] {
    set pair [lsort -command {apply {{a b} {string compare [[$a getMaster] getName] [[$b getMaster] getName]}}} \
        [dict get $revision $bit]]
    if {[lsort [lmap inst $pair { [$inst getMaster] getName }]] ne {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}} {
        error "spare cells: revision bit $bit has [llength $pair] cells, not one TIEHIx1 and one TIELOx1"
    }
    foreach inst $pair { $inst setDoNotTouch 1 }
    lappend row {*}$pair
}
lassign [spare_place_row $row {*}[unit_centre $::env(PSD_REVISION_BESIDE)]] left bottom
puts [format "spare cells: revision  %3d cells at (%.3f, %.3f)" [llength $row] \
    [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]

# -----------------------------------------------------------------------------
# Clusters beside the units
# -----------------------------------------------------------------------------

foreach {name patterns} $::env(PSD_SPARE_UNITS) {
    spare_cluster $name {*}[unit_centre $patterns] $clock
}

# -----------------------------------------------------------------------------
# Clusters at channel crossings
# -----------------------------------------------------------------------------

# Vertical channel i runs west of tile column i, horizontal channel j south
# of tile row j, both counted from 1 between the tiles
set geom [top_geometry]
foreach {column row} $::env(PSD_SPARE_CROSSINGS) {
    set x [expr {[dict get $geom array_x] + $column * [dict get $geom pitch_x] - [dict get $geom gap_x] / 2}]
    set y [expr {[dict get $geom array_y] + $row * [dict get $geom pitch_y] - [dict get $geom gap_y] / 2}]
    spare_cluster v${column}h${row} [expr {int($x * $dbu)}] [expr {int($y * $dbu)}] $clock
}

global_connect
