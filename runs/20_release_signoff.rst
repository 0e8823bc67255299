======================================================
Runs 37 and 38: release sign-off from a clean checkout
======================================================

``make signoff THREADS=8`` ran once from a fresh clone of commit ``f114e1c``
with an empty build folder, from 21:51 to 22:40 UTC. It rebuilt the tile to
GDS (run 37), signed it off, rebuilt the top with the tile's views (run 38),
signed it off, and ran the own checks, the hand-off views and their read-back.
Both levels give SIGNOFF PASS, with their figures written to
``runs/signoff.csv``. Every own check passes. The read-back of the hand-off
views failed once, as described below.

The tile's verdict line:

::

   SIGNOFF PASS psd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's lines, as printed:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 64 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 70 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  crossings    6 of 6 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 166 s
   PASS  electrical   13 of 13 items passed, 166 s
   PASS  slack        36 of 36 items passed, 170 s
   PASS  corners      11 of 11 items passed, 170 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  gatesim      24 of 24 items passed, 215 s
   PASS  rtl          6 of 6 items passed, 215 s
   PASS  macros       7 of 7 items passed, 220 s
   PASS  power        4 of 4 items passed, 339 s
   PASS  exceptions   3 of 3 items passed, 355 s
   PASS  clocks       16 of 16 items passed, 355 s
   PASS  constrained  19 of 19 items passed, 356 s
   PASS  sdc          21 of 21 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 528 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  ir           2 of 2 items passed, 639 s
   PASS  lvs          7 of 7 items passed, 822 s
   PASS  drc          3 of 3 items passed, 1849 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks, as printed:

::

   PASS: scan shift of psd_tile: 2 chains (lengths 560, 559), 64 bits each at the expected cycle and polarity
   PASS: scan shift of psd_top: 17 chains (lengths 1206, ..., 1193, ..., 175), 64 bits each at the expected cycle and polarity
   PASS: flat timing across the tile boundary: worst 34.4 ps (other hold at fast)
   PASS: clock spread at the recursion registers of all 16 tiles: slow 18.5, fast 11.5 ps, limit 120 ps
   PASS: shuffle wires at slow: metric worst 185.2 of 200 ps, loop worst 235.0 of 300 ps, history worst 325.0
   of 425 ps, branch worst 181.6 of 200 ps, 0 of 2784 nets over budget
   PASS: pins-to-update delay of the survivor loops at most 12 cycles, limit 12
   PASS: SLVT is 13.42% of all cells, within 25.00%

and 17 four-state runs (12 of the top, 5 of the tile), each a pass. Flat
setup at SS across the tile boundary is +63.9 ps on the survivor paths, +78.9
ps on the branch paths and +146.4 ps on the others.

The shuffle report's summary by bus and bit group, and its 20 worst nets by
margin:

::

   bus       group      bits  nets budget, ps worst, ps mean, ps  over
   survivor  metric      9:0   160        200     185.2    105.3     0
   survivor  loop      43:10   544        300     235.0    142.0     0
   survivor  history   73:44   480        425     325.0    168.4     0
   branch    branch     24:0  1600        200     181.6     83.7     0

::

   source     port           sink       sink port              tiles, um  rep delay, ps budget  margin
   u_tile_12  survivor[9]    u_tile_01  pred_survivor_3[9]         146.6    2     185.2    200    14.8
   u_tile_08  branch_3[24]   u_tile_03  pred_branch_2[24]          174.9    2     181.6    200    18.4
   u_tile_06  branch_2[24]   u_tile_10  pred_branch_1[24]          197.4    2     179.0    200    21.0
   u_tile_13  branch_2[24]   u_tile_06  pred_branch_3[24]          174.9    2     177.3    200    22.7
   u_tile_06  branch_3[22]   u_tile_11  pred_branch_1[22]          146.7    1     175.1    200    24.9
   u_tile_09  branch_0[17]   u_tile_04  pred_branch_2[17]          146.6    2     172.4    200    27.6
   u_tile_02  branch_2[19]   u_tile_10  pred_branch_0[19]          146.7    1     168.3    200    31.7
   u_tile_07  branch_2[17]   u_tile_14  pred_branch_1[17]          197.4    2     167.7    200    32.3
   u_tile_00  branch_3[16]   u_tile_03  pred_branch_0[16]          174.8    2     167.4    200    32.6
   u_tile_12  branch_0[17]   u_tile_00  pred_branch_3[17]          197.4    3     164.8    200    35.2
   u_tile_09  survivor[9]    u_tile_04  pred_survivor_2[9]         146.6    2     164.6    200    35.4
   u_tile_06  branch_3[21]   u_tile_11  pred_branch_1[21]          146.7    2     161.7    200    38.3
   u_tile_03  branch_2[19]   u_tile_14  pred_branch_0[19]          146.7    1     161.7    200    38.3
   u_tile_07  branch_3[11]   u_tile_15  pred_branch_1[11]          146.7    1     161.3    200    38.7
   u_tile_06  branch_2[21]   u_tile_10  pred_branch_1[21]          197.4    2     161.1    200    38.9
   u_tile_03  branch_0[18]   u_tile_12  pred_branch_0[18]          124.1    1     158.5    200    41.5
   u_tile_06  branch_3[19]   u_tile_11  pred_branch_1[19]          146.7    1     158.3    200    41.7
   u_tile_12  branch_0[8]    u_tile_00  pred_branch_3[8]           197.4    2     158.2    200    41.8
   u_tile_07  branch_2[24]   u_tile_14  pred_branch_1[24]          197.4    2     158.1    200    41.9
   u_tile_02  branch_2[13]   u_tile_10  pred_branch_0[13]          146.7    1     158.0    200    42.0

In the ECO stage the shuffle repair found one connection over its bound and
sized up three repeaters. The top's global routing ended with an overflow of
10,607 (192 edges short of tracks), more than in run 36 because the tile's
stronger port drivers changed the top's placement. Detailed routing ended
with no marker.

Hand-off read-back
==================

``make handoff-check`` failed on the pin table of the integration notes,
which still held the pins of run 28. The top's pins are placed by edge in the
layout flow, and the new placement moved them. The table was generated again
from the release LEF (commit ``3349c84``), and the read-back ran again on the
release build with that document: it passes, with every port within its
budget through the views at SS, TT and FF.

::

   FAIL: the pin table in doc/integration.rst differs from .../build/handoff/psd_top.lef
   (after the table was generated again)
   PASS: every port meets its budget through the views, and none reads more than 25 ps above sign-off's slack

Figures
=======

.. table:: Release figures against the last runs before it

   ===============================  ==============  ==============
   Figure                           Runs 6 and 28   Runs 37 and 38
   ===============================  ==============  ==============
   tile setup at SS (ps)            +0.4            +8.8
   tile hold at FF (ps)             +3.2            +5.3
   tile static drop                 0.39%           0.37%
   tile placed cells                13,069          13,400
   top setup at SS (ps)             +10.8           +26.6
   top hold at FF (ps)              +7.1            +8.4
   top static drop                  0.90%           0.68%
   top power, workload at TT (mW)   140.9           144.6
   top DRC, judged markers          1,071           0
   top placed cells                 16,106          16,072
   all placed cells                 225,210         230,472
   latency (cycles)                 29              28
   loop delay, oldest sample        13              12
   shuffle nets over budget         255             0
   flat timing, worst (ps)          +23.9           +34.4
   tile skew, SS (ps)               17.3            18.5
   SLVT share                       16.26%          13.42%
   ===============================  ==============  ==============

The drc check ran the deck on sign-off's default draw of 168 of the 840
windows. The pictures ``20_tile_routed.png`` and ``20_top_congestion.png``
(the placement's congestion map) are copies of ``make pictures`` on this
build, as is the README's picture of the routed top.
