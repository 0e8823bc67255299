# =============================================================================
# metal_eco.tcl
# Metal-only connection changes on a routed level
# =============================================================================

read_db $::env(METAL_BASE_DB)
set block [ord::get_db_block]
set units [$block getDefUnits]
set report_dir $::env(REPORTS_DIR)
file mkdir $report_dir

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------

# Rows: INSTANCE PIN NET, INSTANCE PIN +NET (a new net), INSTANCE PIN - (open).
# The list was checked against the netlist before this step, which refuses
# anything else again here.
set rows {}
set created {}
set changes [open $::env(METAL_CHANGES)]
set number 0
while {[gets $changes line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} [regsub {(^|\s)#.*$} $line ""]]
    if {![llength $fields]} continue
    set where "$::env(METAL_CHANGES):$number"
    if {[llength $fields] != 3} { error "$where: expected INSTANCE PIN NET, +NET or -" }
    lassign $fields name pin target

    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "$where: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$where: $name has no pin $pin" }
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { error "$where: $name/$pin is a supply pin" }
    set allowed 0
    foreach pattern $::env(METAL_CELLS) {
        if {[string match $pattern $name]} { set allowed 1 }
    }
    if {[$iterm isOutputSignal] && !$allowed} { error "$where: $name is neither a spare nor a revision cell" }

    if {$target eq "-"} {
        if {!$allowed} { error "$where: only spare and revision pins may be left open" }
        if {[$iterm getNet] eq "NULL"} { error "$where: $name/$pin is open already" }
        lappend rows [list disconnect $iterm]
        continue
    }
    if {[string index $target 0] eq "+"} {
        set target [string range $target 1 end]
        if {[$block findNet $target] ne "NULL"} { error "$where: net $target exists already" }
        set net [odb::dbNet_create $block $target]
        $net setSigType SIGNAL
        lappend created $target
    }
    set net [$block findNet $target]
    if {$net eq "NULL"} { error "$where: no net $target" }
    if {[$net isSpecial]} { error "$where: $target is a supply net" }
    lappend rows [list connect $iterm $net]
}
close $changes
if {![llength $rows]} { error "$::env(METAL_CHANGES): no change" }

# -----------------------------------------------------------------------------
# Cells and wires before the change
# -----------------------------------------------------------------------------

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return "" }
    set box [$wire getBBox]
    list [$wire length] [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [cell_state $inst] }
set wires_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set wires_before [$net getName] [wire_state $net] }
}

# -----------------------------------------------------------------------------
# Connections
# -----------------------------------------------------------------------------

global_route -start_incremental

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}

# Cells and nets under dont_touch, as the revision cells may be, cannot be
# rewired (ODB-0369, ODB-0370). The mark is lifted for the edit and set again
# before the database is written.
set held {}
proc lift {object} {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::held $object
    }
}
foreach row $rows {
    lassign $row action object target
    switch $action {
        connect    { lift [$object getInst]; lift [$object getNet]; lift $target }
        disconnect { lift [$object getInst]; lift [$object getNet] }
    }
}

foreach row $rows {
    lassign $row action object target
    switch $action {
        connect {
            touch [$object getNet]
            if {[$object getNet] ne "NULL"} { $object disconnect }
            $object connect $target
            touch $target
            puts "metal_eco: [[$object getInst] getName]/[[$object getMTerm] getName] to [$target getName]"
        }
        disconnect {
            touch [$object getNet]
            puts "metal_eco: [[$object getInst] getName]/[[$object getMTerm] getName] open, from [[$object getNet] getName]"
            $object disconnect
        }
    }
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal_eco: [dict size $touched] nets lose their wires"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Detailed routing
# -----------------------------------------------------------------------------

# Antenna violations are cured by metal bridges alone, since a diode would
# change the base layers
set route_args [list -output_drc $report_dir/6_0_metal_eco_drc.rpt -bridge_antennas -verbose 1]

# The router can stop with DRT-1231 (a pin without access point) on a net that
# was not touched. The nets that the message names lose their wires too, and
# the route runs once more.
if {[catch {detailed_route {*}$route_args} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    puts "metal_eco: $message"
    global_route -start_incremental
    foreach word [regexp -all -inline {[^\s'\"(),:;]+} $message] {
        set net [$block findNet $word]
        if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> name pin]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} { set net [[$inst findITerm $pin] getNet] }
        }
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
        touch $net
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        puts "metal_eco: [$net getName] loses its wires after DRT-1231"
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}

# -----------------------------------------------------------------------------
# Nets rerouted and cells moved
# -----------------------------------------------------------------------------

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        lappend moved "$name added"
    } elseif {[dict get $cells_before $name] ne [cell_state $inst]} {
        lappend moved "$name [dict get $cells_before $name] -> [cell_state $inst]"
    }
}
foreach name [dict keys $cells_before] {
    if {[$block findInst $name] eq "NULL"} { lappend moved "$name removed" }
}

set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : ""}]
    if {[dict exists $touched $name] || $before ne [wire_state $net]} {
        lappend rerouted [format "%-8s %s" [expr {[dict exists $touched $name] ? "changed" : "pushed"}] $name]
    }
}

# Each changed net with its routed length and the clusters of the spare and
# revision cells on it
set changed_lines {}
dict for {name net} $touched {
    set clusters {}
    foreach iterm [$net getITerms] {
        set cell [[$iterm getInst] getName]
        if {[regexp {^spare_(.+)_[a-z]+[0-9]*$} $cell -> cluster]} {
            lappend clusters $cluster
        } elseif {[string match u_apb.u_revision.* $cell]} {
            lappend clusters revision
        }
    }
    set wire [$net getWire]
    set length 0.0
    set box {- - - -}
    if {$wire ne "NULL"} {
        set length [expr {double([$wire getLength]) / $units}]
        set bbox [$wire getBBox]
        set box [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { format %.3f [expr {double($value) / $units}] }]
    }
    lappend changed_lines [format "%-7s %-44s %8.3f um  %2d pins  cluster %-9s box %s" \
        [expr {$name in $created ? "new" : "changed"}] $name $length [llength [$net getITerms]] \
        [expr {[llength $clusters] ? [join [lsort -unique $clusters] ,] : "-"}] $box]
}
set out [open $report_dir/6_0_metal_eco_changed.txt w]
puts $out [join $changed_lines \n]
close $out
foreach line $changed_lines { puts "metal_eco: $line" }

set out [open $report_dir/6_0_metal_eco_nets.txt w]
puts $out [join $rerouted \n]
close $out
set out [open $report_dir/6_0_metal_eco_cells.txt w]
puts $out [join $moved \n]
close $out

puts "metal_eco: [llength $rerouted] nets rerouted ([dict size $touched] changed, [expr {[llength $rerouted] - [dict size $touched]}] pushed by the router)"
foreach line $rerouted { puts "metal_eco:   $line" }
puts "metal_eco: [llength $moved] cells moved"
foreach line $moved { puts "metal_eco:   $line" }

foreach object $held { $object setDoNotTouch 1 }
write_db $::env(RESULTS_DIR)/6_1_fill.odb
