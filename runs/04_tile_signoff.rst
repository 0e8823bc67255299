==========================
Run 6: tile sign-off pass
==========================

The whole sign-off of the tile, with the threshold-swap stage in the flow and
the regenerated tile runs in the bench, passed every check at commit
c64fb9c. The run before it recorded the main figures in
``runs/signoff.csv``. The lines below are the run's verdicts, as printed.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 13 s
   PASS  grid         7 of 7 items passed, 22 s
   PASS  design       14 of 14 items passed, 50 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  parasitics   3 of 3 items passed, 64 s
   PASS  electrical   13 of 13 items passed, 65 s
   PASS  bench        8 of 8 items passed, 66 s
   PASS  slack        30 of 30 items passed, 66 s
   PASS  coverage     3 of 3 items passed, 71 s
   PASS  corners      11 of 11 items passed, 71 s
   PASS  equiv        5 of 5 items passed, 77 s
   PASS  crossings    2 of 2 items passed, 85 s
   PASS  routing      6 of 6 items passed, 101 s
   PASS  mutants      2 of 2 items passed, 119 s
   PASS  lvs          7 of 7 items passed, 133 s
   PASS  gatesim      10 of 10 items passed, 236 s
   PASS  clocks       10 of 10 items passed, 252 s
   PASS  exceptions   3 of 3 items passed, 252 s
   PASS  constrained  19 of 19 items passed, 252 s
   PASS  sdc          20 of 20 items passed, 254 s
   PASS  power        3 of 3 items passed, 285 s
   PASS  rtl          6 of 6 items passed, 317 s
   PASS  ir           2 of 2 items passed, 332 s
   PASS  drc          3 of 3 items passed, 377 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS psd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

.. table:: Main figures of the passing run

   =====================  ==============
   Figure                 Value
   =====================  ==============
   setup slack            +0.4 ps (SS)
   hold slack             +3.2 ps (FF)
   cells (placed)         13,069
   cell area              1,689 um2
   utilization            73.0%
   die                    61.884 x 39.420 um
   power (TT, workload)   7.98 mW
   static IR drop         0.39%
   clock skew             12 ps
   clock latency          122 ps (SS)
   =====================  ==============

The margins are thin. Setup ends on the register-to-output paths of the
survivor bus, and hold at FF on ``sample_live`` into its first register.
The top's flat timing reads the tile through its Liberty views, and the 4 to
6 ps that a block loses inside a flat run is not covered by this margin.

The routed tile of this run is pictured in ``04_tile_routed.png`` (survivor
and branch pins on the north and south edges, samples and static inputs on
the west edge).
