# =============================================================================
# pnr_top_place.tcl
# laypnr settings of the top level before global placement
# =============================================================================

# No limit asks for crosstalk repair, and it put about 18,000 buffers on the
# shuffle wires over and between the tiles, which then overflowed the channels.
# The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0
