===================================
Run 25: first whole top sign-off
===================================

The whole sign-off of the routed top (layouts of commit 5978abb) passed 25
checks and failed five. The lines below are its verdicts, as printed.

::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  bench        16 of 16 items passed, 95 s
   PASS  crossings    6 of 6 items passed, 113 s
   PASS  coverage     3 of 3 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 154 s
   PASS  electrical   13 of 13 items passed, 154 s
   PASS  slack        36 of 36 items passed, 156 s
   PASS  corners      11 of 11 items passed, 157 s
   PASS  grid         7 of 7 items passed, 188 s
   PASS  macros       7 of 7 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 196 s
   PASS  power        4 of 4 items passed, 342 s
   PASS  exceptions   3 of 3 items passed, 364 s
   PASS  clocks       16 of 16 items passed, 365 s
   FAIL  constrained  13 of 19 items passed, 365 s
   FAIL  sdc          17 of 21 items passed, 365 s
   PASS  routing      6 of 6 items passed, 490 s
   PASS  rtl          7 of 7 items passed, 519 s
   FAIL  ir           0 of 2 items passed, 595 s
   PASS  mutants      2 of 2 items passed, 678 s
   PASS  lvs          7 of 7 items passed, 706 s
   FAIL  drc          3 of 5 items passed, 1853 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL psd_top (not signed off): 25 passed; failed: ir, drc, sdc, constrained, record; not applicable: frozen, antenna, rebuilt, faults

The failures and their causes:

- ``ir``: VDD 2.593% (worst at 246.9, 109.9 um) and VSS 5.538% (worst at
  182.3, 105.8 um) against the top's 1%. The cells over 1% lie in the vertical
  channels between tile columns, where the interleaved M5 straps leave a
  channel with straps of one net only.
- ``drc``: 163 markers of M6.W.2 (vertical width of M6 over 640 nm) and 373
  of V6.S.1-2-3 (V6 spacing) in the power grid's stacks onto the tiles and its
  via arrays; the deck ran on 168 of the die's 840 windows.
- ``sdc`` and ``constrained``: chain 16's scan ports were written with
  escaped brackets inside braces, which sign-off's reader does not find, and
  the scan ports had no budget of their own in function mode. Both are mended
  in the constraints and the configuration since.
- ``record``: no row for the top yet; it follows a passing run.

Timing passed in every mode and corner (setup +16.3 ps at SS, hold +5.4 ps at
FF), and so did LVS, routing, the macros, the levels check against the tile's
passing run, the crossings and the equivalence checks. Power at TT on the
workload is 140.4 mW.
