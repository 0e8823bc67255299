# =============================================================================
# congestion_image.tcl
# Picture of the placed top
# =============================================================================

foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Cells only: signal and supply wires would hide them. At coarser resolutions
# the viewer leaves the standard cells out.
save_image -resolution 0.25 \
    -display_option [list "Nets/Signal" false] \
    -display_option [list "Nets/Power" false] \
    -display_option [list "Nets/Ground" false] \
    $::env(IMAGE_PNG)
exit
