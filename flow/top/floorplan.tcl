# =============================================================================
# floorplan.tcl
# Tile array, keep-outs and regions of the top level
# =============================================================================

source $::env(PSD_FLOW_DIR)/geometry.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]
set geom  [top_geometry]
dict with geom {}

proc um {value} { expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])} }

# -----------------------------------------------------------------------------
# Tile instances
# -----------------------------------------------------------------------------
set tiles {}
for {set state 0} {$state < 16} {incr state} {
    set name [format u_tile_%02d $state]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "floorplan: no instance $name" }
    if {[[$inst getMaster] getName] ne "psd_tile"} { error "floorplan: $name is no psd_tile" }
    dict set tiles $state $inst
}

# -----------------------------------------------------------------------------
# Orientation
# -----------------------------------------------------------------------------
# The shuffle pins face the channels. Pins on the north or south edge face a
# channel in R0 in every row, and columns named in PSD_MIRRORED_COLUMNS are
# mirrored east to west (MY). Pins on the east or west edge are turned toward
# the gaps between columns 0 and 1 and between columns 2 and 3.
set master [[dict get $tiles 0] getMaster]
set side_count [dict create north 0 south 0 east 0 west 0]
foreach mterm [$master getMTerms] {
    if {![regexp {^(pred_survivor|pred_branch|survivor|branch)} [$mterm getName]]} continue
    set box [$mterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$master getWidth]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$master getHeight]}]
    set distances [dict create west $x east [expr {1 - $x}] south $y north [expr {1 - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    dict incr side_count $side
}
set pin_side [lindex [lsort -integer -decreasing -stride 2 -index 1 $side_count] 0]
puts "floorplan: shuffle pins on the $pin_side edge ($side_count)"

proc tile_orientation {pin_side column} {
    switch $pin_side {
        north - south { return [expr {$column in $::env(PSD_MIRRORED_COLUMNS) ? "MY" : "R0"}] }
        east { return [expr {$column % 2 ? "MY" : "R0"}] }
        west { return [expr {$column % 2 ? "R0" : "MY"}] }
    }
}

# Rows named in PSD_MIRRORED_ROWS are mirrored north to south as well
proc row_orientation {orientation row} {
    if {$row ni $::env(PSD_MIRRORED_ROWS)} { return $orientation }
    return [dict get {R0 MX MY R180} $orientation]
}

# -----------------------------------------------------------------------------
# Tile placement
# -----------------------------------------------------------------------------
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set state [lindex $tile_map $row $column]
        set inst  [dict get $tiles $state]
        set x [expr {$array_x + $column * $pitch_x}]
        set y [expr {$array_y + $row * $pitch_y}]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation [row_orientation [tile_orientation $pin_side $column] $row]
        $inst setPlacementStatus FIRM
    }
}

# Snapping onto the tracks may move a tile; the channels must still hold.
set widest 0.0
for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
        set box [[dict get $tiles [lindex $tile_map $row $column]] getBBox]
        if {$column < 3} {
            set next [[dict get $tiles [lindex $tile_map $row [expr {$column + 1}]]] getBBox]
            set widest [expr {max($widest, double([$next xMin] - [$box xMax]) / $units)}]
        }
        if {$row < 3} {
            set next [[dict get $tiles [lindex $tile_map [expr {$row + 1}] $column]] getBBox]
            set widest [expr {max($widest, double([$next yMin] - [$box yMax]) / $units)}]
        }
    }
}
set array_box [[dict get $tiles [lindex $tile_map 0 0]] getBBox]
set north_box [[dict get $tiles [lindex $tile_map 3 3]] getBBox]
set array_llx [$array_box xMin]
set array_lly [$array_box yMin]
set array_urx [$north_box xMax]
set array_ury [$north_box yMax]
set core_box [$block getCoreArea]
set south_channel [expr {double($array_lly - [um [expr {[lindex $core 1] + $south}]]) / $units}]
set north_channel [expr {double([$core_box yMax] - $array_ury) / $units}]
puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channels %.3f (widest), south %.3f, north %.3f" \
    [lindex $die 2] [lindex $die 3] $tile_w $tile_h $widest $south_channel $north_channel]
foreach width [list $widest $south_channel $north_channel] {
    if {$width > $limit + 1e-6} { error "floorplan: a channel of $width um is over $limit um" }
}

# -----------------------------------------------------------------------------
# Routing keep-outs over the tiles
# -----------------------------------------------------------------------------
# M6, between the tile's supply straps, and M7 cross a tile. M1 to M5 are
# blocked over its outline, less a strip along each edge that holds pins on
# that layer, so that the pins stay reachable from the channel. The tile's
# abstract gives its M6 straps as pins (open_layer.tcl), so the router keeps
# its M6 wires clear of them. Supply wires may cross the keep-out to reach the
# tile's M6 straps.
set pin_reach 1.0
foreach state [dict keys $tiles] {
    set inst [dict get $tiles $state]
    set box  [$inst getBBox]
    set transform [$inst getTransform]
    foreach level {1 2 3 4 5} {
        set layer [$tech findLayer M$level]
        set inset [dict create west 0 east 0 south 0 north 0]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape getTechLayer] ne $layer} continue
                    set pin [$shape getBox]
                    $transform apply $pin
                    set reach [um $pin_reach]
                    if {[$pin xMin] - [$box xMin] < $reach} { dict set inset west $reach }
                    if {[$box xMax] - [$pin xMax] < $reach} { dict set inset east $reach }
                    if {[$pin yMin] - [$box yMin] < $reach} { dict set inset south $reach }
                    if {[$box yMax] - [$pin yMax] < $reach} { dict set inset north $reach }
                }
            }
        }
        set keepout [odb::dbObstruction_create $block $layer \
            [expr {[$box xMin] + [dict get $inset west]}] [expr {[$box yMin] + [dict get $inset south]}] \
            [expr {[$box xMax] - [dict get $inset east]}] [expr {[$box yMax] - [dict get $inset north]}]]
        $keepout setExceptPGNetsObstruction
    }
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------
proc make_region {name rect} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$rect
    return $region
}

set core_llx [$core_box xMin]
set core_lly [$core_box yMin]
set core_urx [$core_box xMax]
set core_ury [$core_box yMax]
set south_top [um [expr {[lindex $core 1] + $south}]]
set west_right [um [expr {[lindex $core 0] + $west}]]
set east_left [um [expr {[lindex $core 2] - $east}]]

set assigned [dict create]

# First pick stage: the pick cells of each column in the south channel below
# that column. The P0 registers beside the tiles stay free.
set pick_members [dict create 0 {} 1 {} 2 {} 3 {}]
foreach inst [$block getInsts] {
    if {![string match $::env(PSD_PICK_CELLS) [$inst getName]]} continue
    if {![regexp {^g_column\\?\[([0-3])\\?\]} [$inst getName] -> column]} continue
    dict lappend pick_members $column $inst
}
for {set column 0} {$column < 4} {incr column} {
    set box [[dict get $tiles [lindex $tile_map 0 $column]] getBBox]
    set region [make_region pick_column_$column \
        [list [$box xMin] [expr {$south_top + [um 1.0]}] [$box xMax] [expr {[$box yMin] - [um 1.0]}]]]
    set members [dict get $pick_members $column]
    foreach inst $members {
        $region addInst $inst
        dict set assigned [$inst getName] pick_column_$column
    }
    puts "floorplan: pick_column_$column holds [llength $members] cells"
}

# Strips: by the patterns of the configuration, and by the ports that each
# strip serves.
set strips [dict create \
    west_strip  [list $core_llx $south_top $west_right $core_ury] \
    east_strip  [list $east_left $south_top $core_urx $core_ury] \
    south_strip [list $core_llx $core_lly $core_urx $south_top]]
set strip_cells [dict create \
    west_strip $::env(PSD_WEST_CELLS) east_strip $::env(PSD_EAST_CELLS) south_strip $::env(PSD_SOUTH_CELLS)]
set strip_ports [dict create \
    west_strip {adc_*} east_strip {det_*} south_strip {apb_* sector_gate}]

dict for {name rect} $strips {
    set region [make_region $name $rect]
    set count 0
    foreach bterm [$block getBTerms] {
        set hit 0
        foreach pattern [dict get $strip_ports $name] { if {[string match $pattern [$bterm getName]]} { set hit 1 } }
        if {!$hit || [$bterm getNet] eq "NULL"} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [dict exists $assigned [$inst getName]]} continue
            $region addInst $inst
            dict set assigned [$inst getName] $name
            incr count
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [dict exists $assigned [$inst getName]]} continue
        foreach pattern [dict get $strip_cells $name] {
            if {[string match $pattern [$inst getName]]} {
                $region addInst $inst
                dict set assigned [$inst getName] $name
                incr count
                break
            }
        }
    }
    puts "floorplan: $name holds $count cells"
}

# Logic between the registers of one strip joins that strip. Synthesis keeps
# the names of registers only, so the gates are placed by the registers that
# their cones start and end at: a gate whose cones reach the registers of one
# strip alone, and no port, tile or free register, goes to that strip. The
# others stay free, and with the repeaters only they use the channels.
proc is_register {inst} {
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

set gates {}
set reach [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [is_register $inst]} continue
    if {[dict exists $assigned [$inst getName]]} continue
    lappend gates $inst
    dict set reach [$inst getName] [dict create forward {} backward {}]
}

proc end_label {inst} {
    upvar assigned assigned
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} { return free }
    if {[dict exists $assigned $name]} { return [dict get $assigned $name] }
    return free
}

for {set pass 0} {$pass < 64} {incr pass} {
    set changed 0
    foreach inst $gates {
        set name [$inst getName]
        set forward [dict get $reach $name forward]
        set backward [dict get $reach $name backward]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[llength [$net getBTerms]]} {
                if {[$iterm isOutputSignal]} { lappend forward free } else { lappend backward free }
            }
            foreach other [$net getITerms] {
                if {$other eq $iterm} continue
                set peer [$other getInst]
                set type [[$peer getMaster] getType]
                if {![[$peer getMaster] isBlock] && $type ne "CORE"} continue
                if {[$iterm isOutputSignal] && [$other isInputSignal]} { set side forward } \
                elseif {[$iterm isInputSignal] && [$other isOutputSignal]} { set side backward } \
                else continue
                if {[dict exists $reach [$peer getName]]} {
                    set labels [dict get $reach [$peer getName] $side]
                } else {
                    set labels [list [end_label $peer]]
                }
                if {$side eq "forward"} { lappend forward {*}$labels } else { lappend backward {*}$labels }
            }
        }
        set forward [lsort -unique $forward]
        set backward [lsort -unique $backward]
        if {$forward ne [dict get $reach $name forward] || $backward ne [dict get $reach $name backward]} {
            dict set reach $name forward $forward
            dict set reach $name backward $backward
            set changed 1
        }
    }
    if {!$changed} break
}

set joined [dict create]
foreach inst $gates {
    set labels [lsort -unique [concat [dict get $reach [$inst getName] forward] [dict get $reach [$inst getName] backward]]]
    if {[llength $labels] != 1 || $labels ni $::env(PSD_GATE_STRIPS)} continue
    set region [$block findRegion $labels]
    $region addInst $inst
    dict set assigned [$inst getName] $labels
    dict incr joined $labels
}
puts "floorplan: gates joined to their registers' region after $pass passes: $joined"
