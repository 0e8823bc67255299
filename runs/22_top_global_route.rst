==============================================
Runs 43 to 54: the top's global-route overflow
==============================================

1 Cause
=======

The release run (38) left the top's global route 10,607 tracks over the
adjusted capacity (9,438 after the flow's repair), although detailed routing
cleared it. Four fifths of it was horizontal, in the places below.

.. table:: Overflow of run 38 at global route, by place

   ================================================  =========  ======
   Place                                             Direction  Tracks
   ================================================  =========  ======
   channel between rows 0 and 1, over column 2        H          3,761
   middle vertical channel, along row 2               V          1,726
   channel between rows 1 and 2, over column 1        H          1,358
   channel between rows 0 and 1, over column 1        H            953
   channel between rows 1 and 2, over column 2        H            798
   ================================================  =========  ======

::

   [INFO GRT-9010] 9489 gcell edges exceed the adjusted capacity by 10607 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (221.2, 63.8) (223.4, 66.1) um: 121% of what detailed routing can fill; 2.6% of the die is above 100%.

The channel between rows 0 and 1 over column 2 lies between ``u_tile_02``,
whose north edge held its survivor output and its four predecessor survivor
buses (370 pins), and ``u_tile_06``, whose south edge holds 200 branch pins.
Across the middle of it the global routes carried 555 wires (207 on M2, 203 on
M4, 145 on M6) where the routing cells hold about 500. The overfull cells were
crossed by the survivors of ``u_tile_08`` and ``u_tile_12`` to tiles 0 to 3
(139 and 91 nets), of ``u_tile_00`` and ``u_tile_04`` to tiles 0 and 2, and of
``u_tile_02`` to tiles 8 to 11, by the branches of ``u_tile_06`` to tiles 8, 10
and 11 and of ``u_tile_08`` and ``u_tile_12`` to ``u_tile_01``, and by 62
``expected`` and 32 corrected-pair wires that only pass. Each column of routing
cells in the channel was one to three tracks over (24 tracks after the 25%
adjustment), and a column under an M5 strap lost 2 to 7 tracks more:

::

   y (um)  x 215.5  216.0  216.6  217.2  (capacity/usage)
   72.96   19/23    24/26  24/26  22/26
   72.39   17/21    24/25  24/25  21/25

The second M5 strap of each net, added in run 36 for the vertical channels,
repeated every 9.168 um over the whole core, so it also crossed every
horizontal channel, where its stacks to the rails and to the M8 pair cut the
horizontal layers. In the middle vertical channel the static and sample inputs
of the eight inner tiles face the channel from both sides (182 ``expected``,
60 start-value and 31 sample nets in its overfull cells), beside the shuffle
between the halves (231 survivor and 166 branch nets), and each of the four M5
straps there takes 12 of 27 vertical tracks in its routing cell. The top's own
logic added pins in the same places: 419 gates and 112 registers of the pick's
P0 stage stood in the middle channel beside row 1, and 361 repeaters in the
channel over column 2.

2 Changes
=========

Each change was judged at global route. The figures are the overflow of the
first pass (GRT-9010) and, in brackets, the overflow that the stage ends with
after the flow's repair. Global routing stops as soon as every edge has a free
track, so the overflow against the adjusted capacity is what demand and
capacity leave, and more rounds do not lower it.

Run 43 lays the second M5 strap of each net at the tile pitch (73.344 um,
``-starts_with POWER``), so that it stands only in the five vertical channels,
at the places it had. The horizontal channels and the strips keep one pair
every 9.168 um.

Run 45 adds soft blockages over the horizontal channels between rows 0 and 1
and between rows 1 and 2 over columns 1 and 2, and over the middle channel
along rows 1 and 2. Global placement then moved the P0 stage's gates and
registers out of the middle channel, most of them to its crossing between
rows 1 and 2, and the top's gates out of the horizontal spans. The repeaters
still go there.

Run 52 mirrors the tiles of row 0 north to south (a few lines in the
floorplan script, ``PSD_MIRRORED_ROWS``). Their survivor pins then face the
south channel, which had held only their branch pins and carried 200 to 350
wires, and the channel between rows 0 and 1 holds the branch pins of both rows
(400 a column in place of 570). Run 13 tried this on the earlier tile and
grid and lost; here the vertical overflow fell from 3,741 to 1,176 tracks.

.. table:: Global route of the kept changes

   ========================  ===============  ==============  ==============  ==============
   Figure                    Run 38           Run 43          Run 45          Run 52
   ========================  ===============  ==============  ==============  ==============
   Change                    release          strap at the    43 and soft     45 and row 0
                                              tile pitch      blockages       mirrored
   Overflow (tracks)         10,607 (9,438)   8,302 (6,896)   7,048 (4,349)   6,454 (4,221)
   M2 / M3                   2,724 / 1,004    1,991 / 1,112   1,031 / 1,530   1,760 / 406
   M4 / M5                   3,010 / 401      2,030 / 363     1,245 / 753     1,811 / 185
   M6 / M7                   2,538 / 930      1,876 / 930     1,031 / 1,458   1,707 / 585
   Tightest area (um)        (221.2, 63.8)    (168.7, 115.1)  (168.7, 127.7)  (185.8, 127.7)
   Tightest, die over 100%   121%, 2.6%       118%, 2.0%      115%, 2.3%      121%, 1.2%
   Flow WNS at SS (ps)       -380.5           -95.6           -89.6           -46.0
   Flow hold at FF (ps)      +6.8             +5.7            +2.0            +6.6
   ========================  ===============  ==============  ==============  ==============

The flow's WNS on global routes is that of one wire each time: in run 38 a
survivor bit from ``u_tile_14`` to ``u_tile_08`` that took a 416 ps detour
round the overfull channel, in run 52 a survivor bit from ``u_tile_06`` to
``u_tile_10``. Both meet once extracted.

3 Trials taken back
===================

The trials below started from the run named and were taken to global route.

.. table:: Trials not kept

   ===  =============================================  ==============  ==============  ==========
   Run  Change                                         Overflow        Tightest        WNS (ps)
   ===  =============================================  ==============  ==============  ==========
   44   43, outer M5 strap cut along row 2 in the      9,138 (8,613)   122%, 2.1%      0.0
        middle channel
   47   43, soft blockages over the horizontal spans   9,585 (6,970)   123%, 2.3%      -92.1
        alone
   48   45, hard blockages in the middle channel       --              --              --
   49   45, column 2 mirrored as well                  5,298 (4,552)   122%, 0.9%      -124.4
   50   45, outer strap cut along rows 1 and 2         7,080 (4,140)   119%, 2.5%      -48.3
   51   45, outer strap cut along row 2                8,029 (4,434)   116%, 2.5%      -105.8
   53   52, column 2 mirrored as well                  5,028 (4,547)   124%, 1.2%      -21.1
   ===  =============================================  ==============  ==============  ==========

Cutting a strap in the middle channel (runs 44, 50, 51) took its routing cells
from 15 to 21 tracks, but the router filled them at once, and the overflow
moved with the new placement by as much as the cut gained. On a fixed
placement (run 45's, in a scratch session) the cut along row 2 gave 6,570
against 7,048. Run 48 stopped in detailed placement (DPL-0033), since the
fixed tap and end cells of those rows lie under a hard blockage. Mirroring
column 2 (runs 49 and 53) turns its static inputs to the channel between
columns 2 and 3, and removed nearly all vertical overflow, but the channel
between rows 1 and 2 over column 2 took the load and the stage ended higher
than without it. A global route without timing (``-critical_nets_percentage
0``) on run 45's placement gave 7,251.

4 Remainder
===========

Run 52 ends global routing 6,454 tracks over the adjusted capacity, and
4,221 after the repair, with no edge short of tracks:

::

   [INFO GRT-9010] 6062 gcell edges exceed the adjusted capacity by 6454 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (185.8, 127.7) (188.1, 130.0) um: 121% of what detailed routing can fill; 1.2% of the die is above 100%.

.. table:: Remaining overflow of run 52 and its reason (after the repair in brackets)

   ================================================  =========  =============  ===========================================
   Place                                             Direction  Tracks         Reason
   ================================================  =========  =============  ===========================================
   channel between rows 0 and 1, over column 2       H            2,050 (972)  branch pins of ``u_tile_02`` and
                                                                               ``u_tile_06``, branches between the
                                                                               halves, static wires from the south strip
   channel between rows 1 and 2, over column 2       H          1,604 (1,293)  survivor pins of ``u_tile_06``, branch
                                                                               pins of ``u_tile_03``, survivors of 12
                                                                               to 0 to 3 and of 1 and 6 across the middle
   middle vertical channel, along row 2              V              784 (130)  static and sample inputs of the inner
                                                                               tiles beside the shuffle
   channel between rows 1 and 2, over column 1       H              486 (349)  shuffle between the halves
   channel between rows 0 and 1, over column 1       H              384 (203)  shuffle between the halves
   channel between rows 2 and 3, over column 1       H              224 (181)  shuffle between the halves
   crossing of the middle channel, rows 1 and 2      H, V                 203  P0 stage moved there from the channel
   ================================================  =========  =============  ===========================================

The rest, about 720 tracks, is spread over the other channels and M7 over the
tiles, mostly one track in a routing cell. Across the middle of column 2 the
channels between rows 0 and 1, 1 and 2, and 2 and 3 carry 494, 528 and 478
global-route wires, and the south and north channels 378 and 236. The
horizontal channels over the inner columns hold about 2,100 wires for some
2,500 tracks, but the pins of each bus fix the channel in which it starts and
ends, and the trials show that a change of mirroring moves the load from one
channel to the next rather than removing it. Closing the remainder needs a
tile map that balances the five channels and keeps every shuffle net within
its budget. None was tried.

5 Final figures
===============

Run 54 is run 52 taken through detailed routing, the ECO and the final stage.
Detailed routing ended with no marker, and the ECO's shuffle repair sized up
6 repeaters for 2 connections and routed 44 nets again, with no marker. The
stage reports of the final database and sign-off's ``slack``, ``routing`` and
``ir`` checks on it give the figures below. Run 46 is run 45 taken the same
way.

.. table:: Final top, runs 38, 46 and 54

   ===============================  ==============  ==============  ==============
   Figure                           Run 38          Run 46          Run 54
   ===============================  ==============  ==============  ==============
   setup at SS, func, flow (ps)     +19.9           +4.7            +33.5
   hold at FF, func, flow (ps)      +8.5            +8.2            +7.1
   setup at SS, shift, flow (ps)    +433.9          +406.3          +411.0
   ``clk`` skew at registers, SS    19.6            26.1            23.7
   sign-off setup, hold (ps)        +26.6, +8.4     +14.7, +8.2     +35.4, +7.7
   sign-off routing                 pass            pass            pass
   static drop VDD / VSS            0.68% / 0.60%   0.62% / 0.62%   0.62% / 0.93%
   shuffle, worst margin (ps)       14.8            14.7            12.1
   top cells                        16,072          16,499          16,752
   router markers                   0               0               0
   ===============================  ==============  ==============  ==============

::

   PASS  slack        36 of 36 items passed, 136 s
   PASS  routing      6 of 6 items passed, 384 s
   PASS  ir           2 of 2 items passed, 549 s
   figures: wire_length_um=8.9458e+05 period_ns=0.8 setup_slack_ns=0.035392 hold_slack_ns=0.00774

The VSS drop of run 54 is within the top's 1% share with 0.07 points to
spare. Its worst cell is the clock buffer ``clkbuf_3_4__f_clk`` (BUFx16f) at
(246.7, 111.8) um, at the west edge of the channel between columns 2 and 3,
2.6 um along its rail from the nearest VSS strap (6.5 mV). In run 46 the worst
VSS cell was a clock buffer at the same edge (4.3 mV), so the figure follows
where the tree's large buffers land rather than the straps taken out of the
horizontal channels. The worst VDD drop, 4.37 mV, is at ``u_tile_00`` in both
runs.

The shuffle report of run 54's final database passes. On run 52's global
routes (``make shuffle-report TOP_CHECK_STAGE=5_1_grt``, with the wires priced
from the placement) every net was within its budget as well, with 25.0 ps to
spare on the metric bits. Run 45 had one branch net 4.1 ps over there.

.. table:: Shuffle report by group, worst wire against its budget (ps)

   ==========  ======  ==============  ==============  ==============  ==============
   Group       Budget  Run 38, global  Run 52, global  Run 46, final   Run 54, final
   ==========  ======  ==============  ==============  ==============  ==============
   metric      200     175.3           175.0           180.7           176.6
   loop        300     244.6           256.9           247.2           232.5
   history     425     298.5           339.8           343.2           335.7
   branch      200     195.2           178.0           185.3           187.9
   ==========  ======  ==============  ==============  ==============  ==============

::

   PASS: shuffle wires at slow: metric worst 176.6 of 200 ps, loop worst 232.5 of 300 ps, history worst 335.7
   of 425 ps, branch worst 187.9 of 200 ps, 0 of 2784 nets over budget

The worst final margin is 12.1 ps, on ``u_tile_09`` ``branch_2[24]`` to
``u_tile_06``.

6 Not checked
=============

The rest of sign-off (drc, lvs, power, grid and the function checks among
them), flat timing, the skew across tiles, the scan shift and the hand-off
views were not run on runs 46 and 54. The shuffle report at global route
prices the wires by placement, the project's estimate for an unrouted stage,
not by the global routes. The trials were taken to global route only, and run
48 to placement. The sign-off ``ir`` check needs the tile's own sign-off
report in the build folder. The first run stopped on its absence, and the
release run's report of the same tile was copied in.

The pictures ``22_top_grt_congestion_run38.png`` and
``22_top_grt_congestion.png`` are the global router's overflow of runs 38 and
52, drawn by ``flow/top/congestion_map.py --scale 2`` from each run's
``congestion.rpt`` and the tile places.
