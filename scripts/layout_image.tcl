# =============================================================================
# layout_image.tcl
# Picture of a routed level
# =============================================================================

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Signal routes over the cells; the supply straps would cover them
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    $::env(IMAGE_PNG)
exit
