# =============================================================================
# layout_image.tcl
# Picture of a routed level
# =============================================================================

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# A region in um, with the named nets highlighted, for a metal change
set area {}
set others {}
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
    set area [list -area $::env(IMAGE_AREA)]
}
# The names keep their escaped brackets, so they are split, not read as a
# list, and a missing net ends the session, which the graphical mode would
# otherwise keep open
if {[info exists ::env(IMAGE_NETS)]} {
    foreach name [split [string trim $::env(IMAGE_NETS)] " "] {
        if {[[ord::get_db_block] findNet $name] eq "NULL"} {
            puts "picture: no net $name"
            exit 1
        }
        select -type Net -name $name -highlight 0
    }
    set others [list -display_option [list "Nets/Signal" false] -display_option [list "Nets/Clock" false]]
}

# Signal routes over the cells; the supply straps would cover them
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$area {*}$others \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    $::env(IMAGE_PNG)
exit
