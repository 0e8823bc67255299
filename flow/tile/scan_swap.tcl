# =============================================================================
# scan_swap.tcl
# Flip-flops to their scan twins, after the floorplan
# =============================================================================

# Each DFFHQN becomes the SDFH of its size and threshold. A new instance of the
# same name takes over D, CLK and QN, and SE joins the scan enable.
set db       [ord::get_db]
set block    [ord::get_db_block]
set scan_en  [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> size flavor]} continue
    set twin [$db findMaster SDFHx${size}_$flavor]
    if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }

    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}

puts "Scan swap: $swapped flip-flops"
