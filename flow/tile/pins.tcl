# =============================================================================
# pins.tcl
# Fixed pin plan of the state tile
# =============================================================================

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set ::die_w [expr {double([$die xMax]) / $units}]
set ::die_h [expr {double([$die yMax]) / $units}]

# Ports of a bus by query, in the bit order given
proc bus {name first last} {
    set step  [expr {$first <= $last ? 1 : -1}]
    set names {}
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        set port "$name\[$bit\]"
        if {[[ord::get_db_block] findBTerm $port] eq "NULL"} { error "pins: no port $port" }
        lappend names $port
    }
    return $names
}

proc track_grid {layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} { error "pins: no tracks on $layer_name" }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    list $origin $step
}

# Places slots along an edge from the track nearest to a point, a number of
# tracks apart. A slot named - keeps its track free.
set ::pins_placed {}
proc place_run {edge layer from tracks slots} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [track_grid $layer] origin step
    set spacing [expr {$tracks * $step}]
    set at      [expr {round(($from * $units - $origin) / double($step)) * $step + $origin}]
    set depth   0.084
    set width   0.024
    foreach slot $slots {
        set place [expr {double($at) / $units}]
        set at    [expr {$at + $spacing}]
        if {$slot eq "-"} continue
        switch $edge {
            north { set location [list $place [expr {$::die_h - $depth / 2}]]; set size [list $width $depth] }
            south { set location [list $place [expr {$depth / 2}]];            set size [list $width $depth] }
            west  { set location [list [expr {$depth / 2}] $place];            set size [list $depth $width] }
            east  { set location [list [expr {$::die_w - $depth / 2}] $place]; set size [list $depth $width] }
        }
        place_pin -pin_name $slot -layer $layer -location $location -pin_size $size
        lappend ::pins_placed $slot
    }
}

# Centres a run of slots on a point of the edge
proc place_centred {edge layer centre tracks slots} {
    lassign [track_grid $layer] origin step
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set span  [expr {([llength $slots] - 1) * $tracks * double($step) / $units}]
    place_run $edge $layer [expr {$centre - $span / 2}] $tracks $slots
}

# -----------------------------------------------------------------------------
# North edge: survivor buses
# -----------------------------------------------------------------------------

# Slots 2 and 3 come from the column west of the one that sends slots 0 and 1,
# so they stand at the west end. The input groups keep 2.5 um clear of the
# top's M9 pairs at 12.33, 30.40 and 48.47 um, whose via stacks leave few M7
# tracks beneath. The path metric of each slot lies toward the tile's middle.
place_run     north M5 2.692  2 [bus pred_survivor_3 73 0]
place_run     north M5 19.492 2 [bus pred_survivor_2 73 0]
place_centred north M5 [expr {$::die_w / 2}] 2 [bus survivor 0 73]
place_run     north M5 34.300 2 [bus pred_survivor_1 0 73]
place_run     north M5 51.100 2 [bus pred_survivor_0 0 73]

# -----------------------------------------------------------------------------
# South edge: branch buses
# -----------------------------------------------------------------------------

# Digits 2 and 3 go to the west column of the successors, 0 and 1 to the east
place_run south M5 4.700  2 [bus branch_3 0 24]
place_run south M5 7.300  2 [bus pred_branch_3 0 24]
place_run south M5 22.800 2 [bus branch_2 0 24]
place_run south M5 25.400 2 [bus pred_branch_2 0 24]
place_run south M5 33.000 2 [bus pred_branch_1 0 24]
place_run south M5 35.600 2 [bus branch_1 0 24]
place_run south M5 51.100 2 [bus pred_branch_0 0 24]
place_run south M5 53.700 2 [bus branch_0 0 24]

# -----------------------------------------------------------------------------
# West edge: samples, control and static configuration
# -----------------------------------------------------------------------------

# The clock root and the sample registers sit in the middle of the edge, with
# the static inputs on both sides and a free track beside clk, rst and run
place_centred west M4 [expr {$::die_h / 2}] 4 [concat \
    [bus expected 0 31] [bus start_phase 0 12] [bus start_freq 0 11] [bus sample0 0 7] \
    sample_live sample_first - rst - clk - run - [bus sample1 0 7] \
    [bus state_digit 0 1] [bus start_gain 0 8] [bus loop_shift 0 11] [bus expected 32 63]]

# -----------------------------------------------------------------------------
# East edge: corrected pair, history tail and scan
# -----------------------------------------------------------------------------

# Chain 1 runs in the south half and chain 0 in the north half
place_centred east M4 [expr {$::die_h / 2}] 4 [concat \
    {scan_in[1]} {scan_out[1]} - [bus corrected0 0 7] [bus corrected1 0 7] \
    [bus history_tail 0 1] - scan_en {scan_out[0]} {scan_in[0]}]

# -----------------------------------------------------------------------------
# Every port has a fixed place
# -----------------------------------------------------------------------------

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $::pins_placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "pins: no place for [join $missing {, }]" }
if {[llength [lsort -unique $::pins_placed]] != [llength $::pins_placed]} { error "pins: a port is placed twice" }
foreach name $::pins_placed {
    foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus FIRM }
}
puts "pins: [llength $::pins_placed] ports at fixed places"
