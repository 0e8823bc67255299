===========================================
Run 18: the top on views of the final tile
===========================================

The top had been placed on tile views written from a copy of the routed tile
that predates the tile's threshold-swap stage. The views are now written from
the final tile database, after the swap, by the views stage of the top's
flow, each corner in a session of its own and from the tile's constraints
without the driving cell and the case analysis. The stage keeps a content sum
of the tile database, the constraints and the script, so a changed tile
writes the views again, and the top's synthesis, which reads the slow view,
follows.

The abstract is unchanged. The swap slowed the tile's port paths where they
had slack, and the timing views show it. At the smallest slew and load of
each table (SS):

.. table:: Changes of the tile's timing views

   ===========================  ===============  ========  ========
   Arc                          Pins             Median    Largest
   ===========================  ===============  ========  ========
   Clock insertion              ``clk``          0.0       0.0
   Setup                        ``pred_*``       +2.8 ps   +26.8 ps
   Setup                        ``loop_shift``   +16.3 ps  +29.6 ps
   Setup                        ``expected``     +4.8 ps   +26.4 ps
   Clock to output              ``branch_*``     +3.9 ps   +22.0 ps
   Clock to output              ``survivor``     0.0       +5.5 ps
   ===========================  ===============  ========  ========

The top was synthesized and placed again on the new views. The misses at
placement moved from ``scan_en`` to the synchronous reset fan-out into the
column 1 pick registers (-44.2 ps) and two survivor slots (-9.9 ps). On the
placement's global routes the pick miss stayed (-41.0 ps) and eight survivor
slots failed by up to 13.1 ps. Both are repaired after the clock tree (run
19), where the same paths meet.

.. table:: Top placement on the earlier and the final tile views

   ==========================  ============  ============
   Figure                      Run 16        Run 18
   ==========================  ============  ============
   WNS, placement (ps)         -43.6         -44.2
   TNS, placement (ps)         -113          -94
   WNS, global route (ps)      0.0           -41.0
   TNS, global route (ps)      0             -121
   Hold, placement (ps)        +6.7 (SS)     +8.9 (SS)
   Top cells                   14,672        15,250
   Top cell area (um2)         2,219         2,269
   Overflow (tracks)           929           1,341
   ==========================  ============  ============

Not checked: whether the new synthesis or the new views moved the overflow
from 929 to 1,341 tracks, since both changed at once.
