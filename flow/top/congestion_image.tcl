# =============================================================================
# congestion_image.tcl
# Pictures of the placement and of its estimated congestion
# =============================================================================

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

save_image -resolution 0.3 \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    [file rootname $::env(IMAGE_PNG)]_cells.png

save_image -resolution 0.3 \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    $::env(IMAGE_PNG)
exit
