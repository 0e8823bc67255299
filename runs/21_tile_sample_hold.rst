=================================================
Runs 40 to 42: tile hold on the sample inputs
=================================================

The release tile (run 37) signed off with hold +5.3 ps at FF, on the paths
from ``sample0`` and ``sample1`` into their first registers
(``u_window.window[32]`` to ``[47]``). The flat run may read a tile's hold up
to 6 ps worse than the tile alone, so the tile must show at least +6 ps in its
own sign-off. The runs below bring it to +8.1 ps with setup at SS at +9.2 ps,
from a change to the tile's clock tree after it is built. Run 40 is the
trial with the new leaf ahead of the repair, run 41 the trial without the
resize of the old leaves, and run 42 the final layout.

1 Cause
=======

The worst hold path of the release sign-off at FF, clock lines only:

::

   20   10.0920    0.0149    0.0190    0.0674 ^ clkbuf_leaf_56__01120_/Y (BUFx5_ASAP7_75t_SL)
                   0.0149    0.0004    0.0678 ^ u_gain.delay_line[159]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                             0.0000    0.0678 v input external delay
    1    0.9107    0.0069    0.0167    0.0850 v input514/Y (BUFx4_ASAP7_75t_R)
    1    0.6534    0.0054    0.0152    0.1002 v _20287_/Y (AND2x6_ASAP7_75t_R)
   19   16.0368    0.0194    0.0233    0.0799 ^ clkbuf_leaf_7__01120_/Y (BUFx6f_ASAP7_75t_L)
                   0.0208    0.0029    0.0828 ^ u_window.window[38]$_SDFF_PP0_/CLK (SDFHx2_ASAP7_75t_SL)
                             0.0080    0.0908   clock uncertainty
                             0.0042    0.0950   library hold time
                                       0.0053   slack (MET)

The input delay counts from the early arrival at the reference register
(67.8 ps) and the capture takes the late arrival at the window register
(82.8 ps), with no reconvergence credit between them. About 12 ps of the
15 ps between them are the early and late derates on the 74 ps of insertion
at FF, which every port path carries. The remaining 3 ps came from the leaf.
Ten of the 16 sample registers (``window[35]`` to ``[39]`` and ``[43]`` to
``[47]``) were on ``clkbuf_leaf_7__01120_``, whose registers arrive 2.4 ps
(FF) and 3.3 ps (SS) after the mean of all 1,119 registers. It is the third
latest leaf of the tree, fed over some 25 um from ``clkbuf_2_0__f__01120_``.
The other six sample registers were on ``clkbuf_leaf_3__01120_`` (-0.1 ps and
+0.3 ps) and ended with hold between +8.2 and +8.9 ps.

The threshold swaps on the routed tile could not mend the ten. Their input
buffer and gate were already RVT, so no slower threshold was left, and the
paths ended with setup between +8.8 and +13.7 ps and hold between +5.4 and
+6.2 ps in that stage. Seven of them had also been sized to SDFHx4 SLVT. In a
timing session on the release layout, that cell gives ``window[43]`` hold
+6.2 ps and setup +8.9 ps, where SDFHx2 SLVT gives +5.8 ps and +13.3 ps.

2 Fix
=====

After the repair that follows the clock tree, the 16 sample registers are
taken off their leaves and given a leaf of their own (``clkbuf_sample``,
BUFx6f LVT like the leaf it replaces). It is placed at their centre
(0.89, 32.67 um) and fed from the same branch net. The two leaves that lose
them are sized again so that their other registers keep their arrival
(``clkbuf_leaf_3__01120_`` to BUFx5 SLVT, ``clkbuf_leaf_7__01120_`` to BUFx4f
LVT, each within 1 ps at the clock-tree stage). The sizing of the input cells
then runs as before, and on the new edge it chose SDFHx2 SLVT for all 16
registers.

Two trials decided the order and the resize:

- With the new leaf ahead of the repair, the repair took another course, and
  the clock-tree stage report showed ``survivor[34]`` at -5.1 ps where the
  release had met. The leaf now comes after the repair, whose result is then
  the release's (WNS 0.0 in the same report).
- Without the resize, sign-off gave hold +7.4 ps and setup +9.0 ps, but the
  spread at the recursion registers of all 16 tiles rose from 18.5 to 22.1 ps
  at SS. The survivor registers left on the lightened leaves
  (``survivor[11]``, ``[23]`` to ``[30]`` and ``[32]``) came up to 5.8 ps
  earlier.

No constraint, budget or margin changed.

3 Results
=========

The routed arrivals, taken midway between early and late and counted from the
mean of all registers, are given below for the leaves concerned.

.. table:: Leaf arrivals against the mean (ps)

   ==========================  ============  ===========  ========  ========
   Leaf                        Cell          Registers    FF        SS
   ==========================  ============  ===========  ========  ========
   release, leaf 7             BUFx6f LVT    19 (10)      +2.4      +3.3
   release, leaf 3             BUFx6f LVT    19 (6)       -0.1      +0.3
   final, ``clkbuf_sample``    BUFx6f LVT    16 (16)      +0.7      +0.7
   final, leaf 7               BUFx4f LVT    9            +1.0      +1.3
   final, leaf 3               BUFx5 SLVT    13           +0.6      -0.6
   ==========================  ============  ===========  ========  ========

The number in brackets counts the sample registers. The 22 registers that
stayed on leaves 3 and 7 moved by at most 1.5 ps at FF and 2.1 ps at SS, and
the other 1,081 by at most 1.1 ps.

The final layout's sign-off ran whole and passed:

::

   SIGNOFF PASS psd_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   figures: synth_cells=11538 die_area_um2=2439.5 core_area_um2=2331.2 cell_area_um2=1748.6 wire_length_um=46621
   power_mw=8.208 period_ns=0.8 setup_slack_ns=0.009161 hold_slack_ns=0.008059

Its worst paths:

::

   FF hold   sample0[0] -> u_window.window[32]/D     +8.1
             sample1[0] -> u_window.window[40]/D     +8.1
             sample1[1] -> u_window.window[41]/D     +8.2
   SS setup  u_gain.delay_line[275] -> corrected0[3]  +9.2
             u_acs.survivor[31] -> survivor[31]       +9.4
             u_acs.survivor[58] -> survivor[58]       +9.4

The table compares the release with the trial without the resize and with the
final layout. Sign-off figures come from its slack check, the sample ranges
from the threshold swap stage, and the spread, flat timing and shuffle margins
from the project's own checks.

.. table:: Before and after

   ====================================  ==============  ==============  ==============
   Figure                                Release         Trial           Final
   ====================================  ==============  ==============  ==============
   tile setup at SS (ps)                 +8.8            +9.0            +9.2
   tile hold at FF (ps)                  +5.3            +7.4            +8.1
   sample inputs, setup at SS (ps)       +8.8 to +13.7   +10.5 to +11.3  +10.3 to +11.0
   sample inputs, hold at FF (ps)        +5.4 to +8.9    +7.5 to +8.5    +8.2 to +9.2
   spread at recursion registers (ps)    18.5, 11.5      22.1, 13.3      19.8, 11.7
   flat timing, worst (ps)               +34.4           +34.4           +34.2
   shuffle, worst of metric and branch   185.2, 181.6    185.2, 181.4    185.2, 181.3
   tile clock latency (ps)               124.6           --              124.3
   placed cells                          13,400          13,416          13,420
   cell area (um2)                       1,746.1         --              1,748.6
   SLVT share of the tile                12.5%           12.0%           11.7%
   global route overflow (tracks)        1               --              8
   detailed route markers                0               0               0
   ====================================  ==============  ==============  ==============

The SLVT share of both levels, with the release top, is 12.66%. The final netlist is proved equal to the
RTL by the equivalence checker. The tile runs from RTL to GDS in 3 minutes
54 seconds on four threads, 45 seconds of it in the clock-tree stage, and a
second build from an empty folder gave the same DEF, netlist and SPEF.

4 Not checked
=============

The top was not built again. Flat timing, the spread and the shuffle report
read the new tile's netlist and SPEF under the release top, whose tree and
placement were made from the release tile's views. The tile's latency moved by
0.3 ps, but the top's sign-off, its check of levels against this run, the
hand-off views and their read-back were not run. The four-state runs were not
repeated, since the RTL did not change. The sign-off ran without
``--record``, so the recorded figures are still those of run 37.
