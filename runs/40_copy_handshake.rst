======================================================
Runs 200 to 213: release 1.6, the copy after a reset
======================================================

Release 1.6 mends the configuration copy handshake after a reset of either
domain. It is a new run of the top on the mended RTL, with the tile of
release 1.5 unchanged (the same netlist and layout, rebuilt from the same
files), and with the function, register map, clock, pins and outline of
release 1.5.

1 Tests before the mend
=======================

Three ``rst_n`` pulses timed against the ``pclk`` edges of a copy were added
to the generated run ``reset_clk`` (``b73e8ae``), and each failed on the RTL
of that commit, which is the RTL of release 1.5 (run 200):

::

   ERROR at 2222.100 ns: pclk cycle 221: read of 004 returns 00000000, expected 00000003
   ERROR at 2388.300 ns: cycle 2984: sector 6 word 0 is bits 1 sample0 0f sample1 13, expected [j0 2954: bits 0 sample0 46 sample1 d5] ...
   ERROR at 2676.300 ns: cycle 3343: sector 7 has 185 words, expected 48 to 165
   ERROR at 2802.100 ns: pclk cycle 279: read of 004 returns 00000000, expected 00000001

The first is a ``START_GAIN`` write held by a copy whose request was still in
the first synchronizer stage when ``rst_n`` fell. ``pclk`` saw the request
1, 0, 1 and took it twice. The ``clk`` side captured on the first hold, and
the second take cleared ``pending`` for the write, which no copy took, so the
next sector ran on the old start gain. The second is a restart 28 cycles
after a reset that fell just after a grant, where the new request was
answered by the hold of the request from before the reset. The third is
``STATUS`` read back to back after a reset inside a copy, which read idle
while the copy that the reset calls for was still due. The other eleven runs
passed, and the other generated cases came out unchanged.

A unit testbench of the APB block and the control (``make handshake``) swept
resets of either domain across the copy (run 201). On the RTL before the
mend, with the bench's ``pclk_tick`` connections removed, 656 of its 838
cases failed, 1,526 misses in all:

.. table:: Handshake sweep before and after the mend

   =====================================  =====  ======  =======
   Sweep                                  Cases  Before  After
   =====================================  =====  ======  =======
   ``rst_n`` over the first ``pclk``      576    517     0
   cycles after a grant
   ``rst_n`` across a held write          90     64      0
   one- and two-edge ``pclk`` resets      72     12      0
   around the take
   random                                 100    63      0
   =====================================  =====  ======  =======

A one-edge ``pclk`` reset just after a take lost the writes set up two and
three edges later: the reset forced the hold low for one edge while the
request was still high, and the next edge took again with no capture.

2 The mend
==========

``psd_apb`` drives ``pclk_tick``, which changes at every ``pclk`` edge
outside the ``pclk`` reset. After a ``clk`` reset ``psd_control`` grants the
copy only once it has seen four ``pclk`` edges and the hold low: the first
edge may come before the request fell, and three more carry the low request
through both synchronizer stages and the hold register. The hold follows
the synchronized request in every cycle, the ``pclk`` reset included, and
``STATUS.active`` stays high from a ``clk`` reset until its copy is over
(``e14cbd7``). The crossing list of the top names ``u_apb.pclk_tick`` among
the synchronized levels.

On the mended RTL the bench's 12 runs passed, ``reset_clk`` among them, all
838 cases of the sweep passed (20,000 further random cases too), and the
four-state runs passed. The top's function checks passed with the new cases:

::

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed

The mutants' draw held none of the new logic. Three of its 20 control
mutants survived that the same draw on release 1.5 had caught in
``reset_clk``: the reset of the live flags held off in tiles 4, 12 and 2
(mutants 103, 104 and 110). Section 3 gives the cause and the stronger run.

3 Live flags after a short reset
================================

A two-cycle ``clk`` reset leaves stale live flags in a tile whose reset of
them is lost, and the restart then updates that tile's survivor and loops
after their start load. The corrupted values reach a word only where the
decided path passes the tile's state in the first pairs after the start, so
whether a run sees them depends on the samples at the restart. To measure
it, a copy of the RTL kept the flags of one named tile through the reset, and
``reset_clk`` ran once with each of the 16 tiles so changed (run 206):

.. table:: Tiles whose kept live flags fail reset_clk

   ==========================================  ============  ====================================
   Cases and RTL                               Tiles caught  Tiles
   ==========================================  ============  ====================================
   release 1.5, two short resets               7 of 16       0, 1, 2, 4, 6, 10, 12
   mended RTL, two short resets                7 of 16       0, 1, 7, 9, 10, 11, 15
   mended RTL, six short resets                11 of 16      all but 4, 6, 8, 13, 14
   mended RTL, fourteen short resets           16 of 16      all
   ==========================================  ============  ====================================

The two short resets of release 1.5 caught 7 tiles, among them the three of
the draw. On the mended RTL each restart comes some 45 cycles later, on
other samples, and caught 7 other tiles. The run now applies fourteen short
resets in sectors, each followed by a restart, which catch every tile, and
the windows of every restart after a ``clk`` reset follow the specification's
figures (98 to 163 cycles after the cycle in which ``rst_n`` rises) in place
of 35 to 140 cycles. With them the drawn mutants 103, 104 and 110 fail the
run, the RTL before the mend fails the earlier restarts as well as the three
new parts, and a version of the cases with the old windows showed each of
the three new parts failing on that RTL by itself. ``reset_clk`` simulates
5.6 us, and the twelve runs together stay well within sign-off's budget.

4 Layout of the top
===================

The top was laid out again from synthesis with the tile of release 1.5 (run
202). Synthesis gave 9,358 cells against 9,231. Equivalence of the final
netlist with the RTL passed at both levels, and a record run of the top
(sign-off without its DRC deck) passed 28 checks with setup +29.2 ps and
hold +6.4 ps.

The own checks on that layout (run 203) failed the hand-off check of the
spare cells:

::

   top: 9 clusters, 162 spare cells of 16002 placed (1.01%), registers within 72.2 um of a cluster (farthest g_column[2].words[17]$_SDFF_PP0_)
   FAIL: g_column[2].words[17]$_SDFF_PP0_ lies 72.2 um from the nearest cluster, more than 70 um
   FAIL: the top spare table in doc/integration.rst differs from ...

The survivor registers of column 2 had moved north in the east half of the
channel between columns 2 and 3 (up to y = 142.3 um), and the nearest
cluster, at the crossing of that channel with the channel between rows 0 and
1, was 72.2 um away. The crossings of the channel between rows 1 and 2 stay
free for the global route, so the crossing of the east channel with the
channel between rows 2 and 3 got a fifth crossing cluster (``2c4cbd2``).
A DRC draw of the run 202 layout was stopped when the layout was rebuilt
(run 204), and gave no result.

The rebuilt top (run 205) holds 180 spare cells, every register within
59.2 um of a cluster. Its global route ended 16 tracks over on 16 gcell
edges, and 10 tracks on 10 edges after the flow's repair, against 21 tracks
on 20 edges (18 on 16) in run 202 and 23 on 21 (16 on 13) in release 1.5. Its
record run passed 28 checks and wrote the top's figures to
``runs/signoff.csv``, and the own checks passed on it.

.. table:: Top layouts of this record

   =====================================  =============  =============  =============
   Figure                                 1.5, run 164   run 202        run 205
   =====================================  =============  =============  =============
   synthesized cells                      9,231          9,358          9,358
   placed cells (own)                     16,001         16,002         16,270
   setup at SS (ps)                       +24.9          +29.2          +28.0
   hold at FF (ps)                        +7.3           +6.4           +7.2
   power, whole macro (mW)                123.7          123.7          124.0
   global route over (tracks, edges)      23, 21         21, 20         16, 16
   after the flow's repair                16, 13         18, 16         10, 10
   spare cells, farthest register         162, 61.3 um   162, 72.2 um   180, 59.2 um
   =====================================  =============  =============  =============

5 The release run
=================

The first ``make signoff THREADS=12`` from a fresh clone of ``2c4cbd2`` with
an empty build folder (runs 207 and 208) passed at both levels, but its
mutants check still had the three survivors of section 3, since the stronger
``reset_clk`` came after it. ``make signoff THREADS=12`` then ran from a
fresh clone of ``625b588`` with an empty build folder (06:22 to 06:52 UTC,
runs 209 and 210) and ended without an error. Its final DEF of each level is
the same file as in runs 207 and 208 and in the record build of run 205
(equal SHA-256). The verdict lines, as printed:

::

   SIGNOFF PASS psd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS psd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check passed at both levels (14 of 14 figures at the tile, 19 of
19 at the top), the mutants check left only the three survivors that the
verification notes list, and the top's DRC judged its draw of 157 of 782
windows with no marker beyond the 14 rules that stock blocks break too.

.. table:: Sign-off figures of release 1.6 against release 1.5

   ==========================  ===============  ===============  ===============  ===============
   Figure                      Tile, run 163    Tile, run 209    Top, run 164     Top, run 210
   ==========================  ===============  ===============  ===============  ===============
   setup at SS (ps)            +5.5             +5.5             +24.9            +28.0
   hold at FF (ps)             +4.9             +4.9             +7.3             +7.2
   shift setup at SS (ns)      +4.92            +4.92            +0.37            +0.40
   static drop                 0.58%            0.58%            0.93%            0.93%
   power at TT (mW)            6.945            6.945            123.7            124.0
   placed cells                12,748           12,748           16,001           16,270
   synthesized cells           11,288           11,288           9,231            9,358
   ==========================  ===============  ===============  ===============  ===============

.. table:: Own checks of the release run

   =====================================  ==============================================
   Check                                  Result
   =====================================  ==============================================
   scan shift, 2 tile and 17 top chains   PASS, 64 bits through each chain
   flat timing of both levels             PASS, setup +23.3 ps (SS), hold +35.6 ps (FF)
   skew at the recursion registers        PASS, 15.3 ps (SS), 15.7 ps (FF), limit 120 ps
   SLVT share                             PASS, 20.45%, limit 25%
   four-state runs                        PASS, every bench run
   shuffle wires against their budgets    PASS, 0 of 2,784 over; margins: metric 17.8,
                                          loop 23.7, history 76.7, branch 19.8 ps
   loop delay                             PASS, 12 cycles, limit 12
   read-back of the hand-off views        PASS, pin, strap and spare tables of both
                                          levels equal to the layout, views at most
                                          0.8 ps above sign-off
   bad inputs of the read-back            PASS, all 12 refused
   =====================================  ==============================================

The worst paths of the top in the release run (``make worst-paths``, from
sign-off's reports):

::

   psd_top: setup at SS
   slack, ps  start                                        end                                          data, ps skew, ps
        28.0  u_tile_06                                    u_tile_08                                       491.6    -22.8
        32.4  u_tile_08                                    u_tile_01                                       392.0    -19.8
        33.3  g_column[0].u_pick.best_metric[0]$_SDFF_PP0_ u_output.u_pick_final.best_payload[1]$_SDFF_PP0_    666.3    -42.8
   psd_top: hold at FF
         7.9  u_control.equalizer_taps[46]$_SDFF_PP0_      u_control.equalizer_taps[35]$_SDFF_PP0_          25.3    +25.7
         9.1  u_control.equalizer_taps[47]$_SDFF_PP0_      u_control.equalizer_taps[50]$_SDFF_PP0_          26.5    +25.5

The placement congestion map of the release top, which the flow draws after
placement, is ``40_top_congestion.png``.

The handshake sweep is not part of ``make signoff``; it passed on the same
RTL in run 201 and runs in CI.

6 After the release run
=======================

``make handoff-sdc-equiv`` on the release build (run 211) passed: the
delivered constraints hold sign-off's clocks, port delays and exceptions,
every port slack is within 0.05 ps of the committed constraints' at SS, TT
and FF, and, timed one corner a session on sign-off's parasitics, the 420
output checks of each mode read from 35.4 ps below to 0.4 ps above
sign-off's slack (release 1.5: 0.5 to 33.5 ps below), every port within its
budget.

Twelve further DRC draws of the release top (``signoff run
signoff/psd_top.toml --only drc --seed N -j 2``, seeds 2 to 13, run 212), in
two batches of seven and five side by side, each passed with no judged
marker and took 50 to 63 minutes. With the release run's draw they judged
553 of the 782 windows (70.7%); the first batch brought 477, and the five of
the second added 19, 15, 15, 16 and 11. The map is
``runs/40_drc_windows_210_212.map``; 229 windows were not judged. The
draws' window layouts were deleted once the map was taken.

Nineteen more draws with seeds 14 to 32 (run 216, after the release notes),
in batches of five to seven side by side, each passed with no judged marker
and took 49 to 65 minutes. Folded into that map with ``--prior``, they
brought the windows judged to 620 after seeds 14 to 18, 666 after 19 to 25
and 698 of 782 (89.3%) after 26 to 32, whose draws added 1 to 7 each. The
map is ``runs/40_drc_windows_210_216.map``; 84 windows were not judged, and
the window layouts were deleted.

CI (``.ci/run``) passed 15 of 15 from a fresh clone of ``d457af7`` with an
empty HOME (run 213), with the handshake sweep in place of the metal-only
change list tests. Those tests and the trials of ``eco/`` name cells of the
release 1.5 top, whose netlist this release replaces: on the run 202
layout, two bad lists were refused for another reason than the one they
name and the dibit trial's list no longer applied. They run at commit
``01742d1`` on the layouts of ``60c0cb7``.

Not run on release 1.6: the metal-only trials, and an SoC flow on the views.
