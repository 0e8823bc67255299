=============================================
Runs 39 to 45: the top's global-route overflow
=============================================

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
whose north edge holds its survivor output and its four predecessor survivor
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

2 Attempts
==========

Each attempt was judged at global route. The table gives the overflow of the
first pass (the figure of GRT-9010) and, in brackets, the overflow that the
stage ends with after the flow's repair. Global routing stops as soon as every
edge has a free track, so the overflow against the adjusted capacity is left
by demand and capacity, and more rounds do not lower it.

Run 39 lays the second M5 strap of each net at the tile pitch (73.344 um,
``-starts_with POWER``), so that it stands only in the five vertical channels,
at the places it had. The horizontal channels keep one pair every 9.168 um,
and so do the strips.

Run 40 also cut the outer strap of each net in the middle channel along row
2, with its stacks, in a script after pdngen. The strap columns there went
from 15 to 21 tracks, but the router filled them at once: the channel stayed
1,792 over, and the new placement moved the rest. It was taken back. The same
cut on run 41's placement, routed in a scratch session, gave 6,570 against
7,048.

Run 41 puts soft blockages over the horizontal channels between rows 0 and 1
and between rows 1 and 2 over columns 1 and 2, and over the middle channel
along rows 1 and 2. Global placement then moved the P0 stage's gates and
registers out of the middle channel, most of them to its crossing between
rows 1 and 2, and the top's gates out of the horizontal spans, while the
repeaters still go there. Run 42 is run 41 taken through detailed routing, the
ECO and the final stage.

Three trials on run 41 were not kept. Run 43 kept only the horizontal spans
and overflowed more. Run 44 made the middle channel's spans hard blockages:
detailed placement stopped (DPL-0033), since the fixed tap and end cells of
those rows lie under them. Run 45 mirrored column 2 as well as column 1, which
turns its static inputs to the channel between columns 2 and 3. The first pass
fell to 5,298 with the middle channel at 624, but the channel between rows 1
and 2 over column 2 rose to 1,507, the stage ended higher (4,552), and the
worst shuffle wire on the global routes missed by 124 ps. A global route
without timing (``-critical_nets_percentage 0``) on run 41's placement gave
7,251.

.. table:: Global route of each run

   ========================  ===============  ==============  ==============  ==============  ==============  ==============
   Figure                    Run 38           Run 39          Run 40          Run 41, 42      Run 43          Run 45
   ========================  ===============  ==============  ==============  ==============  ==============  ==============
   Change                    release          strap at the    39 and one      39 and soft     39 and soft     41 and column
                                              tile pitch      strap, row 2    blockages       blockages, H    2 mirrored
   Overflow (tracks)         10,607 (9,438)   8,302 (6,896)   9,138 (8,613)   7,048 (4,349)   9,585 (6,970)   5,298 (4,552)
   M2 / M3                   2,724 / 1,004    1,991 / 1,112   2,012 / 1,297   1,031 / 1,530   2,140 / 1,358   1,378 / 372
   M4 / M5                   3,010 / 401      2,030 / 363     2,146 / 501     1,245 / 753     2,242 / 600     1,596 / 145
   M6 / M7                   2,538 / 930      1,876 / 930     2,080 / 1,102   1,031 / 1,458   1,982 / 1,263   1,284 / 523
   Tightest area (um)        (221.2, 63.8)    (168.7, 115.1)  (168.7, 127.7)  (168.7, 127.7)  (168.7, 127.7)  (168.7, 127.7)
   Tightest, die over 100%   121%, 2.6%       118%, 2.0%      122%, 2.1%      115%, 2.3%      123%, 2.3%      122%, 0.9%
   Flow WNS at SS (ps)       -380.5           -95.6           0.0             -89.6           -92.1           -124.4
   Flow hold at FF (ps)      +6.8             +5.7            +5.8            +2.0            +6.0            +5.1
   ========================  ===============  ==============  ==============  ==============  ==============  ==============

The flow's WNS on global routes is that of a single wire each time: in run 38
a survivor bit from ``u_tile_14`` to ``u_tile_08`` that took a 416 ps detour
round the overfull channel, in run 41 a branch bit from ``u_tile_07`` to
``u_tile_14``. Both meet once extracted.

3 Remainder
===========

Run 41 ends global routing 7,048 tracks over the adjusted capacity, and
4,349 after the repair, with no edge short of tracks:

::

   [INFO GRT-9010] 6376 gcell edges exceed the adjusted capacity by 7048 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (168.7, 127.7) (171.0, 130.0) um: 115% of what detailed routing can fill; 2.3% of the die is above 100%.

.. table:: Remaining overflow of run 41 and its reason (after the repair in brackets)

   ================================================  =========  ============  ===========================================
   Place                                             Direction  Tracks        Reason
   ================================================  =========  ============  ===========================================
   middle vertical channel, along row 2               V          3,103 (924)   static, sample and P0 wires of the inner
                                                                               tiles climb it beside the shuffle
   channel between rows 0 and 1, over column 2        H          1,311 (648)   pins of ``u_tile_02`` and ``u_tile_06``
                                                                               and the survivors of 8 and 12 to 0 and 2
   channel between rows 2 and 3, over column 1        H            456         shuffle between the halves
   channel between rows 0 and 1, over column 1        H            438 (320)   shuffle between the halves
   channel between rows 1 and 2, over column 1        H            406 (384)   shuffle between the halves
   crossing of the middle channel, rows 1 and 2       H, V         296         P0 stage moved there from the channel
   ================================================  =========  ============  ===========================================

The rest, about 1,040 tracks, is spread over the other channels and M7 over
the tiles, mostly one track in a routing cell. At a cut through the middle of
row 2 the middle channel carries 485 global-route wires (154 survivor, 116
``expected``, 77 branch, 62 of the P0 stage), and the channel over column 2
between rows 0 and 1 still 548. Closing the remainder needs less demand in
these two places rather than more capacity: column 1 is mirrored, so the
static inputs of both inner columns face the middle channel, and the survivor
inputs of tiles 0 and 2 all arrive in the channel between rows 0 and 1. Run 45
shows that a change of mirroring moves the load between channels. A tile map
that keeps every shuffle net within its budget and lowers both was not found.

4 Final figures
===============

Detailed routing of run 42 ended with no marker (8, 2, 1, then 0 in its last
rounds). The ECO's shuffle repair sized up 6 repeaters for 2 connections and
routed 52 nets again, with no marker. The stage reports of the final database,
and sign-off's ``slack``, ``routing`` and ``ir`` checks on it, give:

.. table:: Final top, run 38 and run 42

   ===============================  ==============  ==============
   Figure                           Run 38          Run 42
   ===============================  ==============  ==============
   setup at SS, func (ps)           +19.9           +4.7
   hold at FF, func (ps)            +8.5            +8.2
   setup at SS, shift (ps)          +433.9          +406.3
   ``clk`` skew at registers, SS    19.6            26.1
   sign-off slack (setup, hold)     +26.6, +8.4     +14.7, +8.2
   sign-off routing                 pass            pass
   static drop VDD / VSS            0.68% / 0.60%   0.62% / 0.62%
   top cells                        16,072          16,499
   design area (um2)                41,407          41,419
   router markers                   0               0
   ===============================  ==============  ==============

The worst VDD drop is at ``u_tile_00`` (4.37 mV) and the worst VSS drop at
``clkbuf_3_3__f_clk`` (247.2, 80.5) um, at the west edge of the channel
between columns 2 and 3.

::

   PASS  slack        36 of 36 items passed, 152 s
   PASS  routing      6 of 6 items passed, 407 s
   PASS  ir           2 of 2 items passed, 568 s

The first ``ir`` run stopped with an error, because the build folder held no
sign-off report of the tile. It passed once the release run's tile report,
from the same tile, was in place.

The shuffle report of run 42's final database passes. At global route
(``make shuffle-report TOP_CHECK_STAGE=5_1_grt``, with wires priced from the
placement) one branch net of run 41 was 4.1 ps over, and the ECO's shuffle
repair mended it. Run 38's global-route database gives a worst margin of
4.8 ps by the same report.

.. table:: Shuffle report by group, worst wire against its budget (ps)

   ==========  ======  ==================  ==================  ==================
   Group       Budget  Run 38, global      Run 41, global      Run 42, final
   ==========  ======  ==================  ==================  ==================
   metric      200     175.3               195.6               180.7
   loop        300     244.6               231.9               247.2
   history     425     298.5               318.8               343.2
   branch      200     195.2               204.1 (1 over)      185.3
   ==========  ======  ==================  ==================  ==================

::

   PASS: shuffle wires at slow: metric worst 180.7 of 200 ps, loop worst 247.2 of 300 ps, history worst 343.2
   of 425 ps, branch worst 185.3 of 200 ps, 0 of 2784 nets over budget

The worst final margin is 14.7 ps, on ``u_tile_07`` ``branch_0[19]`` to
``u_tile_12`` (14.8 ps in the release).

5 Not checked
=============

The rest of sign-off (drc, lvs, power, grid and the function checks among
them), flat timing and the skew across tiles, the scan shift, and the
hand-off views were not run on run 42. The shuffle report at global route
prices the wires by placement, the project's estimate for an unrouted stage,
not by the global routes. Runs 40, 43 and 45 were taken to global route only,
and run 44 to placement.

The pictures ``22_top_grt_congestion_run38.png`` and
``22_top_grt_congestion.png`` are the global router's overflow of runs 38 and
41, drawn by ``flow/top/congestion_map.py --scale 2`` from each run's
``congestion.rpt`` and the tile places.
