# =============================================================================
# top.tsv
# Metal revision 3 of the top with the clipped tile
# =============================================================================

# The top's own layers change only at the revision cells: bits 0 and 1 to
# their high tie cells
# instance                               pin  net
u_apb.u_revision.g_bit\[0\].u_low        L    -
u_apb.u_revision.g_bit\[0\].u_high       H    u_apb.u_revision.g_bit\[0\].low
u_apb.u_revision.g_bit\[1\].u_low        L    -
u_apb.u_revision.g_bit\[1\].u_high       H    u_apb.u_revision.g_bit\[1\].low
