================================================
Runs 62 to 65: release 1.1 from a clean checkout
================================================

``make signoff THREADS=10`` ran twice from a fresh clone with an empty build
folder. The first run, of commit ``a4bf314`` (02:38 to 03:24 UTC), signed off
the tile (run 62) and the top (run 63) and passed every own check and the
hand-off read-back, and then ended with an error in the list of worst paths,
which could not read a path to an output port:

::

   ValueError: no data stages or clock pins on the path from u_gain.delay_line[275]$_SDFF_PP0_ to corrected0[3]
   make: *** [Makefile:301: signoff] Error 2

The list now takes the reference register as the capture clock of such a
path (commit ``1f62805``, which changes no layout input). The second run, of
commit ``1f62805`` (03:25 to 04:04 UTC), is the release. It rebuilt the tile
(run 64) and the top (run 65) to GDS, signed both off with ``--record``, ran
the own checks, built the hand-off views, read them back and listed the worst
paths, and ended without an error. Both runs gave the same layouts: every
figure below is equal in the two, and so are their pins.

Before the release, the top with the pin plan, the tile of runs 40 to 42 and
the global-route changes of runs 43 to 54 (column 1 still mirrored, the
layout that run 55 repeats) was taken through the final stage and sign-off's
``slack``, ``constrained``, ``routing`` and ``ir`` checks (run 68, numbered
after the release). All four passed, with setup +25.4 ps at SS, hold +6.8 ps
at FF and a drop of 0.61% (VDD) and 0.60% (VSS), which showed the three lines
of work sound together before the tile-map change was added.

1 Verdicts
==========

::

   SIGNOFF PASS psd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  design       14 of 14 items passed, 54 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  crossings    6 of 6 items passed, 94 s
   PASS  coverage     3 of 3 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 132 s
   PASS  electrical   13 of 13 items passed, 133 s
   PASS  slack        36 of 36 items passed, 134 s
   PASS  corners      11 of 11 items passed, 134 s
   PASS  rtl          6 of 6 items passed, 150 s
   PASS  grid         7 of 7 items passed, 154 s
   PASS  gatesim      24 of 24 items passed, 154 s
   PASS  macros       7 of 7 items passed, 159 s
   PASS  power        4 of 4 items passed, 247 s
   PASS  clocks       16 of 16 items passed, 270 s
   PASS  constrained  19 of 19 items passed, 270 s
   PASS  exceptions   3 of 3 items passed, 272 s
   PASS  sdc          21 of 21 items passed, 273 s
   PASS  routing      6 of 6 items passed, 394 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 564 s
   PASS  lvs          7 of 7 items passed, 602 s
   PASS  drc          3 of 3 items passed, 1362 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drc check ran the deck on sign-off's default draw of 168 of the top's 840
windows.

2 Worst paths
=============

``make worst-paths`` lists the five worst paths of the clock ``clk`` from
sign-off's reports of the function mode. The skew is the capturing clock's
arrival less the launching one's, with the reference register standing in at
a port, and the largest stage is the cell or wire with the largest delay on
the data path.

::

   psd_tile: setup at SS
   slack, ps  start                                  end                              data, ps skew, ps  largest stage
         9.2  u_gain.delay_line[275]$_SDFF_PP0_      corrected0[3]                        89.2     -1.7  cell u_gain.delay_line[275] (SDFHx1_ASAP7_75t_SL) 53.6 ps
         9.4  u_acs.survivor[31]$_SDFF_PP0_          survivor[31]                         84.4     -6.2  cell u_acs.survivor[31] (SDFHx4_ASAP7_75t_SL) 45.5 ps
         9.4  u_acs.survivor[58]$_SDFF_PP0_          survivor[58]                         84.5     -6.0  cell u_acs.survivor[58] (SDFHx4_ASAP7_75t_SL) 44.4 ps
         9.5  u_acs.survivor[13]$_SDFF_PP0_          survivor[13]                         84.4     -6.2  cell u_acs.survivor[13] (SDFHx4_ASAP7_75t_SL) 47.3 ps
         9.8  u_acs.survivor[10]$_SDFF_PP0_          survivor[10]                         84.3     -6.0  cell u_acs.survivor[10] (SDFHx4_ASAP7_75t_SL) 44.6 ps
   psd_tile: hold at FF
         8.1  sample0[0]                             u_window.window[32]$_SDFF_PP0_       32.5    +12.7  cell input508 (BUFx4_ASAP7_75t_R) 16.7 ps
         8.1  sample1[0]                             u_window.window[40]$_SDFF_PP0_       32.6    +12.8  cell input516 (BUFx4_ASAP7_75t_R) 16.8 ps
         8.2  sample1[1]                             u_window.window[41]$_SDFF_PP0_       32.6    +12.8  cell input517 (BUFx4_ASAP7_75t_R) 16.8 ps
         8.2  sample0[1]                             u_window.window[33]$_SDFF_PP0_       32.5    +12.6  cell input509 (BUFx4_ASAP7_75t_R) 16.7 ps
         8.2  sample1[7]                             u_window.window[47]$_SDFF_PP0_       32.4    +12.5  cell input523 (BUFx4_ASAP7_75t_R) 16.7 ps
   psd_top: setup at SS
        18.2  adc_sample1[1]                         u_equalizer.pair_history[13]        370.2    -46.1  cell _19487_ (AO32x1_ASAP7_75t_R) 70.7 ps
        21.3  u_equalizer.pair_history[66]           u_equalizer.older_sum1[5]           708.2    -37.5  cell u_equalizer.pair_history[66] (SDFHx2_ASAP7_75t_SL) 87.8 ps
        23.5  u_control.equalizer_taps[45]           u_equalizer.older_sum0[30]          700.9    -41.7  cell u_control.equalizer_taps[45] (SDFHx1_ASAP7_75t_SL) 67.9 ps
        24.3  adc_sample1[3]                         u_equalizer.pair_history[16]        369.5    -43.3  cell _19624_ (OA211x2_ASAP7_75t_R) 46.3 ps
        26.9  u_control.equalizer_taps[45]           u_equalizer.older_sum0[12]          693.9    -41.7  cell u_control.equalizer_taps[45] (SDFHx1_ASAP7_75t_SL) 67.9 ps
   psd_top: hold at FF
         6.2  u_control.target_taps[24]              u_control.target_taps[39]            23.6    +27.9  cell u_control.target_taps[24] (SDFHx4_ASAP7_75t_SL) 23.5 ps
         7.2  u_control.equalizer_taps[73]           u_control.equalizer_taps[35]         24.3    +28.0  cell u_control.equalizer_taps[73] (SDFHx4_ASAP7_75t_SL) 24.2 ps
         7.3  u_control.equalizer_taps[15]           u_control.equalizer_taps[12]         24.7    +28.2  cell u_control.equalizer_taps[15] (SDFHx4_ASAP7_75t_SL) 24.5 ps
         7.6  u_control.equalizer_taps[44]           u_control.equalizer_taps[61]         25.2    +28.3  cell u_control.equalizer_taps[44] (SDFHx4_ASAP7_75t_SL) 25.0 ps
         7.8  u_control.equalizer_taps[53]           u_control.equalizer_taps[38]         25.4    +28.2  cell u_control.equalizer_taps[53] (SDFHx4_ASAP7_75t_SL) 25.3 ps

(The register suffix ``$_SDFF_PP0_`` is left out of the top's names above.)

The tile's setup is set by its output ports, whose registers' clock-to-output
takes half of the 100 ps that the tile keeps of the cycle, and its hold by the
sample inputs, whose registers now sit on a leaf of their own (runs 40 to 42)
and capture 12.7 ps after the reference register, of which about 12 ps is the
derates on the clock insertion. The top's worst setup path is a west input:
hold repair put three buffers (``hold11145``, ``hold11146``, ``hold9014``) on
``adc_sample1[1]`` for the fast corner, which cost it about 90 ps at SS. The
other setup paths are the equalizer's multiply-accumulate. Every worst hold
path of the top is a scan shift path between configuration shadows on the
same leaf pair, 28 ps of clock skew against a 24 ps clock-to-output.

3 Global routing
================

The top's global route ended over the adjusted capacity before detailed
routing, as in run 56, and detailed routing cleared it with no marker:

::

   [INFO GRT-9010] 4212 gcell edges exceed the adjusted capacity by 4488 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (187.0, 127.7) (189.2, 130.0) um: 111% of what detailed routing can fill; 0.9% of the die is above 100%.
   [INFO GRT-9010] 3692 gcell edges exceed the adjusted capacity by 3902 tracks; all have free tracks.

The picture ``26_top_grt_congestion.png`` draws this overflow over the tile
array (``flow/top/congestion_map.py --scale 2``); most of it lies in the
channel between rows 0 and 1 over column 2. ``26_top_place_congestion.png``
is the placement's congestion map from ``make pictures``, and
``26_tile_routed.png`` and the README's picture the routed tile and top.

4 Own checks and hand-off
=========================

::

   PASS: scan shift of psd_tile: 2 chains (lengths 560, 559), 64 bits each at the expected cycle and polarity
   PASS: scan shift of psd_top: 17 chains (lengths 1206, ..., 1193, ..., 175), 64 bits each at the expected cycle and polarity
   PASS: flat timing across the tile boundary: worst 34.6 ps (other hold at fast)
   PASS: clock spread at the recursion registers of all 16 tiles: slow 24.7, fast 19.6 ps, limit 120 ps
   PASS: shuffle wires at slow: metric worst 181.2 of 200 ps, loop worst 266.5 of 300 ps, history worst 349.3
   of 425 ps, branch worst 172.0 of 200 ps, 0 of 2784 nets over budget
   PASS: pins-to-update delay of the survivor loops at most 12 cycles, limit 12
   PASS: SLVT is 13.16% of all cells, within 25.00%
   PASS: the pin table in doc/integration.rst matches .../build/handoff/psd_top.lef
   PASS: the strap table in doc/integration.rst matches .../build/handoff/psd_top.lef
   PASS: psd_top_func.sdc psd_top_shift.sdc source no file and name no path outside .../handoff
   PASS: every port meets its budget through the views, and none reads more than 25 ps above sign-off's slack

The 17 four-state runs passed. Flat setup at SS across the tile boundary is
+39.0 ps on the survivor paths, +60.6 ps on the branch paths and +102.4 ps on
the others.

The pin table of the integration notes was generated from the layout of
commit ``eb5cd0f`` (run 39) and matched the release LEF unchanged. The signal
pins of the release LEF were also compared, rectangle by rectangle, with
three other layouts: the second placement of run 39 (density 0.66), the top
with column 1 still mirrored on the present tile, and the first release run.
All 152 are identical in each.

5 Figures
=========

.. table:: Release figures against release 1.0

   ===============================  ==============  ==============
   Figure                           Runs 37 and 38  Runs 64 and 65
   ===============================  ==============  ==============
   tile setup at SS (ps)            +8.8            +9.2
   tile hold at FF (ps)             +5.3            +8.1
   tile static drop                 0.37%           0.38%
   tile placed cells                13,400          13,420
   top setup at SS (ps)             +26.6           +18.2
   top hold at FF (ps)              +8.4            +6.2
   top static drop                  0.68%           0.74%
   top power, workload at TT (mW)   144.6           145.0
   top DRC, judged markers          0               0
   top placed cells                 16,072          16,096
   global route overflow (tracks)   10,607          4,488
   flat timing, worst (ps)          +34.4           +34.6
   tile skew, SS (ps)               18.5            24.7
   SLVT share                       13.42%          13.16%
   shuffle, smallest margin (ps)    14.8            18.8
   ===============================  ==============  ==============

6 Delivered constraints
=======================

``make handoff-sdc-equiv`` ran on the release build after the release run. It
names the reference registers ``u_control.equalizer_taps[23]`` for ``clk``
and ``u_apb.target_taps[0]`` for ``pclk``, and passes:

::

                               views, three corners                sign-off parasitics, one corner
   mode  corner check ports    worst deliv. - orig.      worst deliv. - orig.  deliv. - sign-off, outputs
   func  SS     setup   147    14.34   +0.00  +0.00      18.93  -24.29 +21.03               -33.45  -5.53
   func  SS     hold    145    35.61   +0.00  +0.00      34.52  -21.20 +24.12               -30.13  -1.48
   func  FF     setup   147   199.84   +0.00  +0.00     189.18   -3.26  +0.94               -21.33  -3.32
   func  FF     hold    145     9.36   +0.00  +0.00       9.11   -3.52  +1.28               -19.09  -2.05
   PASS: the delivered constraints hold sign-off's clocks, port delays and exceptions, every port slack is
   within 0.05 ps of the committed constraints' at the three corners they were written at, and every port
   meets its budget one corner a session on sign-off's parasitics

Timed one corner a session, a port's slack under the delivered file differs
from that under the committed one by up to 24 ps at SS, and the outputs read
up to 33.5 ps less slack than in sign-off, because one reference register
stands for the mean arrival at all three corners. Every port meets its
budget either way.

Not checked: the DRC deck ran on sign-off's sample of windows only.
