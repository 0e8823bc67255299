=============================================
Runs 104 to 112: power of the top's own cells
=============================================

Release 1.3 draws 144.5 mW on the bench's workload at TT (sign-off run 91):
16 tiles of 8.228 mW and 12.82 mW in the top's own cells. This record takes
the top's share down at its causes. Runs 104 to 108 and 110 were built from
commit ``54e8865`` of main, whose tile draws 7.959 mW in its own sign-off
power run, with ``THREADS=5``. Run 104 is that build as it stands, and runs
105 to 110 change the top's flow settings alone. Runs 109, 111 and 112 build
main at ``703bc74``, whose tile draws 7.253 mW, in a scratch clone with these
commits merged. The sign-off figures below come from ``signoff run
signoff/psd_top.toml --only power,slack,clocks``, and those of the
electrical, constrained and ir checks from a run of their own.

1 Where the top's power goes
============================

Sign-off's power of the top is split below by the cells' names and masters.
The repeaters are the layout's ``rebuffer`` cells, and other buffers include
the port buffers and synthesis's own.

.. table:: The top's own cells on the workload at TT, sign-off, mW

   ==============  ========  ========  ========  ========
   Group           Cells     Run 91    Run 104   Run 110
                   (110)
   ==============  ========  ========  ========  ========
   repeaters       5,630     6.213     6.131     5.942
   other logic     5,670     2.183     2.246     2.104
   registers       1,557     2.042     2.120     2.116
   clock tree      137       1.481     1.373     1.373
   other buffers   2,131     0.785     0.801     0.765
   hold buffers    324       0.086     0.097     0.096
   spare cells     162       0.028     0.028     0.028
   total                     12.819    12.796    12.424
   ==============  ========  ========  ========  ========

Of the repeaters' 6.13 mW, 5.01 mW is switching. On release 1.3's layout,
4.36 mW of it was on the wires that they drive and 0.71 mW on pins, most of
them tile pins, and the wires are fixed by the tile map. The shuffle
connections are 114 to 130 um long on average and carry 0.65 to 1.38
repeaters each, one every 86 to 133 um, nearly all BUFx3, the smallest size
that the flow allows. What the repeaters themselves cost is their internal
power (1.10 mW) and their own input pins.

The top's cells were 32.1% SLVT in run 104 (5,010 of 15,613). The repairs
after the clock tree and on the global routes size every cell for slack and
area together, and give threshold no price (``Resized 3355 instances: 891
up, 167 down, 2297 VT`` on the global routes, 3,140 SLVT cells before them
and 5,010 after). At release 1.3, 1,537 repeaters with more than 100 ps of
setup slack at SS were SLVT or LVT. Swapping every SLVT cell of the top to
LVT on run 104's layout, with no regard to timing, gave 0.50 mW less at TT.

2 Power recovery by slack
=========================

The router's ``repair_timing -recover_power`` changed no cell on this top.
On the global routes and on the extracted routes, with margins of 0, 5, 10
and 15 ps and percentages of 10 to 100, it ended every time with the table's
row ``final`` at 0 resized. With the power of a vectorless test priced in,
it removed 2,436 buffers and put in 2,104, missed setup by 186 ps and took it
all back (``The repair is taken back (WNS -186.329, TNS -67742.9, area
-2.7%)``).

``flow/top/recover.tcl`` therefore recovers thresholds itself, on the
extracted routes at the start of the eco stage. It swaps a cell for its
twin of the next slower threshold, which has the same outline and pins, so
no wire is touched, and keeps the swap only where every path through the
cell keeps the setup margin at SS and the block's worst slack does not fall.
A register must also keep the hold margin, and the shuffle connections
through a repeater must stay the guard under their bound, or not slow at all
where they are nearer. The clock trees, clock gates, spare cells, held cells,
the cells between a port and its registers, and twins that the flow bars
keep their thresholds. SLVT goes to LVT first, then LVT to RVT.

Sign-off extracts the long wires with less slack than the flow's timing
gives them, and counts the port budgets from a reference register of its
own. Run 105 kept 20 ps on the flow's timing, with the port cells free, and
sign-off read +4.2 ps at a scan input, where the base had +59.5 ps:

::

   scan_in[7] (in)                         0.6668
   rebuffer6242/Y (BUFx6f_ASAP7_75t_R)     0.7025
   ...
   rebuffer8510/Y (INVx8_ASAP7_75t_L)      0.8986
   u_tile_07/scan_in[0] (psd_tile)         0.9022
                                           0.0042   slack (MET)

The shuffle paths read 7 to 13 ps below the flow's timing. Run 106 kept the
port cells and 30 ps (+20.9 ps at sign-off), and its shuffle report read
8.8 ps of margin on the loop wires, some 6 ps less than the flow's own
measure of the same wires. Run 108 keeps every shuffle connection 10 ps under
its bound and takes no barred twin (the earlier runs had swapped INVx1 and
the xp sizes, which synthesis had put in), and read +22.2 ps. On main's later
tile, the same settings gave +16.8 ps on a shuffle path through two recovered
repeaters (run 109), so run 110 keeps 35 ps. It swapped 3,037 cells from
SLVT to LVT and 2,779 from LVT to RVT, and rerouted 28 nets for the hold and
shuffle repairs after it:

::

   recovery SL to L: 3037 of 4122 cells, setup 21.9 ps, hold 6.0 ps
   recovery L to R: 2779 of 13730 cells, setup 22.1 ps, hold 6.0 ps
   shuffle repair round 1: 0 of 6336 connections over their bound

The table gives sign-off's figures of each setting on the tile of
``54e8865``.

.. table:: Recovery settings and sign-off

   ===  ===================================  =========  ==========  =========
   Run  Settings                             Own (mW)   Setup (ps)  Hold (ps)
   ===  ===================================  =========  ==========  =========
   104  no recovery                          12.796     +27.1       +7.9
   105  20 ps, port cells free, guard 5 ps   12.315     +4.2        +7.8
   106  30 ps, guard 5 ps                    12.402     +20.9       +7.8
   108  30 ps, guard 10 ps                   12.409     +22.2       +7.8
   110  35 ps, guard 10 ps                   12.424     +26.3       +7.8
   ===  ===================================  =========  ==========  =========

3 Clock tree
============

The tree of ``clk`` has 137 SLVT buffers, up to seven from the root to a
leaf, 43 BUFx5, 27 BUFx12f, 25 BUFx4, 23 BUFx6f, 7 BUFx10, 6 BUFx16f and
6 BUFx8, with 0.58 mW of internal power. Its 1.37 mW is mostly switching
(0.79 mW) on the flip-flops' clock pins, 16 tile clock pins of 10.3 fF each
and 0.8 pF of wire. Swapping the built tree's buffers to LVT on run 104's
layout saved 0.14 mW of their internal power at TT, and made the latest
insertion at the registers 64 ps longer at SS.

Run 107 built the tree of LVT buffers on top of run 106's settings. The tree
builder then took 176 buffers, the edges at the flip-flops were slower and
their internal power rose, and the skew at the top's registers doubled, so
the SLVT tree stays. The table gives the flow's final report of both.

.. table:: Clock tree of SLVT and of LVT buffers, flow's final report

   ======================================  ==============  =============
   Figure                                  Run 106 (SLVT)  Run 107 (LVT)
   ======================================  ==============  =============
   tree buffers                            137             176
   insertion at registers, mean, SS (ps)   337.8           342.7
   skew at registers, SS (ps)              16.1            31.6
   setup, SS (ps)                          22.2            25.7
   hold, FF (ps)                           7.9             7.0
   clock tree, flow's power (mW)           1.378           1.422
   registers, flow's power (mW)            2.129           2.184
   own cells, flow's power (mW)            12.600          12.843
   ======================================  ==============  =============

Run 107's figures of the data cells are less sure, since its names differ
from run 104's from the clock tree on, and 1,001 of their pins had no
activity of their own.

4 Spare flip-flops
==================

The top's 18 spare flip-flops (SDFHx1, LVT) draw 28.3 uW of internal power
on the clock, and their clock pins (0.49 fF each) add some 5.4 uW of
switching to the leaves, 0.034 mW together, 0.27% of the top's own cells
and 0.02% of the macro. Tied off the clock they would save that figure, but
a metal-only change that needs one would have to bring the clock to it from
a leaf net, unbalanced. Behind a clock gate of their own, one ICGx2 in each
of the 9 clusters would put 20 fF of gate clock pins on the tree in place of
their 8.8 fF, and save about 0.017 mW. Neither pays, and the spare
flip-flops stay on the tree.

5 Reference register of the delivered SDC
=========================================

Release 1.3's delivered constraints count every port budget of ``clk`` from
``spare_target_flop1``. The session that writes them now stops the clock at
the spare flip-flops while the committed constraints are applied, so that
the mean arrival and the choice count the functional registers alone, and
the assembly takes the stops out of the written file. On run 91's layout the
rule gives ``u_target.sum_high[4][8]``, and on run 110's
``g_column[3].words[10]`` for ``clk``, with ``u_apb.target_taps[21]`` for
``pclk``. ``make handoff-check`` fails where a reference register is a spare
cell, as it does on release 1.3's constraints:

::

   FAIL: psd_top_func.sdc: 126 port delays count from the spare cell spare_target_flop1, which a metal-only change may take off the tree
   FAIL: psd_top_shift.sdc: 130 port delays count from the spare cell spare_target_flop1, which a metal-only change may take off the tree

``make handoff-check-bad`` refused all 11 of its inputs on the views of run
110, the new one among them (``refused: sdc_spare_reference``).

6 Results
=========

The table sets run 110 beside run 104, and run 111 beside run 112 on main's
later tile. Sign-off's figures are marked, the others come from the
project's own checks and the flow's final report.

.. table:: Before and after

   ====================================  ==========  ==========  ==========  ==========
   Figure                                Run 104     Run 110     Run 112     Run 111
   ====================================  ==========  ==========  ==========  ==========
   tile                                  54e8865     54e8865     703bc74     703bc74
   recovery                              no          35 ps       no          35 ps
   own cells, sign-off, TT (mW)          12.796      12.424      12.542      12.209
   own cells, flow's report (mW)         12.991      12.622      --          --
   setup, SS, sign-off (ps)              +27.1       +26.3       +22.8       +23.0
   hold, FF, sign-off (ps)               +7.9        +7.8        +7.2        +7.2
   shift mode setup, SS, flow (ps)       +383.6      +383.6      --          --
   skew at recursion registers, SS (ps)  17.0        17.0        9.9         9.9
   skew at recursion registers, FF (ps)  12.7        12.7        11.6        11.6
   shuffle margin, metric (ps)           39.6        19.0        45.2        20.0
   shuffle margin, loop (ps)             49.8        14.6        44.4        17.4
   shuffle margin, history (ps)          93.4        42.9        92.7        31.6
   shuffle margin, branch (ps)           27.3        13.0        9.2         8.4
   SLVT cells of the top                 5,010       1,973       --          --
   SLVT share of the macro               14.68%      13.40%      --          --
   own cell area (um2)                   2,086.8     2,086.6     --          --
   static drop, sign-off                 0.85%       0.83%       --          --
   ====================================  ==========  ==========  ==========  ==========

With the tile of ``54e8865``, the macro draws 16 x 7.959 + 12.424 =
139.77 mW in run 110, 0.37 mW less than run 104's 140.14 mW. On main's later
tile the recovery takes the top's own cells from 12.542 to 12.209 mW
(0.33 mW), and the macro from 128.59 to 128.26 mW. Run 110 also passed
sign-off's clocks (16 items), electrical (13), constrained (19) and ir
checks, and its worst drop fell from 5.94 to 5.82 mV (VSS). ``make handoff-check`` passed,
with every port at most 0.3 ps above sign-off, and ``make
handoff-sdc-equiv`` passed, with the outputs 0.65 to 32.78 ps below
sign-off's slack at SS.

7 What failed or went unchecked
===============================

``make handoff-check`` fails on run 104 and run 110 alike at the top's spare
table: the layout of ``54e8865`` puts the cluster ``output`` at
(330.372, 114.210) um and leaves ``u_output.u_pick_final.best_payload[5]``
90.3 um from a cluster, over the limit of 70 um. The recovery moves no cell,
so the table was skipped (``SPARE_TABLE=true``) to run the other steps.

The flow's power report (``make power-top``) reads the activity of a
sign-off run by name. On run 104's layout the activity of release 1.3 left
3,174 repeater pins, 13,538 pins of other logic and 1,196 of other buffers
unannotated, and read 14.18 mW. With run 104's own activity only the 1,033
register clock pins and the 117 clock buffers of the tree, which take the
clock's activity, were left, and it read 12.99 mW, 0.19 mW over sign-off. At
placement the clock is ideal, and the flip-flops' internal power reads
16.6 mW, so stages are judged after the tree. ``make power-top`` stopped on
a missing activity file and on an empty one, as it must.

Not tried: fewer repeaters on the history wires, which keep 31.6 ps or
more, since a 130 um wire with four tile loads needs a repeater for its
slew; smaller registers (the equalizer's 66 SDFHx4 of ``pair_history`` draw
0.37 mW but feed its worst paths); other buffer lists for the tree. No run
here had a whole sign-off, DRC, LVS or an equivalence check, and runs 111
and 112 had no drop analysis.
