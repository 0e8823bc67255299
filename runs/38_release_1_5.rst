=====================================================
Runs 146 to 184: release 1.5, the smaller outline
=====================================================

Release 1.5 is a derivative of release 1.4 with a tile sized for its netlist,
a fixed tile pin plan and the outline that follows (detector specification,
section 10). The plan was reviewed before any layout (findings D1 to D5 and
V1 to V4 of the design review notes).

1 Floorplan
===========

The tile's floorplan of run 146 printed the outline and its start
utilization, measured after the scan swap and the tap cells on every row:

::

   Tile floorplan: cells 1504.25 um2, core 59.724 x 36.990 um (1106 sites, 137 rows), die 60.804 x 38.070 um, utilization 68.1% before taps
   pins: 726 ports at fixed places
   Tile rows: 137 rows of 2209.19 um2, cells 1495.12 um2 and taps 12.04 um2, utilization 68.22%

and the top's floorplan and grid of run 147:

::

   floorplan: die 339.012 x 225.990 um, tile 60.804 x 38.070 um, channels 11.496 (widest), south 11.386, north 11.736
   pdn: tile pitch 72.288 x 49.536 um, channel middles 100.794 and 118.755 um; M5 9.036, M8 16.512, M9 18.072 um
   pdn: survivor inputs at least 2.61 um from the middle of an M9 pair

.. table:: Outline of release 1.5 against release 1.4

   ==========================  ======================  ======================
   Figure                      Release 1.4             Release 1.5
   ==========================  ======================  ======================
   tile outline (um)           61.884 x 39.420         60.804 x 38.070
   tile rows used              136 of 142              137 of 137
   tile start utilization      67.5%                   68.22%
   tile pitch (um)             73.344 x 50.736-50.784  72.288 x 49.536
   widest channel (um)         11.46                   11.496
   die (um)                    345.870 x 230.580       339.012 x 225.990
   die area (um2)              79,751                  76,613
   M8 / M9 pitch (um)          16.912 / 18.336         16.512 / 18.072
   ==========================  ======================  ======================

The tile's first abstract placed every group within 24 nm of the plan's
place (the nearest track), and its pin and strap tables went into the
integration notes. Every later build wrote the same pins.

2 Global route of the top
=========================

The project's rule is no overflow before detailed routing. Three attempts on
this floorplan, each judged at global route, with the tracks over the
adjusted capacity at the end of global routing and the gcell edges still over
after the flow's repair (16 tracks on the release's 13 edges, by the router's
count, which the congestion report lists as 10 gcells):

.. table:: Global route overflow of the top

   ===  ==========================================  ===============  =============
   Run  Change                                      Overflow         Edges after repair
   ===  ==========================================  ===============  =============
   135  release 1.4 (pin placer's tile pins)        80 tracks        73
   147  fixed tile pin plan, 6 cut columns          25 tracks        20
   149  stacks from M9 to the tiles' M6, 4 columns  32 tracks        18
   150  the same stacks, 2 columns                  20 tracks        9
   153  2 columns, on the tile of run 152           16 tracks        13
   164  release: 2 columns, APB cluster moved       23 tracks        13
   ===  ==========================================  ===============  =============

In run 147, 17 of the 20 edges left after repair were M7 over the tiles,
right beside the M9 pairs at 10.5 to 11.1 um and 28.5 to 29.3 um from a
tile's west edge, at the heights of the tile's M6 straps (0.4, 11.3, 22.1 and
32.9 um), with a capacity of 2 tracks where 3 were wanted. Fewer cut columns
narrow each stack's M7 pad, and two columns left 9 to 13. The remainder sits
over the tile in row 2 of column 2 (state 3), beside the middle pair and at
its north edge, where the survivor buses of rows 1 and 2 cross north in the
middle of the array. In the release layout (run 164) six of the ten gcells
left after repair lie at the middle crossing of the channel between rows 1
and 2 with the channel between columns 1 and 2, and four over tiles beside
the M9 pairs (``38_top_grt_congestion.png``, the overflow map of the
release's global route, drawn by ``flow/top/congestion_map.py``). Two columns give each stack 6 cuts on V6 and V7 in place
of 18, and the top's static drop rose from 0.84% to 0.92% of the 1% share
(run 154). The row stays in ``signoff/pending`` with the best figure.

3 Tile timing at the fixed pins
===============================

The fixed pins put the samples, flags, reset, run and ``clk`` in the middle
of the west edge. The sample inputs' window between setup at SS and hold at
FF shrank, and the tile's own runs traded one for the other:

.. table:: Tile runs on the fixed pins

   ===  ==============================================  ===========  ===========  ===========
   Run  Change                                          Setup (SS)   Hold (FF)    View period
   ===  ==============================================  ===========  ===========  ===========
   146  fixed pins, margins of release 1.4              +5.8 ps      +4.3 ps      --
   148  repair aims 10 ps, inputs 4 and 9 ps            +7.5 (flow)  +1.2 (flow)  --
   151  delay buffer room from the routed margin        +4.2 (flow)  +7.0 (flow)  --
   152  inputs aim 5 ps of setup and 7 ps of hold       +5.6 ps      +4.9 ps      808.7 ps
   155  register paths 3 ps without the clock credit    +5.6 ps      +4.9 ps      808.7 ps
   156  register paths 18 ps without the clock credit   +5.5 ps      +4.9 ps      790.5 ps
   165  inputs keep 6.8 ps of hold first (trial)        +5.4 ps      +5.7 ps      --
   166  inputs keep 7.6 ps of hold first (trial)        +0.1 (flow)  +8.2 (flow)  --
   167  as 166, with a setup floor of 4 ps (trial)      +5.0 ps      +5.3 ps      --
   ===  ==============================================  ===========  ===========  ===========

Figures marked flow are the threshold swaps' own reading, the others
sign-off's (``--only timing``). In run 148 the raised setup margin also
raised the room that a delay buffer needs before the reset and run
registers, none was inserted and their hold fell to 1.2 ps; the room is now
counted from the routed margin. Sign-off reads the sample inputs against the
register nearest the mean clock arrival at each corner. The sample leaf lies
next to the clock pin, and arrives before that register at SS and after it
at FF, so that the window at these inputs is some 10.5 ps in sign-off's
reading, where release 1.4 had 13.0 ps (+7.3 and +5.7 ps).

The first record run (run 154) signed the tile off and failed the top's
``min_period`` check at the 16 tiles' clock pins: the tile's timing view
gave a minimum period of 808.7 ps. The timer gives 784.0 ps for the same
tile with the credit for the common clock path and 793.6 ps without it; the
view's writer reads the paths into the branch unit's product registers up to
16 ps worse than either. Speeding register paths to 3 ps without that credit
(run 155) left the view at 808.7 ps, and 18 ps (run 156) brought it to
790.5 ps at the cost of 1,083 cells turned to SLVT.

Runs 165 to 167, after the release run had started, tried to reach the
6 ps of hold asked of the tile at its inputs by choosing, for each input,
the thresholds that keep the hold margin first and take the most setup
above it. Sign-off read the inputs 0.8 ps below the swaps' own figures
(run 165: +5.7 ps), a hold aim of 7.6 ps took setup to 0.1 ps on inputs that
could not reach it (run 166), and a setup floor of 4 ps left one input,
``sample1[3]``, whose slowest thresholds give no more than 6.2 ps in the
flow, at +5.3 ps (run 167). Threshold swaps on the routed tile cannot add the
delay that the window lacks, and a delay cell there needs new wiring; the
trials were taken back and the release keeps +4.9 ps. The settings of the
trials are in the commits' messages of this record.

4 The release run
=================

The figures of the release layouts were recorded first, in runs of their own
(runs 160 and 161, ``make signoff-record THREADS=12`` at ``9926110``, the top
without the DRC deck), and ``runs/signoff.csv`` was committed with them
(``60c0cb7``). Two earlier record runs failed or were superseded: run 154
and run 155 failed the top's ``min_period`` check (section 3), and runs 157
and 158 passed, but the hand-off check of the spare tables then found an APB
register 72.3 um from every top cluster, above the specification's 70 um;
the APB cluster now stands at the centre of the APB's own registers
(``9926110``, every register within 61.3 um). ``make -k checks vt-share
fourstate handoff handoff-check handoff-check-bad worst-paths pictures`` on
the layouts of runs 160 and 161 passed (run 162).

``make signoff THREADS=12`` then ran from a fresh clone of ``60c0cb7`` with an
empty build folder (05:11 to 05:36 UTC) and ended without an error (runs 163
and 164). The final DEF of the top is the same file in the record and the
release (equal SHA-256). The verdict lines, as printed:

::

   SIGNOFF PASS psd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS psd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's goals gave ``die_area_um2: 76613 (at most 77500)`` and
``power_mw: 123.67 (at most 130)``, and the record check passed at both
levels.

.. table:: Sign-off figures of release 1.5 against release 1.4

   ==========================  ===============  ===============  ===============  ===============
   Figure                      Tile, run 134    Tile, run 163    Top, run 135     Top, run 164
   ==========================  ===============  ===============  ===============  ===============
   setup at SS (ps)            +7.3             +5.5             +24.9            +24.9
   hold at FF (ps)             +5.7             +4.9             +7.3             +7.3
   shift setup at SS (ns)      +4.91            +4.92            +0.40            +0.37
   static drop                 0.30%            0.58%            0.84%            0.93%
   power at TT (mW)            6.745            6.945            120.5            123.7
   placed cells                12,551           12,748           16,099           16,001
   die area (um2)              2,439.5          2,314.8          79,751           76,613
   ==========================  ===============  ===============  ===============  ===============

.. table:: Own checks of the release run

   =====================================  ==============================================
   Check                                  Result
   =====================================  ==============================================
   scan shift, 2 tile and 17 top chains   PASS, 64 bits through each chain
   flat timing of both levels             PASS, setup +28.1 ps (SS), hold +34.1 ps (FF)
   skew at the recursion registers        PASS, 20.1 ps (SS), 14.9 ps (FF), limit 120 ps
   SLVT share                             PASS, 20.55%, limit 25%
   four-state runs                        PASS, every bench run
   shuffle wires against their budgets    PASS, 0 of 2,784 over; margins: metric 16.7,
                                          loop 19.4, history 68.9, branch 13.0 ps
   loop delay                             PASS, 12 cycles, limit 12
   read-back of the hand-off views        PASS, pin, strap and spare tables of both
                                          levels equal to the layout, views at most
                                          0.4 ps above sign-off
   bad inputs of the read-back            PASS, all 12 refused
   =====================================  ==============================================

The build machine was replaced after these runs. ``make signoff
THREADS=12`` ran again from a fresh clone of ``60c0cb7`` with an empty build
folder on the new machine (07:31 to 07:57 UTC, runs 178 and 179) and ended
without an error, with the same two verdict lines. The record check passed
at both levels (14 of 14 figures at the tile, 19 of 19 at the top, each
equal to ``runs/signoff.csv``), and the top's global route again ended 23
tracks over on 21 edges before the flow's repair. The later runs of this
record (180 to 183) ran on that build.

``make handoff-sdc-equiv`` ran on that build (run 181) and passed: the
delivered constraints hold sign-off's clocks, port delays and exceptions,
every port slack is within 0.05 ps of the committed constraints' at SS, TT
and FF, and, timed one corner a session on sign-off's parasitics, the 420
output checks of each mode read 0.5 to 33.5 ps below sign-off's slack
(release 1.4: 0.7 to 32.2 ps), every port within its budget.

5 Worst paths
=============

``make worst-paths`` in the release run gave the five worst setup paths at
SS and hold paths at FF of each level.

::

   psd_tile: setup at SS
   slack, ps  start                                        end                                          data, ps skew, ps  largest stage
         5.5  sample1[0]                                   u_window.window[40]$_SDFF_PP0_                   73.7    -26.2  cell input500 (BUFx4_ASAP7_75t_R) 40.4 ps
         5.7  sample1[1]                                   u_window.window[41]$_SDFF_PP0_                   73.5    -26.1  cell input501 (BUFx4_ASAP7_75t_R) 40.3 ps
         6.4  sample1[5]                                   u_window.window[45]$_SDFF_PP0_                   68.9    -26.0  cell _20315_ (AND2x6_ASAP7_75t_R) 35.6 ps
         6.5  sample1[2]                                   u_window.window[42]$_SDFF_PP0_                   68.6    -26.1  cell _20312_ (AND2x6_ASAP7_75t_R) 35.7 ps
         6.6  sample0[4]                                   u_window.window[36]$_SDFF_PP0_                   68.4    -26.2  cell _20306_ (AND2x6_ASAP7_75t_R) 35.6 ps
   psd_tile: hold at FF
   slack, ps  start                                        end                                          data, ps skew, ps  largest stage
         4.9  sample1[7]                                   u_window.window[47]$_SDFF_PP0_                   30.1    +13.9  cell input507 (BUFx4_ASAP7_75t_R) 16.4 ps
         5.2  sample0[0]                                   u_window.window[32]$_SDFF_PP0_                   30.1    +13.6  cell input492 (BUFx4_ASAP7_75t_R) 16.4 ps
         5.2  sample0[6]                                   u_window.window[38]$_SDFF_PP0_                   30.0    +13.5  cell input498 (BUFx4_ASAP7_75t_R) 16.3 ps
         5.5  sample0[5]                                   u_window.window[37]$_SDFF_PP0_                   30.3    +13.4  cell input497 (BUFx4_ASAP7_75t_R) 16.3 ps
         5.5  sample0[3]                                   u_window.window[35]$_SDFF_PP0_                   30.4    +13.5  cell input495 (BUFx4_ASAP7_75t_R) 16.4 ps
   psd_top: setup at SS
   slack, ps  start                                        end                                          data, ps skew, ps  largest stage
        24.9  g_column[0].u_pick.best_metric[1]$_SDFF_PP0_ u_output.u_pick_final.best_payload[3]$_SDFF_PP0_    690.6    -43.8  cell rebuffer370 (BUFx3_ASAP7_75t_R) 64.9 ps
        25.5  g_column[0].u_pick.best_metric[1]$_SDFF_PP0_ u_output.u_pick_final.best_payload[0]$_SDFF_PP0_    693.7    -43.0  cell _14704_ (OA22x2_ASAP7_75t_R) 73.9 ps
        28.5  u_tile_12                                    u_tile_00                                       397.2    -30.4  cell u_tile_12 (psd_tile) 221.6 ps
        30.0  u_tile_04                                    u_tile_02                                       407.4    -24.7  cell u_tile_04 (psd_tile) 227.9 ps
        30.4  u_tile_08                                    u_tile_01                                       404.1    -12.7  cell u_tile_08 (psd_tile) 229.0 ps
   psd_top: hold at FF
   slack, ps  start                                        end                                          data, ps skew, ps  largest stage
         7.3  u_control.equalizer_taps[48]$_SDFF_PP0_      u_control.equalizer_taps[51]$_SDFF_PP0_          24.6    +27.4  cell u_control.equalizer_taps[48]$_SDFF_PP0_ (SDFHx4_AS
         7.7  u_control.equalizer_taps[27]$_SDFF_PP0_      u_control.equalizer_taps[36]$_SDFF_PP0_          24.7    +27.3  cell u_control.equalizer_taps[27]$_SDFF_PP0_ (SDFHx4_AS
         7.8  u_control.equalizer_taps[10]$_SDFF_PP0_      u_control.equalizer_taps[19]$_SDFF_PP0_          25.1    +27.6  cell u_control.equalizer_taps[10]$_SDFF_PP0_ (SDFHx4_AS
         7.8  u_control.equalizer_taps[12]$_SDFF_PP0_      u_control.equalizer_taps[18]$_SDFF_PP0_          25.5    +27.8  cell u_control.equalizer_taps[12]$_SDFF_PP0_ (SDFHx4_AS
         8.2  u_equalizer.pair_history[39]$_SDFF_PP0_      u_equalizer.pair_history[40]$_SDFF_PP0_          25.0    +25.5  cell u_equalizer.pair_history[39]$_SDFF_PP0_ (SDFHx4_AS

The tile's worst paths in both checks are its sample inputs (section 3).
The top's worst setup paths run from the first pick of column 0 to the final
pick and from tile to tile through the shuffle, and its worst hold paths
are the equalizer's tap shadows on their scan order.

6 Pictures
==========

``doc/images/top_routed.png`` (the routed top), ``38_tile_routed.png`` (the
routed tile with its fixed pins), ``38_top_place_congestion.png`` (the
placed top's congestion) and ``38_top_grt_congestion.png`` (the global
route's overflow after repair) come from the release run's layouts.

7 Metal-only trial on the release layout
========================================

``make eco-sources eco-metal-top ECO=eco/metal_rev1 THREADS=3`` in the
release clone moved the metal revision to 1 on the release 1.5 layout by
rewiring the revision tie cells of bit 0 alone:

::

   metal_eco: 2 nets lose their wires
   metal_eco: 2 nets rerouted (2 changed, 0 pushed by the router)
   metal_eco: 0 cells moved

Its own configuration (``signoff/psd_top_metal.toml``, with ``[frozen]``
keeping the base layers, pins and outline of the release 1.5 database) first
ran with release 1.4's figures in the record and failed only that check
(run 171):

::

   SIGNOFF FAIL psd_top_metal (not signed off): 29 passed; failed: record; not applicable: lock, antenna, rebuilt, faults

since the die, core, wire length and power of the trial are those of the new
layout. The trial's figures were recorded in a run of their own (run 177,
``--record``, the deck left out). That build was lost with its machine before
the whole configuration had run again. On the new machine's build of the
release (runs 178 and 179), ``make eco-sources eco-metal-top
ECO=eco/metal_rev1 THREADS=4`` gave the same three lines above, and
``signoff run signoff/psd_top_metal.toml -D eco=metal_rev1 -j 6``, with run
177's figures in the record, passed (run 182, 07:58 to 08:24 UTC):

::

   SIGNOFF PASS psd_top_metal: 30 passed; not applicable: lock, antenna, rebuilt, faults

``frozen`` passed 3 of 3 (base layers, pins and outline against the release
1.5 database) and the record 19 of 19; the deck judged its draw of 157
windows with no marker beyond the 14 rules that stock blocks break too.

8 CI
====

``.ci/run`` ran from fresh clones with an empty HOME and ``THREADS=3``. At
``3bb0618`` it passed 13 of 14 (run 172): ``make check-tile`` failed on the
placed tile's utilization, 74.8% against its test of 68% within 5 points on
the placed DEF. Release 1.5 sizes the core so that its cells and taps start
at 68%, the measure that design review finding D2 asks the sizing rule and
its check to share, and the placed figure adds the repair's buffers. The
test now compares the start utilization from the row script's line with 68%
within half a point (``fd5317c``), was seen to fail on a start of 69.0% and
on a log without the line, and reports the placed figure as a note. At
``f114b59`` ``.ci/run`` passed 14 of 14 (run 173), and at ``cc57c81``, on
the new machine, 14 of 14 again (run 180, 07:31 to 07:52 UTC), and at
``9e029c8`` 14 of 14 (run 184, 12:41 to 12:55 UTC).

9 DRC windows
=============

Sign-off's DRC of the top judged its draw of 157 of the die's 782 windows (a
grid of 34 by 23, 9.97 by 9.83 um) in the release run (run 164) and found no
marker beyond the 14 rules that stock blocks break too. Six further draws ran
on the release layout with ``--seed`` 2 to 7, each in its own folder with
three cores beside the other work, and each passed with no judged marker.
``scripts/drc_windows.py`` counts the windows that the draws judged together:

::

   .../rel15-build/signoff/psd_top/drc: 157 windows, 157 not judged by the runs before it
   .../rel15-drc2/drc: 157 windows, 85 not judged by the runs before it
   .../rel15-drc3/drc: 157 windows, 73 not judged by the runs before it
   .../rel15-drc4/drc: 157 windows, 46 not judged by the runs before it
   .../rel15-drc5/drc: 157 windows, 43 not judged by the runs before it
   .../rel15-drc6/drc: 157 windows, 30 not judged by the runs before it
   .../rel15-drc7/drc: 157 windows, 29 not judged by the runs before it
   together: 463 of 782 windows (59.2%)

.. table:: DRC draws on the release layout

   ===  ====  =======  ===========  ==============  ========
   Run  Seed  Windows  New windows  Markers judged  Time (s)
   ===  ====  =======  ===========  ==============  ========
   164  --    157      157          0               796
   168  2     157      85           0               2,595
   169  3     157      73           0               2,574
   170  4     157      46           0               2,507
   174  5     157      43           0               2,258
   175  6     157      30           0               2,110
   176  7     157      29           0               2,212
   ===  ====  =======  ===========  ==============  ========

The draws stopped reaching many new windows: each of the last two added
about 30, so that every window would take dozens more draws at some 40
minutes each. The map below (``--map``, north row first, ``#`` for a judged
window) shows where the 319 windows that no draw judged lie. Of the windows
whose centre lies over a tile, 195 were judged and 189 not; of those in the
channels and strips, 268 were judged and 130 not. The draws favour the
channels, and a window over a tile holds the tile's own layout, which the
tile's sign-off judged whole, with no window drawn (run 163), with the top's
M6 and M7 wires and supply mesh above it. After these seven draws 319
windows were unjudged at the top level; the further draws below left 47.

::

   ....#..###.......#..##.#.##.....##
   ....############################..
   ##.##....####...##........#..#.##.
   ...#..##..#.#....##.#..###..#...#.
   ...#.....###..##.##......#.#.#....
   #.#####.####.##########.####.#....
   ...#.###..#####.##########.###.##.
   ...##.#...##..#.####.##.#####.##..
   .#.#.#...##.....#........#..#.#.##
   ...##....##....####....###..#####.
   #.###.###########################.
   ..############.###################
   ..######.##..#..####.#..##..#..##.
   ..##.#...##...#.##.#.##.####..####
   ..##....###.#.##.#.####.###..####.
   #.###.######.###############.##.##
   #.#####.##.#####.##...#.########.#
   ####.##..###.....####...##....##..
   .####....##.#....#.....##.........
   ..##.....##....######..#####....#.
   #.########################.#####..
   .####################.#..##..#....
   ...#############.......###.#...##.

Runs 164 to 176 were lost with their build machine. Their map is committed as
``runs/38_drc_windows_164_176.map``, and ``scripts/drc_windows.py --prior``
counts new draws against it. On the new machine's build of the release (run
179), whose own draw and the metal trial's (run 182) fall wholly inside that
map, 33 further draws ran with ``--seed`` 8 to 40, five at a time with three
cores each, from 07:59 to 12:25 UTC (run 183). Each passed with no judged
marker, in 1,799 to 2,261 s. The new windows that each seed added, in
seed order:

::

   8: 28, 9: 18, 10: 17, 11: 13, 12: 14, 13: 14, 14: 18, 15: 11
   16: 15, 17: 10, 18: 14, 19: 9, 20: 3, 21: 5, 22: 10, 23: 8
   24: 6, 25: 3, 26: 1, 27: 6, 28: 3, 29: 4, 30: 6, 31: 3
   32: 4, 33: 2, 34: 3, 35: 7, 36: 3, 37: 4, 38: 2, 39: 4
   40: 4

Together the 40 draws judged 735 of the 782 windows (94.0%); the map is
committed as ``runs/38_drc_windows_164_183.map``. The last ten draws added
2 to 7 windows each, so that the remaining 47 would take dozens more. Of the 47 windows that no draw judged, 27 lie over
tiles and 20 in the channels and strips:

::

   .###############.############.####
   ##.#############################..
   ######.#######..######.###########
   #.######.##################.######
   .#####.#.#######################.#
   #################################.
   ##################################
   ##################################
   ###########.##############.#######
   .################################.
   ##################################
   #.################################
   .###################.#########.###
   #.##########..#########.##########
   #######.##########################
   ##################################
   ##################################
   #############..######.#######.####
   ######.########.####.#############
   .###..###############.######.#####
   ##################################
   #################################.
   ####################.#######.#.###
