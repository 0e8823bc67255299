# =============================================================================
# top.tsv
# Gray-mapped dibit and metal revision 2
# =============================================================================

# Bit 0 of the decided dibit from the output register's XOR gate
# instance                               pin  net
spare_output_xor2                        A    _00163_
spare_output_xor2                        B    _00162_
spare_output_xor2                        Y    +eco_dibit_gray

# Inverted into the gate in front of det_bits[0], which takes the low level
spare_output_inv3                        A    eco_dibit_gray
spare_output_inv3                        Y    +eco_dibit_gray_n
_20469_                                  A    eco_dibit_gray_n

# Metal revision 2: bit 1 to its high tie cell
u_apb.u_revision.g_bit\[1\].u_low        L    -
u_apb.u_revision.g_bit\[1\].u_high       H    u_apb.u_revision.g_bit\[1\].low
