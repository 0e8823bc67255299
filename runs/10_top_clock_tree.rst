======================================
Runs 19 and 20: clock trees of the top
======================================

The tree of ``clk`` reaches the 16 tile clock pins and the top's 1,400
registers. The tree builder balances the tiles against the top's registers by
the insertion delay in the tiles' timing views (about 110 ps at SS), and its
skew is held to 20 ps, since without a limit it spends skew on timing.
``pclk`` has a tree of its own with 175 registers. Clock wires are estimated
at M5's resistance. After the tree, the constraints are read again, so that
port delays count from the mean arrival, and setup and hold are repaired at
SS and FF with a hold margin of 5 ps.

Run 19 showed two faults of the flow's own constraints, both at ports that
the function mode does not time as sign-off does:

* The flow leaves ``scan_en`` free, with an input delay of 0 from the ideal
  clock edge. Once the tree stood, its hold check at every scan flip-flop
  asked for the whole insertion delay, and hold repair strung 16 BUFx4 at
  the port (about 660 ps at SS). Sign-off holds ``scan_en`` at 0 in the
  function mode and at 1 in the shift mode, and counts every port from the
  mean clock arrival.
* The shift mode keeps the hold check from ``presetn`` to its synchronizer's
  first stage, which the function mode cuts. The flow never repaired it, and
  the shift mode missed hold there by 6.5 ps at FF.

Run 20 changes only the flow's view of these ports, in a file of its own
that the stages after the tree read behind the committed constraints:
``scan_en``, ``rst_n`` and ``presetn`` count from the mean clock arrival as
in the shift mode, the hold check at the reset synchronizers is kept, and
the setup of ``scan_en`` is left to the shift mode. The stage reports time
each saved stage as sign-off does, one mode and one corner in a session, and
time the ``scan_en`` paths in the shift mode with its case analysis taken
off, so that the switch of ``scan_en`` is held to one shift cycle.

``scan_en`` keeps the buffer tree that placement built for it: 103 buffers
and inverters, with the scan flip-flops and tile pins 3 to 13 levels down.
Its farthest pin (``u_tile_15``) is reached 1.08 ns after the port at SS,
which leaves 3.9 ns of the shift mode's budget, and none of its pins breaks
a slew or capacitance limit.

.. table:: Clock tree and repair, placement estimates

   ==========================================  ============  ============
   Figure                                      Run 19        Run 20
   ==========================================  ============  ============
   WNS, SS (ps)                                +23.3         +19.3
   Hold, SS (ps)                               +11.7         +11.9
   Hold, FF, function mode (ps)                +5.5          +5.5
   Hold, FF, shift mode (ps)                   -6.5          +5.5
   Hold buffers                                72            68
   Hold buffers at ``scan_en``                 16            0
   ``clk`` latency at registers, SS (ps)       446 to 463    446 to 463
   ``clk`` latency at tile pins, SS (ps)       332 to 344    332 to 344
   Port registers from the mean, SS (ps)       -4.2 to -1.1  -4.1 to -0.8
   ``pclk`` skew, SS (ps)                      8.4           8.1
   Clock tree cells                            121           121
   Top cells                                   15,397        15,408
   ==========================================  ============  ============

Not checked at this stage: flat timing through the tiles. The tiles'
registers sit about 115 ps behind their pins, so on these estimates they are
clocked within a few ps of the top's mean arrival.
