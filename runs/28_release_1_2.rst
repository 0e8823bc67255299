================================================
Runs 71 to 75: release 1.2 from a clean checkout
================================================

``make signoff THREADS=10`` ran twice from a fresh clone with an empty build
folder. The first run, of commit ``a0da54d`` (05:38 to 06:19 UTC), rebuilt
the tile (run 71) and the top (run 72) with the tiles' M6 open to the top,
signed both off and passed every own check, and then ended with an error in
the hand-off read-back:

::

   SS hold : worst view slack   34.2 ps (apb_wdata[30]), 133 ports beside sign-off, view minus sign-off -35.5 to +27.6 ps
   FAIL: SS scan_in[9] min: views 143.6 ps, sign-off 116.0 ps
   make: *** [Makefile:301: signoff] Error 2

The read-back allows the views at most 25 ps more slack than sign-off at any
port. The second run, of commit ``341b223`` (06:40 to 07:17 UTC), is the
release. It rebuilt both levels (runs 74 and 75), signed both off with
``--record``, ran the own checks, built the hand-off views, read them back
and listed the worst paths, and ended without an error.

1 Cause of the first run's error
================================

The top's clock tree of run 72 was built from RVT buffers (153 of 153), where
the tree of release 1.1 had SLVT buffers (136 of 136). The tree builder
chooses the family itself, and chose differently once the tiles' abstract
changed. The mean insertion delay of ``clk`` at SS rose from 309.5 to
420.0 ps (205.4 to 241.5 ps at FF). The hold path of ``scan_in[9]`` at SS
shows how that reaches the read-back. Sign-off launches the port at the
reference register ``u_target.level[110]``, whose clock arrives at 389.1 ps
with the early derate, and captures it at ``u_tile_09`` with the late
derate. The read-back launches at the mean arrival less 5% (399.0 ps), and
the views' hold arc carries the macro's own clock tree without a derate.
Together these gave the views 27.7 ps more slack (9.9 ps at the launch,
19.9 ps at the capture, 2.1 ps less at the pin), and both grow with the
insertion delay.

Run 73 built the top's tree from SLVT buffers (``set_cts_config
-buf_list`` in ``flow/top/pre_cts.tcl``, the list in ``flow/top/config.mk``)
on the same tile. The insertion at the registers came back to 202 to 322 ps,
and the read-back passed, with the views at most 16.1 ps above sign-off.

.. table:: Top of the first release run against the release

   ====================================  ========  ========
   Figure                                Run 72    Run 75
   ====================================  ========  ========
   clock tree buffers                    RVT       SLVT
   mean insertion of clk, SS (ps)        420.0     287.4
   mean insertion of clk, FF (ps)        241.5     191.6
   setup at SS (ps)                      +28.1     +29.9
   hold at FF (ps)                       +6.4      +8.2
   static drop                           0.62%     0.84%
   views above sign-off, worst (ps)      27.6      16.1
   global route, first pass (tracks)     31        23
   global route after repair (tracks)    21        10
   ====================================  ========  ========

2 Verdicts
==========

::

   SIGNOFF PASS psd_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS psd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Sign-off figures of the release

   ==========================  ===============  ===============
   Figure                      Tile (run 74)    Top (run 75)
   ==========================  ===============  ===============
   setup at SS (ps)            +8.7             +29.9
   hold at FF (ps)             +6.1             +8.2
   shift-mode setup at SS      +4.91 ns         +0.44 ns
   static drop                 0.37%            0.84%
   power, workload at TT       8.20 mW          143.7 mW
   placed cells                13,304           15,750
   cell area (um2)             1,737.1          2,060.8
   router markers              0                0
   judged DRC markers          0                0
   ==========================  ===============  ===============

The top's power counts each tile with its own run's 8.20 mW. The whole
macro holds 228,614 placed cells (16 x 13,304 + 15,750). Sign-off's DRC of
the top ran on its draw of 168 of the die's 840 windows.

3 Worst paths
=============

From ``make worst-paths`` in the release run (slack, start, end, data delay,
clock skew, largest stage):

::

   psd_tile: setup at SS
        8.7  sample1[5]          u_window.window[45]   78.0  -23.8  cell input521 (BUFx4_ASAP7_75t_R) 41.5 ps
        8.8  sample0[1]          u_window.window[33]   77.8  -23.8  cell input509 (BUFx4_ASAP7_75t_R) 41.4 ps
   psd_tile: hold at FF
        6.1  sample_live         live_stage[0]         32.4  +14.6  cell input525 (BUFx4_ASAP7_75t_R) 16.7 ps
        7.1  sample0[7]          u_window.window[39]   30.5  +12.6  cell input515 (BUFx4_ASAP7_75t_R) 16.4 ps
   psd_top: setup at SS
       29.9  u_equalizer.pair_history[64]  u_equalizer.older_sum1[16]  699.8  -40.3  cell u_equalizer.pair_history[64] (SDFHx1_ASAP7_75t_SL) 63.3 ps
       33.0  u_equalizer.pair_history[40]  u_equalizer.older_sum0[16]  701.5  -41.2  cell _13379_ (FAx1_ASAP7_75t_SL) 68.0 ps
   psd_top: hold at FF
        8.2  u_equalizer.pair_history[36]  u_equalizer.pair_history[71]  25.6  +27.1  cell u_equalizer.pair_history[36] (SDFHx4_ASAP7_75t_SL) 25.3 ps
        8.3  u_control.equalizer_taps[27]  u_control.equalizer_taps[26]  24.6  +24.5  cell u_control.equalizer_taps[27] (SDFHx4_ASAP7_75t_SL) 24.5 ps

The top's worst setup path is now inside the equalizer, no longer on the
west input ``adc_sample1[1]`` of release 1.1. The tile's worst hold is the
``sample_live`` flag input at +6.1 ps, which run 70 did not raise.

4 Own checks and hand-off
=========================

::

   PASS: scan shift of psd_tile: 2 chains (lengths 560, 559), 64 bits each at the expected cycle and polarity
   PASS: scan shift of psd_top: 17 chains (lengths 1206, ..., 1193, ..., 175), 64 bits each at the expected cycle and polarity
   PASS: flat timing across the tile boundary: worst 37.7 ps (other hold at fast)
   PASS: clock spread at the recursion registers of all 16 tiles: slow 18.2, fast 26.5 ps, limit 120 ps
   PASS: shuffle wires at slow: metric worst 161.5 of 200 ps, loop worst 261.7 of 300 ps, history worst 347.6
   of 425 ps, branch worst 187.3 of 200 ps, 0 of 2784 nets over budget
   PASS: pins-to-update delay of the survivor loops at most 12 cycles, limit 12
   PASS: SLVT is 12.43% of all cells, within 25.00%
   PASS: the pin table in doc/integration.rst matches .../build/handoff/psd_top.lef
   PASS: the strap table in doc/integration.rst matches .../build/handoff/psd_top.lef
   PASS: psd_top_func.sdc psd_top_shift.sdc source no file and name no path outside .../handoff
   PASS: every port meets its budget through the views, and none reads more than 25 ps above sign-off's slack

The 17 four-state runs passed. Flat setup at SS across the tile boundary is
+50.1 ps on the survivor paths, +59.0 ps on the branch paths and +150.0 ps on
the others, and the worst flat hold is +37.7 ps at FF. The pin table is
unchanged, so the pins have not moved since run 39. The read-back of the
views against sign-off:

::

   SS setup: worst view slack  104.4 ps (scan_in[0]), 99 ports beside sign-off, view minus sign-off -70.4 to +13.6 ps
   SS hold : worst view slack   37.6 ps (apb_wdata[22]), 133 ports beside sign-off, view minus sign-off -20.7 to +16.1 ps
   FF hold : worst view slack    8.9 ps (apb_wdata[16]), 133 ports beside sign-off, view minus sign-off -17.0 to +9.0 ps

After the release run, ``make handoff-sdc-equiv`` on the release build
passed: the delivered constraints hold sign-off's clocks, port delays and
exceptions, and every port meets its budget timed one corner a session, with
the outputs 1.0 to 30.8 ps below sign-off's slack (one reference register for
each clock, ``g_column[1].metric[20]`` for ``clk``).

5 Global route
==============

The top's global route ends its first pass 23 tracks over the adjusted
capacity on 23 gcell edges, and 10 after the flow's repair, with free tracks
on every edge (release 1.1: 4,488 and 3,902):

::

   M2             1109327        188770           17.02%             1 /  0 /  2
   M3             1333266        164632           12.35%             0 /  1 /  2
   M4             1046102        239572           22.90%             1 /  0 /  1
   M5              968778        125562           12.96%             0 /  1 /  3
   M6             1345516        357442           26.57%             1 /  0 /  1
   M7             1453565        443331           30.50%             0 /  1 / 14
   Total          7256554       1519309           20.94%             3 /  3 / 23
   [INFO GRT-9011] Tightest area (118.6, 127.7) (120.8, 130.0) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.

.. table:: Global-route remainder of run 75 after the repair

   ========================================================  ====  =====  ==========================================
   Place                                                     Dir.  Edges  Reason
   ========================================================  ====  =====  ==========================================
   over tile row 2 at its north edge, x 158.5, 185.8, 194.4  V     7      M7 under the M9 supply pairs, where the
   and 194.9 um, y 165.9 to 167.0 um                                      via stacks to the tiles' M6 leave 1 to 3
                                                                          M7 tracks a gcell, beside the row's
                                                                          survivor input pins
   crossing of the channel between rows 1 and 2 with the     H, V  2      wires between the halves turning into the
   channel between columns 2 and 3, x 254.2 and 256.5 um                  vertical channel
   crossing of the channel between rows 1 and 2 with the     V     1      the same, at the middle channel
   middle channel, x 180.7 um
   ========================================================  ====  =====  ==========================================

Detailed routing ends with 0 markers at both levels.
``28_top_grt_congestion.png`` is the global router's overflow of the first
pass, drawn by ``flow/top/congestion_map.py --scale 2``, and
``28_top_place_congestion.png`` the placement's congestion map.
``28_tile_routed.png`` and the README's picture are the routed tile and top.

6 Continuous integration and what was not run
=============================================

``.ci/run`` from a fresh clone of commit ``af13b8b`` with an empty HOME and
``THREADS=5`` gave ``ci: 14 passed, 0 failed`` (run 77). The commits between
``341b223`` and ``af13b8b`` change documents, run records and the pending
list only.

Sign-off's DRC of the top was not run with further seeds on the release
layout, and ``make handoff-check-bad`` was not run on the release 1.2 views;
both ran on earlier releases only. A second ``make signoff`` from a clean
checkout of ``341b223`` on a new machine stopped in its prerequisite check
before the first stage (run 76, ``FAIL: missing Python module pytest for python3``),
as it should, and was not repeated.
