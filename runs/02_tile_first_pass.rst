===================================
Run 3 and 4: first pass of the tile
===================================

The tile went from synthesis to GDS in one pass of the flow (about two
minutes on eight threads), with scan flip-flops swapped in after the floorplan
and two chains of 560 and 559 flip-flops stitched by location after the first
global placement. The die is 61.884 x 39.420 um.

.. table:: Tile, first pass

   ============  ========  =========  ==========  =======  ==========  ======
   Stage         WNS (ps)  TNS (ps)   Hold (ps)   Cells    Area (um2)  SLVT
   ============  ========  =========  ==========  =======  ==========  ======
   placement     -22.8     -2,142     +10.3       12,837   1,684       15.8%
   clock tree    -22.5     -1,879     +18.3       12,978   1,692       24.9%
   routed        -5.1      -70        -4.9        13,069   1,702       27.1%
   ============  ========  =========  ==========  =======  ==========  ======

The worst placed paths were register to output pin (``survivor``,
``corrected0/1``, ``history_tail``, about 123 ps against a share of 100 ps,
because the scan flip-flops have only an inverted output), the Farrow's two
Horner steps in one stage, the expected values into the branch products, the
loop shift into the survivor update, and the recursion itself at -15.4 ps.

Left open after this run: the SLVT share of 27.1% (the limit is 25% over both
levels), the flow's own static IR drop estimate of 4.35% on VDD at SS (the
tile's share is 2%), and hold of -4.9 ps at SS on inputs that go straight into
flip-flops. Fast-corner hold was not read.
