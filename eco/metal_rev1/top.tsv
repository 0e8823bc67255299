# =============================================================================
# changes.tsv
# Metal revision 1: bit 0 to its high tie cell
# =============================================================================

# instance                               pin  net
u_apb.u_revision.g_bit\[0\].u_low        L    -
u_apb.u_revision.g_bit\[0\].u_high       H    u_apb.u_revision.g_bit\[0\].low
