==========================================
Run 28: whole top sign-off on the new grid
==========================================

The top was rebuilt from the committed files with the power grid of run 27 and
the scan ports' function-mode budgets, and its whole sign-off ran on it. The
lines below are its verdicts, as printed. The one failure of ``ir`` is the
pending row of the old drop, under which nothing failed any more: the row was
removed.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 57 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 78 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 94 s
   PASS  crossings    6 of 6 items passed, 101 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 146 s
   PASS  electrical   13 of 13 items passed, 146 s
   PASS  slack        36 of 36 items passed, 148 s
   PASS  corners      11 of 11 items passed, 148 s
   PASS  gatesim      24 of 24 items passed, 177 s
   PASS  grid         7 of 7 items passed, 183 s
   PASS  macros       7 of 7 items passed, 191 s
   PASS  power        4 of 4 items passed, 292 s
   PASS  clocks       16 of 16 items passed, 349 s
   PASS  constrained  19 of 19 items passed, 349 s
   PASS  exceptions   3 of 3 items passed, 350 s
   PASS  sdc          21 of 21 items passed, 351 s
   PASS  routing      6 of 6 items passed, 500 s
   PASS  rtl          7 of 7 items passed, 518 s
   FAIL  ir           2 of 3 items passed, 629 s
   PASS  mutants      2 of 2 items passed, 663 s
   PASS  lvs          7 of 7 items passed, 701 s
   OPEN  drc          3 of 6 items passed, 1846 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL psd_top (not signed off): 27 passed; failed: ir; open: drc, record; not applicable: frozen, antenna, rebuilt, faults

.. table:: Main figures, run 25 against run 28

   =============================  ==============  ==============
   Figure                         Run 25          Run 28
   =============================  ==============  ==============
   setup slack, SS (ps)           +16.3           +10.8
   hold slack, FF (ps)            +5.4            +7.1
   static drop, worst net         5.54%           0.90%
   power, TT workload (mW)        140.4           140.9
   clock skew (ps)                28.8            34.5
   DRC markers judged             536             1,071
   checks passed                  25              27
   =============================  ==============  ==============

Every DRC marker left lies in the power grid's via stacks: 784 of V6.S.1-2-3
(V6 spacing), 188 of M6.W.2 and 99 of M7.W.2 (the widest M6 and M7 shapes),
on the landing pads of the stacks from M5 and from the M9 straps down to the
tiles' M6. The deck ran on 168 of the die's 840 windows. The pads need their
rows of cuts limited so that no M6 or M7 shape passes 640 nm, and the cut
arrays a pitch the V6 rule allows; this was not tried in the time left.
