=============================================
Runs 26 and 27: static drop of the top's grid
=============================================

The routed top (run 25) failed sign-off's drop check against the top's 1%
share: 2.59% on VDD and 5.54% on VSS, fed over the 23 M9 pin shapes of each
net. The cells over 1% lay in the vertical channels, VSS in the middle
channel and VDD in the channel between columns 2 and 3.

Each of these channels did hold an M5 strap of both nets (VSS at x 174.1 and
VDD at 179.5 um in the middle channel, for example), so the alternation of
the straps was not the fault. The M5 straps could reach the mesh only through
M8, and the M8 straps are cut over the tiles with their halo. Inside a
vertical channel, pdngen kept an M8 stub for one net only, where an M9 strap
of that net happened to fall in the channel. The other net's strap had no
via stack along the tile rows at all, and was fed only where it crossed the
horizontal channels, 50.7 um apart, through 0.12 um of M5. The layout showed
no stack in the rows for VSS in the middle channel and for VDD in the
channel between columns 2 and 3, and 8 to 11 for the other net.

The tiles themselves read 0.9 to 1.5% (VDD) at the top. Sign-off feeds a
tile's current into each of its M6 straps at the tile's middle, and the
nearest M9 crossing stood up to 8 um away along a 0.288 um strap, so the
drop depended on where the 16 um mesh fell on each column.

The grid now takes every pitch from the tile pitch of 73.344 x 50.736 um,
with offsets counted from the core, so that every channel is alike:

.. table:: Top grid, before and after

   ======  =====================================  ==============================================
   Layer   Before                                 After
   ======  =====================================  ==============================================
   M5      0.12 um, VDD and VSS 5.4 apart, 10.8   0.216 um, VDD and VSS 2.7 apart, 9.168
   M8      1.6 um pair on 16.0                    1.6 um pair on 16.912, one pair in the middle of
                                                  each horizontal channel
   M9      1.6 um pair on 16.0                    1.6 um pair on 18.336, one pair in the middle of
                                                  each vertical channel and of each tile
   M6-M9   two columns of cuts on the tiles       four columns of cuts
   ======  =====================================  ==============================================

Run 26 set the M5 pair 4.584 um apart at 0.12 um, and run 27 as in the
table. Every vertical channel then has one M5 strap of each net, tied to the M9
pair in the same channel by M8 stubs every 16.9 um, with 8 stacks per net
along the tile rows. M9 has 19 pin shapes per net.

Sign-off's drop and routing checks on the new grid (power 140.4 and 140.9
mW, each tile at its own 7.98 mW) are given below.

.. table:: Static drop at the top

   ==============================  ============  ============  ============
   Figure                          Run 25        Run 26        Run 27
   ==============================  ============  ============  ============
   VDD drop (%)                    2.59          1.35          0.90
   VSS drop (%)                    5.54          1.32          0.82
   VDD at the tiles (%)            0.92 to 1.54  0.60          0.60
   VSS at the tiles (%)            0.71 to 1.35  0.55          0.55
   Overflow, placement (tracks)    1,341         2,697         1,501
   Overflow, global route          1,332         1,243         1,407
   Router markers                  0             0             0
   Routing check                   --            pass          pass
   WNS, SS (ps)                    +8.3          +17.4         +2.3
   Hold, FF (ps)                   +6.2          +7.9          +7.4
   ==============================  ============  ============  ============

In run 26 the worst cells sat at the far edge of a channel from their net's
strap, VDD at (173.6, 109.9) um, 6.9 um from the strap at x 180.2, with
about half of the 9.4 mV on the rails. Run 27 brought the pair to the middle
of the channel and widened the straps. Its worst cells are VDD at
(100.2, 94.2) um and VSS at (181.8, 45.9) um, both at a channel's edge.

::

   Worstcase IR drop: 6.31e-03 V   Percentage drop  : 0.90 %   (VDD)
   Worstcase IR drop: 5.72e-03 V   Percentage drop  : 0.82 %   (VSS)

The ir check now passes on both nets, and fails only because the open entry
for it in the list of pending misses is still there.

Not checked: the rest of sign-off on this grid (drc among it). Runs 25 and
26 were built while the layout's constraints were being changed: the first
build of run 26 took its clock tree with the shuffle-wire bounds of run 24
and missed setup by 122 ps, and was built again from the clock tree on;
run 27 was synthesized again from the function-mode constraints as they
stood. The timing rows are therefore not a comparison of the grids. M9 now
has 19 pin shapes per net in place of 23, which is how sign-off feeds it.
