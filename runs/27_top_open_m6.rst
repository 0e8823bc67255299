==============================================
Runs 69 and 70: the tiles' M6 open to the top
==============================================

1 Cause
=======

Release 1.1 (run 65) ended the top's global route 4,488 tracks over the
adjusted capacity, almost all of it on the horizontal layers (M2 1,418, M4
1,420, M6 1,369, M7 270 tracks). ``scripts/channel_usage.py`` counts, in each
horizontal channel, the horizontal wires of the global route through each
gcell column. On run 65's guides the channels between the tile rows are full
over columns 1 and 2 on every horizontal layer, while the channel north of
row 3 holds half as much:

::

   channel          layer tracks adjusted  west strip    column 0    column 1    column 2    column 3
   rows 0 and 1     M2       291      218          57          72         189         207         126
   rows 0 and 1     M4       236      177          86          92         169         190         129
   rows 0 and 1     M6       177      132          59          70         117         135          93
   rows 1 and 2     M4       236      177          28         152         174         184         170
   rows 2 and 3     M4       235      176          24         121         165         182         114
   north of row 3   M4       236      177           0         105         103         102         103

The channels are the only place where the top could run a wire east to west:
the tiles were blocked on M1 to M6, M7 runs north to south, and M8 and M9
hold the supply mesh, with M7 the top's highest signal layer by the
specification's limits. Every connection between tile columns therefore
crossed the array in one of five 11.4 um channels. The tile itself used its
M6 little: its global route filled 22% of M6 and 24% of M4 (run 64).

2 Change
========

Commit ``fb11179`` gives the tiles' M6 to the top:

- The tile routes its signals on M2 to M5 (``MAX_ROUTING_LAYER``). Its M6
  holds only its supply straps, which are its supply pins, 0.288 um wide in
  VDD and VSS pairs at a 5.4 um pitch.
- The tile's abstract blocks M1 to M5 over the whole tile and gives M6 as
  the tile's own shapes (``flow/top/open_layer.tcl``, after
  ``write_abstract_lef -bloat_occupied_layers``): the straps as the supply
  pins, and any via enclosure outside a strap as an obstruction (none in
  these runs). The script stops if any signal wire or via of the tile lies
  on M6. On the release 1.1 tile it stopped as it should:

  ::

     ERR: open_layer: 2040 shapes of signal wires lie on M6, which the top routes over the block

- The top's routing keep-outs over the tiles cover M1 to M5
  (``flow/top/floorplan.tcl``), and ``make check-top``, ``make check-tile``
  and ``make handoff-check`` expect that.

3 Run 69
========

Tile. The tile's global route ends with no overflow on M2 to M5 (M4 now
33.8% full, tightest area 92%), detailed routing ends with 0 markers, and the
ECO stage ends at setup +8.2 ps (SS) and hold +5.8 ps (FF) in the flow's
figures. Sign-off's ``slack`` check on this tile gave setup +8.7 ps and hold
+6.1 ps, the worst hold on ``sample_live`` (skew +14.6 ps against +12.4 ps on
the sample registers, which have a clock leaf of their own).

Top. The first pass of the global route ends 31 tracks over the adjusted
capacity on 31 gcell edges, and 21 after the flow's repair, against 4,488 and
3,902 in run 65; the tightest area is 102% (111%):

::

   [INFO GRT-9010] 31 gcell edges exceed the adjusted capacity by 31 tracks; all have free tracks.
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2             1109945        192396           17.33%             1 /  0 /  2
   M3             1333266        167140           12.54%             0 /  1 /  1
   M4             1046102        242282           23.16%             1 /  0 /  1
   M5              968778        127298           13.14%             0 /  1 /  2
   M6             1345516        356102           26.47%             1 /  0 /  1
   M7             1453565        443775           30.53%             0 /  1 / 24
   [INFO GRT-9011] Tightest area (191.5, 127.7) (193.8, 130.0) um: 102% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.

M6 now carries 356,102 tracks of demand against 222,300 in run 65, most of
it over the tiles, and the channels keep a third of their adjusted capacity
free (``scripts/channel_usage.py``):

::

   channel          layer tracks adjusted  west strip    column 0    column 1    column 2    column 3
   rows 0 and 1     M2       291      218          63          61         137         171         100
   rows 0 and 1     M4       236      177          82          79         142         153         102
   rows 0 and 1     M6       177      132          48          66         110         120          88
   rows 1 and 2     M4       236      177          20         103         118         136         127
   rows 2 and 3     M4       235      176          16          64         118         130          69
   north of row 3   M4       236      177           0          83          81          86          87

Detailed routing ends with 0 markers. Sign-off's ``slack`` check gave the
top setup +28.1 ps at SS (from +18.2 ps; the worst path is now inside the
equalizer, no longer on ``adc_sample1[1]``) and hold +6.4 ps at FF. The own
checks on this layout: flat timing +31.9 ps worst (hold at FF), skew across
tiles 26.2 ps (SS) and 21.7 ps (FF), shuffle report 0 of 2,784 nets over
budget (worst wires metric 166.5 of 200 ps, loop 259.3 of 300, history 351.4
of 425, branch 162.5 of 200; release 1.1: 186.3, 252.5, 344.7 and 181.2 ps at
global route), scan shift through 2 + 17 chains, loop delay 12 cycles.

4 Remainder
===========

The 21 gcell edges left over after the repair, each one track (two on one
edge) over the adjusted capacity, with free tracks on every one:

.. table:: Global-route remainder of run 69 after the repair

   ========================================================  ====  =====  ==========================================
   Place                                                     Dir.  Edges  Reason
   ========================================================  ====  =====  ==========================================
   over tile row 2, column 2, at x 194.4 to 195.5 um, y      V     12     M7 under the M9 supply pair at x 193.9 to
   128.3 to 145.4 and 165.9 to 167.0 um, and beside it at x               198.1 um, where the via stacks from M9 to
   185.8 to 198.4 um along the tile's north edge                          the tile's M6 straps leave 1 to 3 M7
                                                                          tracks a gcell, beside the row's survivor
                                                                          input pins on the north edge
   over tile row 2, column 1, at x 142.5 and 158.5 um, y     V     3      the same, under the M9 pairs at x 138.9
   161.3 to 167.0 um                                                      and 157.3 um
   channel between rows 0 and 1 at x 183.0 and 194.4 um,     H     3      column 2's west end, where the channels'
   and the crossing of rows 1/2 with the middle channel at                wires turn into the middle vertical
   x 180.7 um                                                             channel
   crossing of rows 1/2 with the channel between columns 2   V     2      the same crossing, vertical wires
   and 3, at x 254.2 and 256.5 um
   west strip at x 34.8 um, y 87.2 um                        V     1      the equalizer's cells in the west strip
                                                                          and the expected-value buses that leave it
                                                                          for column 0
   ========================================================  ====  =====  ==========================================

Most of the remainder is the supply mesh's own demand on M7 over the tiles.
Fewer cut columns in the stacks from M9 to the tiles' M6 would give M7 tracks
back at the cost of the top's static drop (0.74% of its 1% in release 1.1);
that was not tried.

5 Run 70 (taken back)
=====================

Run 70 moved the registers of ``sample_live`` and ``sample_first`` onto the
sample registers' own clock leaf in ``flow/tile/post_cts.tcl``, to lift the
tile's hold on ``sample_live``. The tile's sign-off ``slack`` check gave hold
+6.2 ps, now on ``sample_first`` (skew +14.9 ps on the shared leaf), against
+6.1 ps in run 69: the flags' registers sit apart from the samples', and
their wires from the leaf make up the difference. The top's placement moved
with the new tile views, and its setup fell to +15.1 ps. The change was taken
back; the release keeps run 69's tile.
