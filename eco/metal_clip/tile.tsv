# =============================================================================
# tile.tsv
# Symmetric clip of the delayed corrected pair
# =============================================================================

# Each lane's bit 0 of u_gain.delayed is set when the ring reads -128. The
# nets _06283_ and onwards are the inverted ring reads (m0 to m7) at the
# AND5 gates in front of the reset gates of the delayed register.

# Lane 0 from cluster x3y0: not (m1 m2 m3 m4 m5 m6 and not m7), then with m0
# instance            pin  net
spare_x3y0_and3       A    _06291_
spare_x3y0_and3       B    _06299_
spare_x3y0_and3       C    _06308_
spare_x3y0_and3       Y    +eco_clip0_low
spare_x3y0_nand3      A    _06317_
spare_x3y0_nand3      B    _06325_
spare_x3y0_nand3      C    _06333_
spare_x3y0_nand3      Y    +eco_clip0_high_n
spare_x3y0_nor2       A    eco_clip0_high_n
spare_x3y0_nor2       B    _06341_
spare_x3y0_nor2       Y    +eco_clip0_high
spare_x3y0_nand2      A    eco_clip0_low
spare_x3y0_nand2      B    eco_clip0_high
spare_x3y0_nand2      Y    +eco_clip0_n
spare_x3y0_and2       A    _06283_
spare_x3y0_and2       B    eco_clip0_n
spare_x3y0_and2       Y    +eco_clip0_bit
_16828_               B    eco_clip0_bit

# Lane 1 from cluster x3y1, the same gates on m8 to m15
spare_x3y1_and3       A    _06357_
spare_x3y1_and3       B    _06365_
spare_x3y1_and3       C    _06373_
spare_x3y1_and3       Y    +eco_clip1_low
spare_x3y1_nand3      A    _06381_
spare_x3y1_nand3      B    _06389_
spare_x3y1_nand3      C    _06397_
spare_x3y1_nand3      Y    +eco_clip1_high_n
spare_x3y1_nor2       A    eco_clip1_high_n
spare_x3y1_nor2       B    _06405_
spare_x3y1_nor2       Y    +eco_clip1_high
spare_x3y1_nand2      A    eco_clip1_low
spare_x3y1_nand2      B    eco_clip1_high
spare_x3y1_nand2      Y    +eco_clip1_n
spare_x3y1_and2       A    _06349_
spare_x3y1_and2       B    eco_clip1_n
spare_x3y1_and2       Y    +eco_clip1_bit
_16894_               B    eco_clip1_bit
