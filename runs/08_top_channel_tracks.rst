===========================================
Runs 13 to 17: tracks in the top's channels
===========================================

After run 12 the top met on its global routes but overflowed by 5,271 tracks,
all of it horizontal, in the channels over the two inner columns. Every
survivor and branch wire between the two halves of the array crosses the
middle in one of the five horizontal channels, since M1 to M6 are kept out
over the tiles and M7 runs north to south. A cut through the middle of column
1 met 450 to 550 horizontal wires in each inner channel, nine tenths of what
the router takes there, and nearly all of them were shuffle wires:

.. table:: Wires across the middle of column 1 (run 14, global routes)

   ========  =====  ========  ======  ========  ========  =====
   Channel   Total  Survivor  Branch  Repeater  Expected  Other
   ========  =====  ========  ======  ========  ========  =====
   0-1       491    222       199     33        20        17
   1-2       456    170       201     56        11        18
   2-3       448    153       209     47        25        14
   ========  =====  ========  ======  ========  ========  =====

Two things then decided where the overflow fell. The overflow map showed it
in columns 5.4 um apart, which are the M5 supply straps: each strap takes a
via stack down to every rail, and with the VDD and VSS straps side by side in
one routing cell these stacks cut the horizontal capacity there from 25 to
15 to 22 tracks. The worst cells, up to 35 wires for 25 tracks, lay at the
east end of column 1 in the channels either side of row 2, where the tile's
slot pins (``pred_survivor``, ``pred_branch``) crowd its north and south edges
right beside the middle of the array.

Run 13 mirrored row 0 north to south, so that its survivor pins would share
the little-used south channel. The load moved into the channel between rows
1 and 2 instead, and the overflow rose to 7,680; it was taken back. Run 14 set
the VDD and VSS straps half a pitch apart, and run 15 doubled the pitch to
10.8 um with the two nets in turn, so that a strap column comes every 5.4 um
as before but holds one via stack. Run 16 mirrors column 1 east to west: its
slot pins now lie at its west end, its branch outputs, which all go east, at
its east end, and its static inputs face the middle channel. Run 17 mirrored
column 3 as well, to bring its slot pins nearer to column 1; the channel
between rows 1 and 2 over column 2 then overflowed, and column 3's corrected
pairs, now on its west edge, missed the output stage by 25.5 ps. It was
taken back.

.. table:: Top placement and global routes, runs 13 to 17

   ==========================  ========  ========  ========  ========  ========  ========
   Figure                      Run 12    Run 13    Run 14    Run 15    Run 16    Run 17
   ==========================  ========  ========  ========  ========  ========  ========
   WNS, placement (ps)         0.0       -31.6     0.0       0.0       -43.6     -25.5
   TNS, placement (ps)         0         -58       0         0         -113      -163
   WNS, global route (ps)      -23.0     -62.6     -9.2      0.0       0.0       -10.7
   TNS, global route (ps)      -23       -76       -9        0         0         -19
   Hold, placement (ps)        +8.4      +8.3      +8.3      +8.6      +6.7      +9.0
   Top cells                   14,696    14,862    14,693    14,689    14,672    14,963
   Overflow (tracks)           5,271     6,680     4,872     3,921     929       2,498
   ==========================  ========  ========  ========  ========  ========  ========

In run 16 the six failing ends at placement are all ``scan_en`` into the
tiles (-43.6 ps at ``u_tile_05``). The flow leaves ``scan_en`` free on the
800 ps clock, so that repair sees the shift paths, while sign-off holds it at
0 in the function mode and shifts at 10 ns. On global routes the same paths
meet. The remaining overflow is split between the strap columns beside the
middle channel and M7 over the tiles, where the stacks from the tiles' M6
straps to the M9 mesh stand.

Not checked: detailed routing, the static IR drop of the grid with half as
many M5 straps (the strips' logic fills about a tenth of their rows), and the
fast corner.
