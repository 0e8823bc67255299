=====================================================
Run 24: shuffle wire budgets as a layout constraint
=====================================================

The routed top met timing (sign-off setup +16.3 ps at SS) while the shuffle
report failed: 228 of 1,184 survivor nets took more than their 200 ps of wire
and repeaters, the worst 330.2 ps from ``u_tile_06`` to ``u_tile_11``. The
register-to-register paths through them kept +178 ps of slack, because the
tiles take less than their shares, so the flow's repair never acted on them.

The worst nets detour. The tile's abstract blocks M1 to M6 over the whole
tile and M7 runs north-south, so a wire between two tiles of one row leaves
the row through the channel above it and comes back through the channel
below. The worst net's first repeater stands at y 118.0 um and the next two at
74.8 and 70.2 um, for tiles on the row at y 77.2 um. Each of the three BUFx3
and BUFx4 stages drives 18 to 27 fF with edges of 100 to 165 ps.

The trial bounded each tile-to-tile net in the layout's own constraints (a
maximum delay of 200 ps for survivor and 225 ps for branch nets, probing the
tile pins so that the register-to-register checks stay), from the clock tree
on. Repair could not reach the bounds and spent the margin of other paths.

.. table:: Top after the clock tree, before and with the wire bounds

   =====================================  ==========  ==========
   Figure                                 Run 20      Run 24
   =====================================  ==========  ==========
   setup, committed constraints (ps)      +19.3       -96.7
   TNS, committed constraints (ps)        0           -4,814
   wire bounds, worst slack (ps)          --          -106.5
   hold at FF (ps)                        +5.5        +2.5
   =====================================  ==========  ==========

The trial was stopped in global routing and taken back. The shuffle report
stays a listed miss. The next attempt applies the bounds from placement on, so
that repeaters are placed along each wire's own path in the channels, repairs
the shuffle wires in a pass of their own with strong buffers only, and only
then repairs the rest.
