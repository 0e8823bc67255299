==================================================
Runs 9 and 10: the top's logic out of the channels
==================================================

Synthesis keeps the names of registers only, so the strips' patterns
(``u_equalizer.*``, ``u_apb.*`` and so on) had placed 1,400 registers and left
every gate free. The placer spread the gates of the equalizer, the target and
the control over the channels, which then held 7,600 cells of the top's own
(full adders, AND and AO gates among them) beside the shuffle's repeaters. The
pick regions were empty as well: their cone search stopped at the new P0
registers.

The floorplan now gives each strip the gates between its own registers: a
gate joins a strip if all registers that its cones start and end at lie in
that strip and no cone reaches a port, a tile or a free register. The gates
between the P0 registers and the pick registers stay free, and the pick
regions take the pick registers by column. The equalizer's tap shadows
(``u_control.equalizer_taps``), which only the equalizer reads, moved to the
west strip.

In run 9 the equalizer's gates were held in the west strip too. The 24.5 um
strip stretched it over 115 um of height, its tap nets grew to 25 fF and its
first stage missed by 188 ps at placement (77 endpoints). In run 10 its gates
stay free; they settle beside the west strip and the west column, away from
the shuffle's channels. The south and east strips took 1,802 gates.

.. table:: Top placement with its logic in the strips

   ==========================  ============  ============  ============
   Figure                      Run 8         Run 9         Run 10
   ==========================  ============  ============  ============
   WNS, placement (ps)         0.0           -187.8        0.0
   TNS, placement (ps)         0             -8,322        0
   WNS, global route (ps)      -53.7         -159.9        -30.1
   TNS, global route (ps)      -365          -6,484        -30
   Failing on routes           28            79            1
   Top cells                   16,447        16,645        16,618
   Overflow (tracks)           9,221         4,950         5,068
   ==========================  ============  ============  ============

Run 10 failed on routes only on one branch wire (-30.1 ps), behind an INVx1.
The overflow now lay in the horizontal channels over the two inner columns,
which carry every shuffle wire between the two halves of the array.
