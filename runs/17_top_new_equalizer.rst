==========================================================
Runs 30 and 31: top with the shortened equalizer
==========================================================

The survivor correction landed 13 cycles after the oldest sample that its
interpolation reads, one more than the limit. The equalizer now sums the
older pairs' products in carry-save form while the newest pair is on the pins,
and its one remaining stage adds the newest products, completes the sum and
saturates (specification, 6). Every top run of the testbench stays bit-exact
at a word latency of 28 cycles, and ``make loop-delay`` passes at 12.

Run 30 took the top from synthesis to the routed and repaired database with
the new RTL, the tile of run 6 and the power grid of run 27, at four threads.
Synthesis estimated a miss of 77 ps on the older products' compressor tree
(``u_equalizer.pair_history`` to ``u_equalizer.older_sum1``), the same tree
that had met after placement in the old second stage. After the clock tree
the top met with +10.7 ps and after routing with +20.3 ps.

Its shuffle report failed on one net. ``u_tile_12/survivor[43]`` reached
``u_tile_01`` in 324.0 ps against the loop values' 300 ps, through three
BUFx3 repeaters that each drove about 20 fF with edges of 115 to 133 ps.

::

   FAIL: shuffle wires at slow: metric worst 174.4 of 200 ps, loop worst 324.0 of 300 ps,
   history worst 314.8 of 425 ps, branch worst 192.9 of 200 ps, 1 of 2784 nets over budget

Run 31 added a pass to the ECO stage. It times every tile-to-tile connection
pin to pin on the extracted routes against its group's wire budget, read from
the tile's table, less 10 ps for the wires inside the two tiles, and sizes up
every repeater on the way of a connection over its bound by two steps. On this
layout two connections of the one net were over, three repeaters were sized up
and 30 nets were routed again, with 0 router markers.

::

   shuffle repair round 1: 2 of 6336 connections over their bound
   shuffle repair round 1: 3 repeaters sized up
   shuffle repair round 2: 0 of 6336 connections over their bound
   PASS: shuffle wires at slow: metric worst 174.4 of 200 ps, loop worst 278.7 of 300 ps,
   history worst 314.8 of 425 ps, branch worst 192.9 of 200 ps, 0 of 2784 nets over budget
   PASS: flat timing across the tile boundary: worst 36.3 ps (survivor setup at slow)
   PASS: clock spread at the recursion registers of all 16 tiles: slow 15.2, fast 16.2 ps, limit 120 ps

.. table:: Top before and after the equalizer change

   ===============================  ==========  ==========  ==========
   Figure                           Run 28      Run 30      Run 31
   ===============================  ==========  ==========  ==========
   setup at SS, flow (ps)           +10.8       +20.3       +20.3
   hold at FF, flow (ps)            +7.1        +7.1        +7.1
   global-route overflow            1,407       2,569       --
   router markers                   0           0           0
   top cells, without tap and fill  --          15,828      15,828
   shuffle nets over budget         0           1           0
   flat timing, worst (ps)          +23.9       --          +36.3
   ===============================  ==========  ==========  ==========

The flow's figures are not sign-off's. The tile in these runs is still the one
of run 6, which misses the raised input delays of the loop values, and the
power grid keeps the via stacks of run 27. Neither run was signed off.
