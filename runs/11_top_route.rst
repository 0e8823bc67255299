==================================================
Runs 21 to 23: routing, hold repair and sign-off
==================================================

Global routing (run 21) started from 300,309 tracks of overflow and ended,
after 20 of its 50 rounds, at 1,806 tracks on 1,723 routing cells. Every
one of these exceeds only the adjusted capacity and still has free tracks.
After the repair on global routes the overflow was 1,332 tracks. The map
shows the same places as at placement: the channel between rows 1 and 2
where columns 1 and 2 meet (115% of what the detailed router can fill at
(194, 128) um), the channels on either side of it, and M7 over the tiles
where the supply stacks land. Since 0.3% of the die was over full and no
edge lacked tracks, the design went on to detailed routing.

::

   [INFO GRT-9010] 1290 gcell edges exceed the adjusted capacity by 1332 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (193.8, 127.7) (196.1, 130.0) um: 115% of what detailed routing can fill; 0.3% of the die is above 100%.

The detailed router, on M1 to M7 with M8 and M9 left to the supply mesh,
converged in six rounds (4,501, 1,545, 1,375, 171, 121 and 0 markers) in
14 s, with no antenna fault.

On the extracted routes hold at FF was +3.6 ps, under the flow's 5 ps
margin. A hold repair on the extracted parasitics (run 22) added 30 buffers
for the two ends that were short, routed the 75 nets it touched again (two
markers in the first round, none after) and brought hold at FF to +6.2 ps.
Setup did not move.

The first reports of the routed stages had extracted the wires without
passing them to the timer. They showed half the clock latency and a hold
miss of 17.9 ps at FF into the tiles' scan inputs. A repair built on them
was discarded, and the stage reports and the hold repair now read the
extraction back through a SPEF.

.. table:: Top level from global routing to sign-off

   ===============================  ============  ============  ============  ============
   Figure                           Run 21, GR    Run 21, DR    Run 22        Run 23
   ===============================  ============  ============  ============  ============
   WNS, SS (ps)                     -20.4         +8.2          +8.3          +16.3
   TNS, SS (ps)                     -20           0             0             0
   Hold, SS (ps)                    --            +18.6         +22.5         +22.3
   Hold, FF (ps)                    +5.1          +3.6          +6.2          +5.4
   Overflow (tracks)                1,332         --            --            --
   Router markers                   --            0             0             --
   ``clk`` latency, SS (ps)         --            408 to 435    408 to 435    405 (mean)
   ``clk`` skew, SS (ps)            --            27.3          27.3          28.8
   Port registers from mean (ps)    --            -1.8 to 1.8   -1.8 to 1.8   15.2 (FF)
   Top cells                        --            15,763        15,793        --
   Top cell area (um2)              --            2,333         2,336         --
   ===============================  ============  ============  ============  ============

Run 21 at global routes is the flow's own view with both corners loaded; its
one miss was a branch wire from ``u_tile_09`` to ``u_tile_05`` behind a
single BUFx4f (269 ps), which met once extracted. Run 23 is sign-off's
slack, electrical and clock checks on the final layout, which all passed:
the worst setup path is the equalizer's tap shadows into its carry-save
stage, the worst hold path ``apb_wdata[3]`` into ``u_apb.loop_shift[3]``
at FF in both modes, and the clock slew at TT is 30.7 ps. The shift mode
has 453 ps of setup slack at SS. ``scan_en`` reaches its farthest pin with
3.9 ns of the shift budget left.

Flat timing through the tiles' own netlists passed at both corners (worst
27.7 ps, a survivor path at SS), and the recursion registers of all 16
tiles are clocked within 11.1 ps of each other at SS (11.2 ps at FF). They
lie 117 to 120 ps behind their tile pins, and about 12 ps after the top's
mean arrival.

The shuffle wire report still fails its budget: 228 survivor nets take more
than the 200 ps of wire allowed by the port budgets (worst 330 ps, from
``u_tile_06`` to ``u_tile_11``), while every branch net stays within 225 ps.
The tiles' own slack covers it, as the flat timing shows.

Not checked: drc, lvs, ir and the rest of sign-off, and the router's
markers by sign-off's own count.
