==================================================
Runs 86 to 101: release 1.3 under the release bars
==================================================

Release 1.3 adds spare cells at both levels, the metal revision field of
``ID``, the port buffers of the scan and APB inputs at their pins and derated
timing views to release 1.2, and is signed off with sign-off's release bars
(``signoff run --release``). ``make signoff THREADS=10`` ran once from a
fresh clone of commit ``13412f7`` with an empty build folder, from 17:58 to
18:24 UTC on 2026-12-22, and ended without an error (runs 90 and 91).

1 The release bars
==================

Two trial runs with ``--release`` came first. On the release 1.2 tile (run
86, a build of ``997e006``) every check passed, the record check included.
On the top with spare cells (run 87, the layout of run 80) the bench,
coverage, mutants and gate-level runs failed on the old expected ``ID``
(``read of 000 returns 50534410, expected 50534401``), the levels check
failed on a tile report from a partial run, and the record check failed on
the moved figures (cell area 2,179.6 um2 against 2,060.8 um2 recorded). Both
were expected of that trial, and its other 24 checks passed.

The bars refuse two things that the plan of this release asked for:

::

   SIGNOFF ERROR: a release runs every check: drop --only
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The first release run, of ``1e6ee71`` with ``--release --record`` (run
102, listed after the others), stopped on the second line once the tile was
built, before any check. The figures of the release layouts were
therefore recorded in runs of their own (runs 88 and 89, ``--record``, the
top without the DRC deck, which adds no figure), ``runs/signoff.csv`` was
committed with them, and ``make signoff`` now runs ``--release`` alone, which
compares every figure with that record. ``make signoff-record`` repeats the
recording runs. The layouts of runs 88, 89, 90 and 91 are the same files
(equal SHA-256 of both levels' final DEF), since the flow's inputs did not
change between ``1e6ee71`` and ``13412f7``.

2 Verdicts
==========

::

   SIGNOFF PASS psd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS psd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
working folder. ``signoff lock`` in the project passed on the same limits
(``LOCK PASS``, 0 of 2 locked files missing or changed). The record check
passed at both levels, so every figure lies within 2% of the record.

.. table:: Sign-off figures of release 1.3 against release 1.2

   ==========================  ===============  ===============  ===============  ===============
   Figure                      Tile, run 74     Tile, run 90     Top, run 75      Top, run 91
   ==========================  ===============  ===============  ===============  ===============
   setup at SS (ps)            +8.7             +9.1             +29.9            +22.7
   hold at FF (ps)             +6.1             +4.5             +8.2             +5.6
   shift-mode setup at SS      +4.91 ns         +4.91 ns         +0.44 ns         +0.42 ns
   static drop                 0.37%            0.38%            0.84%            0.73%
   power, workload at TT       8.20 mW          8.23 mW          143.7 mW         144.5 mW
   placed cells                13,304           13,542           15,750           15,987
   of them spare cells         --               144              --               162
   cell area (um2)             1,737.1          1,762.5          2,060.8          2,109.2
   router markers              0                0                0                0
   judged DRC markers          0                0                0                0
   ==========================  ===============  ===============  ===============  ===============

The whole macro holds 232,659 placed cells (16 x 13,542 + 15,987), of which
2,466 are spare cells (16 x 144 + 162) and 8 are the revision field's tie
cells. The top's power counts each tile with its own run's 8.23 mW.

3 Worst paths
=============

From ``make worst-paths`` in the release run (slack, start, end, data delay
and clock skew in ps, largest stage; register names without the synthesis
suffix):

::

   psd_tile: setup at SS
      9.1  u_acs.survivor[68]             survivor[68]                     90.6   -0.3  cell u_acs.survivor[68] (SDFHx4_ASAP7_75t_SL) 47.6 ps
      9.4  u_acs.survivor[42]             survivor[42]                     90.1   -0.5  cell u_acs.survivor[42] (SDFHx4_ASAP7_75t_SL) 48.8 ps
      9.4  u_acs.survivor[67]             survivor[67]                     89.3   -1.4  cell u_acs.survivor[67] (SDFHx4_ASAP7_75t_SL) 48.4 ps
      9.4  sample0[2]                     u_window.window[34]              79.2  -22.4  cell input510 (BUFx4_ASAP7_75t_R) 41.3 ps
      9.4  sample_first                   first_d                          70.8  -21.8  cell input524 (BUFx4_ASAP7_75t_R) 41.4 ps
   psd_tile: hold at FF
      4.5  sample1[1]                     u_window.window[41]              30.1  +14.0  cell input517 (BUFx4_ASAP7_75t_R) 16.8 ps
      6.2  sample1[6]                     u_window.window[46]              32.3  +14.5  cell input522 (BUFx4_ASAP7_75t_R) 16.7 ps
      6.4  sample0[7]                     u_window.window[39]              32.5  +14.4  cell input515 (BUFx4_ASAP7_75t_R) 16.7 ps
      6.4  sample0[5]                     u_window.window[37]              32.4  +14.3  cell input513 (BUFx4_ASAP7_75t_R) 16.7 ps
      6.5  sample1[7]                     u_window.window[47]              32.7  +14.4  cell input523 (BUFx4_ASAP7_75t_R) 16.8 ps
   psd_top: setup at SS
     22.7  u_equalizer.oldest_sample[0]   u_equalizer.older_sum0[23]      720.3  -37.7  cell u_equalizer.oldest_sample[0] (SDFHx1_ASAP7_75t_L) 87.3 ps
     23.7  u_equalizer.pair_history[36]   u_equalizer.older_sum0[12]      708.5  -42.0  cell _20284_ (FAx1_ASAP7_75t_L) 70.6 ps
     23.9  u_equalizer.oldest_sample[0]   u_equalizer.older_sum0[5]       717.1  -37.7  cell u_equalizer.oldest_sample[0] (SDFHx1_ASAP7_75t_L) 87.3 ps
     25.5  u_equalizer.pair_history[36]   u_equalizer.older_sum0[10]      712.9  -41.2  cell _20268_ (FAx1_ASAP7_75t_L) 71.4 ps
     25.6  u_equalizer.pair_history[36]   u_equalizer.older_sum0[15]      724.2  -42.0  cell _20091_ (FAx1_ASAP7_75t_L) 71.8 ps
   psd_top: hold at FF
      8.0  u_control.equalizer_taps[75]   u_control.equalizer_taps[68]     23.2  +26.6  cell u_control.equalizer_taps[75] (SDFHx4_ASAP7_75t_SL) 23.1 ps
      8.3  u_equalizer.pair_history[56]   u_equalizer.pair_history[69]     24.4  +28.3  cell u_equalizer.pair_history[56] (SDFHx4_ASAP7_75t_SL) 24.3 ps
      8.3  u_equalizer.pair_history[7]    u_reset_sync.stage_first         26.9  +28.0  cell u_equalizer.pair_history[7] (SDFHx4_ASAP7_75t_SL) 26.7 ps
      8.4  u_control.equalizer_taps[31]   u_control.equalizer_taps[27]     23.8  +27.7  cell u_control.equalizer_taps[31] (SDFHx4_ASAP7_75t_SL) 23.7 ps
      9.0  u_equalizer.pair_history[47]   u_equalizer.pair_history[40]     24.8  +27.9  cell u_equalizer.pair_history[47] (SDFHx4_ASAP7_75t_SL) 24.7 ps

The tile's worst hold path is the ``sample1[1]`` input at +4.5 ps, below the
6 ps that release 1.2 kept for flat timing. Its path is some 5 ps shorter
than the other sample inputs' after routing, and the threshold swaps on the
routed tile can add no delay (``ECO input sample1[1] setup 14.5 ps, hold
4.4 ps``). Flat hold across the tile boundary is +35.7 ps. The top's worst
hold at FF is an input, ``apb_wdata[2]`` to ``u_apb.loop_shift[2]`` at
+5.6 ps, since its port buffer now stands at the pin; the register paths
above start at +8.0 ps.

4 Own checks and hand-off
=========================

::

   PASS: scan shift of psd_tile: 2 chains (lengths 560, 559), 64 bits each at the expected cycle and polarity
   PASS: scan shift of psd_top: 17 chains (lengths 1206, ..., 1193, ..., 175), 64 bits each at the expected cycle and polarity
   PASS: flat timing across the tile boundary: worst 33.7 ps (survivor setup at slow)
   PASS: clock spread at the recursion registers of all 16 tiles: slow 17.8, fast 14.8 ps, limit 120 ps
   PASS: shuffle wires at slow: metric worst 163.2 of 200 ps, loop worst 240.8 of 300 ps, history worst 321.4
   of 425 ps, branch worst 189.7 of 200 ps, 0 of 2784 nets over budget
   PASS: pins-to-update delay of the survivor loops at most 12 cycles, limit 12
   PASS: SLVT is 12.79% of all cells, within 25.00%
   PASS: the tile spare table in doc/integration.rst matches .../tile/.../6_final.def
   PASS: the top spare table in doc/integration.rst matches .../top/.../6_final.def
   PASS: every port meets its budget through the views, and none reads more than 1 ps above sign-off's slack

The 17 four-state runs passed. ``make handoff-check-bad`` refused each of its
bad inputs (``gds``, ``pins``, ``moved_pin``, ``spare_cluster``,
``sdc_missing_scan``, ``sdc_missing_read``, ``sdc_committed_scan``,
``sdc_committed_read``, ``lef`` and ``view_without_derate``), and
``make pictures`` drew both routed levels. The table gives the read-back's
range of view minus sign-off over all ports, which is the same in both modes
except for hold, where the shift mode reaches +0.2 ps at SS and +0.1 ps at TT
and FF.

.. table:: View minus sign-off in the release run, function mode (ps)

   ======  ===============  ===============
   Corner  Setup            Hold
   ======  ===============  ===============
   SS      -43.3 to +0.4    -42.6 to -0.2
   TT      -34.3 to +0.4    -33.4 to -0.2
   FF      -26.9 to +0.3    -26.3 to -0.1
   ======  ===============  ===============

After the release run, ``make handoff-sdc-equiv`` on the release build
passed: the delivered constraints hold sign-off's clocks, port delays and
exceptions, and every port meets its budget timed one corner a session, with
the outputs 0.7 to 32.2 ps below sign-off's slack (``scan_out[4]`` setup at
SS the furthest). Their reference register for ``clk`` is the spare
flip-flop ``spare_target_flop1``, the sink nearest the clock's mean arrival,
and for ``pclk`` ``u_apb.target_taps[1]``.

5 Global route
==============

The top's global route ends 21 tracks over the adjusted capacity on 21 gcell
edges in its first pass, and 17 edges stay one track over after the flow's
repairs (23 and 10 in release 1.2). Detailed routing clears them with no
marker. The pending row ``global_route_overflow`` carries these figures.

.. figure:: 32_top_place_congestion.png

   Placement congestion of the top, release run.

.. figure:: 32_tile_routed.png

   Routed tile, release run.

6 DRC windows
=============

Sign-off's DRC of the top, release bars included, judged its draw of 168 of
the die's 840 windows (a grid of 35 by 24, 9.88 by 9.61 um). Further draws
ran on the release layout with ``--seed``, each with its own folder and five
cores, and each passed with no judged marker. ``scripts/drc_windows.py``
places each judged window on the grid from the bounds of its front-end
layers, which the deck cuts at the window, and counts the windows that the
draws judged together:

::

   .../rel13r-build/signoff/psd_top/drc: 168 windows, 168 not judged by the runs before it
   /var/cache/rel13-drc2/drc: 168 windows, 101 not judged by the runs before it
   /var/cache/rel13-drc3/drc: 168 windows, 68 not judged by the runs before it
   /var/cache/rel13-drc4/drc: 168 windows, 45 not judged by the runs before it
   /var/cache/rel13-drc5/drc: 168 windows, 46 not judged by the runs before it
   /var/cache/rel13-drc6/drc: 168 windows, 33 not judged by the runs before it
   /var/cache/rel13-drc7/drc: 168 windows, 34 not judged by the runs before it
   together: 495 of 840 windows (58.9%)

.. table:: DRC draws on the release layout

   ===  ====  =======  ==============  ================  ========
   Run  Seed  Windows  New windows     Markers judged    Time (s)
   ===  ====  =======  ==============  ================  ========
   91   --    168      168             0                 797
   92   2     168      101             0                 1,552
   93   3     168      68              0                 1,546
   97   4     168      45              0                 1,428
   98   5     168      46              0                 1,440
   100  6     168      33              0                 3,109
   101  7     168      34              0                 3,175
   ===  ====  =======  ==============  ================  ========

The seven draws judged 495 of the 840 windows (58.9%) together, with no
marker in any. Each later draw found fewer new windows (101, 68, 45, 46, 33,
34), so the draws favour some windows over others, and the other 345 windows
were not judged. Draws 6 and 7 ran with two cores each.

The count was seen to fail on bad inputs: on a folder without windows
(``FAIL: /tmp/badwin: no window*.gds``) and on the tile's windows set on the
top's grid (``FAIL: .../rel-tile-probe/drc: 28 windows fall on 24 grid
places``).

7 CI and what was not run
=========================

``.ci/run`` passed 14 of 14 from a fresh clone of ``7674fe2`` with an empty
HOME and ``THREADS=5`` (run 99, ``ci: 14 passed, 0 failed``).

No SoC flow read the views. The tile's own timing views were not derated,
since rewriting them would rebuild the top, and sign-off times them as cells
with its own derates.
