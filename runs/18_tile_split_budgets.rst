====================================================
Runs 32 and 33: tile closure under the split budgets
====================================================

The tile had signed off with +0.4 ps of setup at SS and +3.2 ps of hold at FF
(run 6). The split survivor budgets (run 29) raised the input delay of the
loop values from 300 to 400 ps, and on the old routed tile that group missed
by 76.9 ps. The worst path ran from ``pred_survivor_2[34]`` through an input
buffer, an inverter, a full adder and an AND-OR chain of the phase sum into
the survivor register, 410 ps from the port. The flat run reads the tile 4 to
6 ps worse than the tile alone, so setup also had to end at least 6 ps above
zero.

Causes and fixes, in the order the runs found them:

- Synthesis had built the phase and frequency sums for a 475 ps share. With
  the new input delays in its constraints, and at high effort, it built them
  for 375 ps: the loop group went from -76.9 to about -12 ps after the clock
  tree, and the tile from 11,849 to 11,538 synthesized cells (run 32).
- Global placement had pulled port registers towards their logic. The
  ``history_tail`` registers stood about 50 um from their east pins and the
  sample input buffers 30 um from their west pins. After global placement the
  flow now moves each registered output's driver and each input's buffer,
  reset gate and first register next to its pin, with output registers of
  SDFHx4 in SLVT, BUFx12f port buffers and a separate INVx4 for each output
  whose first inverter also feeds internal logic.
- The repair after the clock tree timed ports 12 ps worse than sign-off and
  kept working on a miss it could not fix. It now times them as sign-off does.
  The sample inputs trade setup against hold at about 2.4 ps at SS for each
  ps at FF, so their buffer, gate and first register are sized together and
  then held.
- The die sized itself from the smaller netlist's area and came out 54 nm
  wider. The outline is now fixed at the specification's 61.884 x 39.420 um,
  and the flow stops if utilization lands more than a point from 68% (67.5%).

Run 33, with all of these, and its whole sign-off (before its figures were recorded):

::

   PASS  slack        30 of 30 items passed, 91 s
   PASS  ir           2 of 2 items passed, 543 s
   PASS  drc          3 of 3 items passed, 592 s
   FAIL  record       10 of 14 items passed, 0 s
   figures: synth_cells=11538 die_area_um2=2439.5 core_area_um2=2331.2 cell_area_um2=1746.1
   wire_length_um=46575 power_mw=8.2224 period_ns=0.8 setup_slack_ns=0.008839 hold_slack_ns=0.005268
   SIGNOFF FAIL psd_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults

The one failure is the record of run 6's figures, which a run with
``--record`` replaces. The worst paths at SS are the sample inputs into the
window registers:

::

   sample1[3] -> u_window.window[43]/D  +8.8
   sample1[5] -> u_window.window[45]/D  +9.0
   sample0[4] -> u_window.window[36]/D  +9.0

.. table:: Worst setup at SS by port group, sign-off's timer (ps)

   ===========================  ==============================  ========
   Group                        Run 6 layout, split budgets     Run 33
   ===========================  ==============================  ========
   metric in                    +5.8                            +11.6
   loop values in               -76.9                           +11.5
   history in                   +87.9                           +20.0
   branch in, out               +2.4, +4.7                      +9.3, +10.3
   survivor out                 +0.4                            +9.3
   corrected pair out           +0.6                            +9.2
   samples in                   +1.6                            +8.8
   register to register         +7.3                            +15.1
   hold at FF                   +3.2                            +5.3
   placed cells                 13,069                          13,400
   utilization, start / routed  68% / 73.0%                     67.5% / 75.4%
   SLVT share of the tile       15.3%                           12.5%
   ===========================  ==============================  ========

Hold at FF ends at +5.3 ps on the sample inputs, short of the 6 ps that was
aimed at: their capture registers are on the gated branch of the tile's tree,
which arrives about 20 ps early at SS and 13 ps late at FF, and setup and hold
on these paths add up to only 14 to 15 ps. The tile's insertion delay moved
from 122 to about 125 ps, so the top's views, tree and flat timing are built
again from this tile.
