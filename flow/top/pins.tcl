# =============================================================================
# pins.tcl
# Pin plan of the top level
# =============================================================================

source $::env(PSD_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set geom  [top_geometry]

# Ports of one interface in bus order, lowest bit first
proc ports_named {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
        }
    }
    if {![llength $names]} { error "pins: no port matches $patterns" }
    lsort -command bus_order $names
}

proc bus_order {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
    expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
}

# Track grid of a layer across its preferred direction, in database units
proc layer_tracks {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid eq "NULL"} { error "pins: no tracks on $name" }
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    list $origin $step
}

# Places a group of slots along one edge, centred on a point of that edge and
# spaced by a number of tracks. A slot named - keeps its track free.
set ::pins_placed {}
proc place_group {edge layer centre pitch slots} {
    set block [ord::get_db_block]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [layer_tracks $layer] origin step
    set spacing [expr {$pitch * $step}]
    set span    [expr {([llength $slots] - 1) * $spacing}]
    set first   [expr {round(($centre * $units - $span / 2.0 - $origin) / $step) * $step + $origin}]
    set die     [$block getDieArea]
    set depth   0.084
    set width   0.024
    foreach slot $slots {
        set at [expr {double($first) / $units}]
        set first [expr {$first + $spacing}]
        if {$slot eq "-"} continue
        switch $edge {
            west  { set location [list [expr {$depth / 2}] $at]; set size [list $depth $width] }
            east  { set location [list [expr {[$die xMax] / double($units) - $depth / 2}] $at]; set size [list $depth $width] }
            south { set location [list $at [expr {$depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $slot -layer $layer -location $location -pin_size $size
        lappend ::pins_placed $slot
    }
}

# -----------------------------------------------------------------------------
# West edge: samples, clk and rst_n
# -----------------------------------------------------------------------------

# The equalizer, and with it the input registers, sits in the west strip at
# the height of the channel between rows 0 and 1. Its samples reach the tiles
# of the lower two rows along that channel and the upper two rows through the
# west channel, and the channel between rows 1 and 2 is left to the shuffle.
# clk is the root of the top's tree and enters between the two sample buses,
# with a free slot on each side of it, and rst_n beside it.
set lower_channel [expr {[dict get $geom array_y] + [dict get $geom tile_h] + [dict get $geom gap_y] / 2}]
place_group west M4 $lower_channel 4 [concat \
    [ports_named adc_sample0*] - rst_n - clk - [ports_named adc_sample1*]]

# -----------------------------------------------------------------------------
# East edge: detector output
# -----------------------------------------------------------------------------

# The output registers face their pins in the east strip, at the height of
# the final pick, which takes the four column results from the south channel
# and the corrected pair from the tiles of the lower rows.
place_group east M4 $lower_channel 4 [concat \
    det_valid [ports_named det_bits*] [ports_named det_sample0*] [ports_named det_sample1*]]

# -----------------------------------------------------------------------------
# South edge: APB port and sector gate
# -----------------------------------------------------------------------------

# The APB block sits at the west end of the south strip, between the
# equalizer's tap shadows in the west strip and the expected values in the
# middle of the south strip. Its pins are centred under tile column 0, with
# pclk in the middle of the bus. apb_addr[1:0] are not connected, since the
# register map is word-addressed, and keep their places in the bus.
set column_0 [expr {[dict get $geom array_x] + [dict get $geom tile_w] / 2}]
place_group south M5 $column_0 4 [concat \
    [ports_named apb_rdata*] apb_ready apb_slverr - presetn - pclk - apb_sel apb_enable apb_write \
    [ports_named apb_addr*] [ports_named apb_wdata*] - - sector_gate]

# -----------------------------------------------------------------------------
# South edge: scan
# -----------------------------------------------------------------------------

# Twelve of the seventeen chains start inside a tile away from every edge, and
# shift runs at 100 MHz, where no wire length counts. The scan ports are
# therefore one ordered group, under the channel between columns 0 and 1,
# which the scan pins of column 0 face.
set column_gap [expr {[dict get $geom array_x] + [dict get $geom pitch_x] - [dict get $geom gap_x] / 2}]
place_group south M5 $column_gap 4 [concat \
    scan_en - [ports_named scan_in*] - [ports_named scan_out*]]

# -----------------------------------------------------------------------------
# Every port has a fixed place
# -----------------------------------------------------------------------------

set placed $::pins_placed
set all [ports_named *]
set missing [lmap name $all { if {$name in $placed} continue; set name }]
if {[llength $missing]} { error "pins: no place for [join $missing {, }]" }
if {[llength [lsort -unique $placed]] != [llength $placed]} { error "pins: a port is placed twice" }
foreach name $placed {
    foreach bpin [[$block findBTerm $name] getBPins] {
        if {[$bpin getPlacementStatus] ni {FIRM LOCKED COVER}} { $bpin setPlacementStatus FIRM }
    }
}
puts "pins: [llength $placed] ports at fixed places"
