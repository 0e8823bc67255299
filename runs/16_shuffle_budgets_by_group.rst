====================================================
Run 29: shuffle report against budgets by bit group
====================================================

The shuffle report of run 28 tested every survivor net against one wire
budget of 200 ps and every branch net against 225 ps, a second typed figure
that disagreed with the 200 ps of the budget document and the tile's 525 ps
input delay. 255 of 1,184 survivor nets were over, up to 300.8 ps, while flat
timing met with 23.9 ps to spare because the tiles took less than their
shares.

The survivor bus feeds three kinds of logic in the successor. The path metric
feeds the compare, which needs most of the cycle. The phase, frequency and
gain feed their slot's own update, which is formed beside the compare. The
history passes only the select. The budget of the bus was split into these
three groups, each with launch, wire and capture adding up to 775 ps, and the
tile's input delays were raised by as much as each wire share grew (budget
document, section 3). The figures stand in one table in the tile's
constraints, which both the constraints and the report read.

Run 29 is the report on run 28's routed and extracted top, with the pin map
of the same netlists. It changes no layout.

::

   bus       group      bits  nets budget, ps worst, ps mean, ps  over
   survivor  metric      9:0   160        200     180.8    125.4     0
   survivor  loop      43:10   544        300     259.2    133.7     0
   survivor  history   73:44   480        425     300.8    185.5     0
   branch    branch     24:0  1600        200     185.6     70.1     0
   PASS: shuffle wires at slow: metric worst 180.8 of 200 ps, loop worst 259.2 of 300 ps,
   history worst 300.8 of 425 ps, branch worst 185.6 of 200 ps, 0 of 2784 nets over budget

The worst nets by margin, with the distance between the source and sink tiles'
corners and the repeaters passed:

::

   source     port           sink       sink port              tiles, um  rep delay, ps budget  margin
   u_tile_07  branch_2[19]   u_tile_14  pred_branch_1[19]          197.4    2     185.6    200    14.4
   u_tile_03  survivor[9]    u_tile_15  pred_survivor_0[9]         197.4    2     180.8    200    19.2
   u_tile_12  branch_1[10]   u_tile_01  pred_branch_3[10]          146.6    2     177.4    200    22.6
   u_tile_12  branch_0[9]    u_tile_00  pred_branch_3[9]           197.4    2     177.1    200    22.9
   u_tile_12  survivor[9]    u_tile_00  pred_survivor_3[9]         197.4    2     174.3    200    25.7

.. table:: Shuffle report on the layout of run 28, before and after

   ==================================  ==============  ==============
   Figure                              Run 28          Run 29
   ==================================  ==============  ==============
   survivor budget (ps)                200             200, 300, 425
   branch budget (ps)                  225             200
   survivor nets over                  255 of 1,184    0 of 1,184
   branch nets over                    0 of 1,600      0 of 1,600
   smallest margin (ps)                -100.8          +14.4
   ==================================  ==============  ==============

The report was seen to fail on a copy of the constraints with the branch wire
set to 184 ps, 1 ps below the worst branch net (capture raised to keep the sum):
``FAIL: ... branch worst 185.6 of 184 ps, 1 of 2784 nets over budget``. A copy
whose branch row adds up to 759 ps fails before any net is read.

The tile must now meet the raised input delays, which its old layout misses
by about 77 ps on the loop values. That is the work of the next tile run, and
the report's verdict on the signed-off layout is the one that counts.
