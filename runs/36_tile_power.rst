==============================================
Runs 113 to 119: power of the tile's registers
==============================================

The 16 tiles drew 131.7 mW of release 1.3's 144.5 mW (8.228 mW each in the
tile's own sign-off run, run 90). The power breakdown of release 1.3
(``33_power_breakdown``) put a third of a tile in its flip-flops and clock
tree, and showed two groups of registers that did more work than the
function needs: the gain unit's 18-stage delay of the corrected pair (288
flip-flops shifting every cycle, 0.665 mW) and the B1 registers of the
branch unit (384 flip-flops holding six 16-bit terms per branch, about
0.9 mW). These runs take both down in the RTL, and then weigh power in the
tile's synthesis. Every figure below is sign-off's power on the tile bench's
run ``test=basic`` at TT, with the groups ``power``, ``slack``, ``clocks``
and, from run 116 on, ``placement`` and ``electrical`` (``--only``), and
every layout was built with ``THREADS=6``.

1 Gated ring for the delay
==========================

Commit ``54e8865`` replaces the shift register with a ring of 17 pair
registers, each behind its own ``psd_clock_gate`` and clocked only in the
cycle that writes it, and an output register that reads the slot written in
the same cycle. The delayed pair is bit-exact. The ring's 272 flip-flops
drew 0.104 mW and the output register 0.072 mW in run 113, against 0.665 mW
for the shift register, but the read multiplexer, 110 more hold buffers and
15 more tree buffers took back part of it, and the tile saved 0.27 mW.

2 Narrower B1 registers
=======================

The sums after B1 are shifted right by 4, 2 and 6 before use. Commit
``c5510cc`` registers only each term's bits above the shift and the carry
(for the timing error, the borrow) of the two terms' bits below it, and one
flag for squares of 2,048 or more, which saturate the metric and are exactly
the errors of magnitude 46 or more. B1 then holds 66 bits per branch instead
of 96 (1,032 flip-flops in the tile instead of 1,152), and the narrower sums
after it shrank the synthesized area by 7.1%. The tile and top benches pass
on the RTL, and 400,000 random and corner vectors gave the previous unit's
branch values exactly (a scratch comparison, not part of the project; three
of four planted faults in it were caught, and the fourth, ``> 16`` for
``>= 16`` on the squares' low bits, cannot change a value since those bits
are 0, 1, 4 or 9).

The smaller netlist filled 62.9% of the tile's full core, and the floorplan
stopped, since the tiles start at 68%. Run 114 overrode the target to
measure the change alone. ``flow/tile/rows.tcl`` now takes rows off the
north and south edges after the supply grid, so that the cells and taps fill
68% of the rows left and the outline, the pins' sides and the M5 and M6
straps stay as they were. In run 115, 132 rows were kept and the placed
design was at 73.7%, over the floorplan check's 73%, and the last flip-flop
of scan chain 0, chosen by its place at the first global placement, moved
50 um west of ``scan_out[0]`` and missed its port budget:

::

   fail output_setup/func/SS: -0.008059 ns (at least 0),
   live_stage[0]$_SDFF_PP0_/QN to scan_out[0]

The taps now count with the cells when the rows are chosen (134 rows, 67.1%
at start), and each chain ends on a register of an east output (run 117).

3 Power weighed in synthesis
============================

Synthesis now weighs power against area at a weight of 1, on the tile
bench's run ``test=basic``, with clock gating left to the RTL. Its own
estimate fell 2.9% for 2.6% more area, and sign-off's power 0.20 mW
(run 118). That run missed hold in shift mode by 2.8 ps at TT, from ``run``
to ``run_q``: the tree left the reset and run registers, on the ungated
branch with the clock gate, 16 ps later than the gated registers, while the
inputs had 45 ps of setup slack. The input sizing after the tree now puts a
delay buffer ahead of such a register (run 119: ``rst`` hold +13.0 ps,
``run`` +12.3 ps at FF in the flow).

4 Figures
=========

.. table:: Tile runs, sign-off at TT (power) and SS, FF (slack)

   ===  ========  =======================================  ==========  =========  =========  =============
   Run  Commit    Change                                   Power (mW)  Setup      Hold       Utilization
   ===  ========  =======================================  ==========  =========  =========  =============
   90   13412f7   release 1.3                              8.228       +9.1 ps    +4.5 ps    67.5% start
   113  54e8865   gated ring                               7.959       +7.6 ps    +1.0 ps    67.9% start
   114  c5510cc   B1 narrowed, full core (target moved)    7.223       +7.3 ps    -0.6 ps    62.9% start
   115  c5510cc   rows for 68%, 132 rows                   7.088       -8.1 ps    +7.9 ps    67.5% start
   116  c5510cc   scan chain ends at east outputs          7.138       +7.6 ps    +4.7 ps    73.7% placed
   117  703bc74   taps counted, 134 rows                   7.253       +2.0 ps    +4.1 ps    67.1% start
   118  8b987f4   power weighed in synthesis               7.050       +7.8 ps    -2.8 ps    --
   119  78f3833   delay buffers ahead of rst_q and run_q   6.978       +7.9 ps    +3.7 ps    67.5% start
   ===  ========  =======================================  ==========  =========  =========  =============

Run 114 was built with ``CORE_UTILIZATION=63`` on make's command line, and
run 118 in a separate worktree of the same commits. Run 119 also has the
routed tile's threshold recovery of flip-flops and LVT to RVT (commit
``26b6782``, ``35_tile_power_flow``). The runs between 115 and 119 moved
power by about 0.1 mW for the same netlist as the placement changed. The
tile's worst hold (+3.7 ps at FF) is on the sample inputs into the window,
as in release 1.3.

5 First candidate
=================

The layouts of run 119 and the top built on them with the top's threshold
recovery (``34_top_power``) were recorded in runs 126 and 127 at commit
``77d6232``: SIGNOFF PASS for the tile with 26 checks, and for the top every
check but the deck passed, with the macro at 124.3 mW against the goal of
130.0 mW (``power_mw: 124.25 (at most 130)``), setup +24.9 ps and hold
+6.6 ps. The tile flow's changes of ``35_tile_power_flow`` came in after
these runs, and the release layouts (runs 128 to 133) carry both.
