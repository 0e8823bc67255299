==============================================
Runs 120 to 125: tile power in the layout flow
==============================================

The state tile of commit ``54e8865`` drew 7.959 mW at TT on the workload
``test=basic``, with setup +7.6 ps at SS and hold +1.0 ps at TT. Its clock
tree took 0.691 mW in 79 buffers and its 967 hold buffers 0.261 mW. Every run
here built the tile with ``make tile THREADS=4`` and was judged by
``signoff run signoff/psd_tile.toml --only power,slack,clocks,electrical``,
whose activity comes from a gate-level run of that layout.

Runs 121 and 122 change only the threshold swaps on the routed database of run 120,
so they compare with it exactly. Every later change alters the repairs ahead
of routing, and the flow then lands differently each time: a 4 ps guard on
the outputs alone (trial G4) moved power by 0.08 mW without saving anything
by design. Changes of a few hundredths of a milliwatt after run 122 are therefore
within the flow's own scatter.

1 Causes
========

1.1 Hold buffers
----------------

The flow times the port budgets as fixed offsets from the reference
register's arrival (``flow/tile/port_delays.tcl``). The early input delays
took the fast corner's arrival (about 79 ps), but the tree reaches the
registers some 75 ps later at SS, so every input read hold some 55 ps short
at the slow corner, which sign-off never sees. The hold repair after the tree
padded these paths, and the repair after global routing added 208 buffers
more. On the clocked database of run 120 with the hold buffers taken out:

::

   fixed offsets    fast hold -3.78 ps, slow hold -52.78 ps (run_q)
                    [INFO RSZ-0046] Found 260 endpoints with hold violations.   TNS -6061.260
   reference pin    fast hold -3.78 ps, slow hold +1.96 ps
                    [INFO RSZ-0046] Found 232 endpoints with hold violations.   TNS -60.291

At the fast corner both forms read every input alike (``rst`` -1.58 ps,
``sample0[3]`` +3.31 ps, ``pred_survivor_0[22]`` +49.72 ps). The buffers sat
on the input buses and took setup slack from the same paths, so the setup
repair that followed moved more cells to SLVT.

1.2 Clock tree
--------------

Offered all three thresholds, the tree builder used SLVT for its root and
second level (five BUFx12f at about 22 uW each) and split the 1,152 sinks
into about 50 leaves of 10 to 24 registers, 34 of them BUFx8, for 0.61 uW
of clock power a sink. The 17 ring clock gates hang on the second level, each
followed by a BUFx6f for its 16 registers. These toggle in one cycle of 17
and drew 12 uW together, so the ring costs the tree little.

1.3 Thresholds and sizes
------------------------

The routed ECO brought cells from SLVT back to LVT only, and took
flip-flops in the same list as the logic, so the logic used up the slack
first. With thresholds swapped on sign-off's own database and activity,
every flip-flop from SLVT to LVT would save 0.105 mW, then from LVT to RVT
another 0.081 mW, then all logic from SLVT to LVT 0.112 mW and from LVT to
RVT 0.217 mW. Every logic cell of size 2 that has a size 1 twin (1,124 cells)
would save only 0.025 mW, so no resizing of the routed tile was tried.

1.4 Output registers
--------------------

The 92 registers behind ``survivor``, ``corrected0``, ``corrected1`` and
``history_tail`` were SDFHx4 in SLVT, at 4.0 uW each. SDFHx2 in SLVT for
the 74 survivor registers would save 0.10 mW, but on the sign-off timing of
run 124 their ports then fall from +9.0 to -11.0 ps at SS, and SDFHx4 in LVT to
-5.3 ps. The survivor budget of 100 ps leaves no room for a smaller register.

2 Fixes
=======

The table gives each change and its commit.

.. table:: Changes

   ===========  ====================================================================
   Commit       Change
   ===========  ====================================================================
   ``26b6782``  ECO recovery in four passes, flip-flops before logic, SLVT to LVT
                and then LVT to RVT. A cell moves only if every data pin keeps the
                setup margin and guard (7 + 2 ps), a flip-flop's D and SI too, and
                a flip-flop only if hold at FF does not fall.
   ``a1c8762``  After the tree, each output register takes the cheapest twin that
                keeps the setup margin of 8 ps.
   ``2360117``  Early input delays keep their reference pin, which the timer
                resolves at each corner.
   ``60cfef6``  ``CTS_BUF_LIST`` holds the LVT buffers alone.
   ===========  ====================================================================

The margins are unchanged: ``SETUP_SLACK_MARGIN`` 8 ps and
``HOLD_SLACK_MARGIN`` 10 ps before routing, ``ECO_SETUP_MARGIN`` 7 ps with
``ECO_RECOVER_GUARD`` 2 ps and ``ECO_HOLD_MARGIN`` 7 ps on the routed tile.

3 Results
=========

The table gives sign-off's figures after each commit. Hold is the worst of
SS, TT and FF. Area is the flow's final report, for runs 123 and 124 the cells of
sign-off's database with the tap cells.

.. table:: Tile after each change

   ===  =======  =========  =========  ===========  ========  ==========  ======  =====  ==========
   Run  Commit   Power      Clock      Hold cells   Setup SS  Hold        Cells   SLVT   Area (um2)
                 (mW)       (mW)       (mW)         (ps)      (ps)
   ===  =======  =========  =========  ===========  ========  ==========  ======  =====  ==========
   120  54e8865  7.959      0.706      967 (0.261)  +7.6      +1.0 (TT)   13,769  13.5%  1,818
   121  --       7.919      0.706      967 (0.261)  +6.4      +1.0 (TT)   13,769  13.3%  1,818
   122  26b6782  7.901      0.704      967 (0.261)  +7.5      +1.1 (TT)   13,769  14.9%  1,818
   123  a1c8762  7.882      0.704      952 (0.256)  +6.8      +0.6 (TT)   13,727  15.4%  1,814
   124  2360117  7.696      0.702      259 (0.076)  +6.6      +1.0 (TT)   13,089  14.0%  1,763
   125  60cfef6  7.601      0.622      253 (0.073)  +5.9      +2.7 (FF)   12,995  15.4%  1,751
   ===  =======  =========  =========  ===========  ========  ==========  ======  =====  ==========

Run 121 had the LVT to RVT pass in one list with the logic and no flip-flop
first. In run 123 only 14 of the 92 output registers shrank (to SDFHx1 in SLVT),
and in run 125 only 2, since the slower clock edges of the LVT tree take the rest
of the output slack. Register-to-register hold at FF stays at +8.1 ps or
more in run 125 (a scan input), against +9.9 ps in run 120. The worst holds of run 125 are
the port inputs ``sample_first`` (+2.7 ps) and ``sample_live``, ``run`` and
``rst`` (+3.4 to +3.7 ps), which the flat run times on the top's own paths.

The clock tree of run 125 has 54 buffers from the tree builder, 49 of them
driving registers (24 BUFx10, and 17 BUFx6f behind the ring gates), and the
sample leaf. From the tree step's log:

::

   120  [INFO CTS-0901]  Latency 149.1 - 155.9 ps, skew 6.8 ps, largest slew at a register 33.0 ps, wire 1947 um
   125  [INFO CTS-0901]  Latency 158.8 - 169.7 ps, skew 10.9 ps, largest slew at a register 39.5 ps, wire 1878 um

Sign-off's mean arrival at SS rose from 137.3 to 147.7 ps, the skew from 9.2
to 15.2 ps and the clock slew at TT from 24.0 to 30.8 ps (limit 60), and the
clock power fell to 0.54 uW a sink. The table splits the power of runs 120 and 125
by kind of cell, from sign-off's instance table.

.. table:: Power by kind of cell, mW

   ===================  =======  =======  ======
   Cells                Run 120  Run 125  Change
   ===================  =======  =======  ======
   logic                4.191    4.134    -0.057
   flip-flops           2.368    2.340    -0.028
   hold buffers         0.261    0.073    -0.188
   clock gates          0.015    0.015    0.000
   port buffers         0.433    0.432    -0.001
   clock tree           0.691    0.607    -0.084
   total                7.959    7.601    -0.358
   ===================  =======  =======  ======

On run 125 the static drop is 0.38% on VDD and 0.32% on VSS (limit 2%), and
placement and routing pass (sign-off ``--only ir,placement,routing``).
Global routing ends without overflow and detailed routing with no marker.

4 Trials left out
=================

The table lists the trials whose settings were taken back.

.. table:: Trials

   ===  =====  ==========================================  ==========  ========  ==========
   Run  Base   Setting                                     Power (mW)  Setup SS  Hold
   ===  =====  ==========================================  ==========  ========  ==========
   G1   122     LVT tree with ``-max_slew 50``              7.801       +3.8      +2.3
   G2   122     LVT tree                                    7.784       +3.6      +2.2
   G3   123     LVT tree, outputs aimed 4 ps further        7.851       +5.1      +3.2
   G4   123     outputs aimed 4 ps further                  7.802       +8.0      +0.9
   G5   125     outputs aimed 3 ps further                  7.613       +5.6      +3.2
   G6   125     ``HOLD_SLACK_MARGIN`` 8 ps                  7.586       +6.0      +2.1
   G7   125     ``ECO_RECOVER_GUARD`` 1 ps                  7.594       +5.9      +2.6
   ===  =====  ==========================================  ==========  ========  ==========

Before the hold fix the LVT tree cost 4 ps on the output ports (G1, G2),
where the slower clock edge lengthens the survivor register's clock to
output by some 3.6 ps. Aiming the outputs further before routing gave no
power back (G3 to G5). A hold margin of 8 ps saved 41 hold buffers and
0.015 mW but left a scan input at +6.6 ps at FF, which the flat run would
read at 0.6 to 2.6 ps, so the margin stays at 10 ps. A guard of 1 ps saved
0.007 mW, within the scatter.

5 Not checked
=============

- ``make check-tile`` fails on the utilization at placement, 73.8% against
  68 +- 5%, already at ``54e8865``. These changes leave placement as it was.
- No whole sign-off, equivalence check, top build, flat timing, skew across
  tiles or timing views were run. The tile's insertion grew by about 10 ps
  at SS, so the top's tree must be built again with the new views.
- Each setting was tried in one draw of the flow.
- The 16 spare flip-flops and the registers of ``rst`` and ``run`` hang on
  the free clock, whose six buffers and the spares drew 64 uW in 124. On the
  gated tree's leaves they would save about 0.02 mW, which the
  specification's clocking of the spares (section 10.5) does not allow as
  written.
