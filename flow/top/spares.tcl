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

# Centre of the box around the placed flip-flops whose names match one of
# the patterns. The box's centre, not the mean, bounds the distance to the
# unit's farthest register: the output stage's registers run 120 um along the
# east strip, and their mean lay 84 um from the southern end.
proc unit_centre {patterns} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} continue
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] inst_x inst_y
                if {$box eq ""} {
                    set box [list $inst_x $inst_y $inst_x $inst_y]
                } else {
                    lassign $box x0 y0 x1 y1
                    set box [list [expr {min($x0, $inst_x)}] [expr {min($y0, $inst_y)}] \
                                  [expr {max($x1, $inst_x)}] [expr {max($y1, $inst_y)}]]
                }
                break
            }
        }
    }
    if {$box eq ""} { error "spare cells: no placed flip-flop matches $patterns" }
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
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
