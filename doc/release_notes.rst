===========================
Nooksack-PSD release notes
===========================

1 Release 1.2
=============

Release 1.2 delivers ``psd_top``, the Nooksack-PSD per-survivor timing and
gain recovery detector, as an ASAP7 hard macro for a 1.25 GHz clock, with the
same function, RTL, limits and pins as release 1.1. It opens the tiles' top
routing layer to the macro's own wiring, so that the top's global routing no
longer overflows the channels between the tiles.

Both levels are signed off. The layouts of the release are those of commit
``341b223``, which ``make signoff THREADS=10`` built and signed off in one
run from a clean checkout with an empty build folder (run 74 for the tile,
run 75 for the top). The run ended without an error. The commits after
``341b223`` change only documents, records and pictures. A release is named
by its commit. Release 1.1 is commit ``1f62805`` and release 1.0 commit
``f114e1c`` (layouts).

2 Changes since release 1.1
===========================

- The tile routes its signals on M2 to M5 and keeps only its supply straps on
  M6. Its abstract blocks M1 to M5 and gives M6 as the straps, and the top
  routes across the tiles on M6 between them as well as on M7. Before, no
  horizontal layer crossed a tile, and every connection between tile columns
  had to run in the 11.4 um channels. The top's global routing now ends 23
  tracks over its adjusted capacity in the first pass, against 4,488 (detector
  specification, section 10.2).
- The top's clock tree is built from SLVT buffers. The mean insertion delay
  of ``clk`` is 287.4 ps at SS and 191.6 ps at FF (309.5 and 205.4 ps in
  release 1.1).
- The top's worst setup path at SS is inside the equalizer (+29.9 ps), no
  longer at the west inputs, and its hold at FF is +8.2 ps.
- The tile's hold at FF is +6.1 ps (+8.1 ps in release 1.1), on the
  ``sample_live`` input. It meets the 6 ps that flat timing needs from it.

3 What an integrator must update
================================

- The pins of ``psd_top`` have not moved, and the pin and strap tables of the
  integration notes are unchanged.
- The Liberty views at SS, TT and FF, the netlist, the SPEF, the GDS and the
  delivered SDC are new and must be read together. The clock insertion delays
  of the integration notes, section 5, have changed, and the SoC's clock tree
  must be balanced to the new mean arrival.
- The tile's abstract (``psd_tile.lef``) now leaves M6 open between the supply
  straps. It is delivered for reference, since the SoC sees only ``psd_top``.

4 Contents
==========

The release contains the views that ``make handoff`` builds from the
repository, and the documents that describe the macro. The table lists them.
The integration notes give each view with its corner and source.

.. table:: Contents of release 1.2

   =======================================  ============================================================
   Item                                     Contents
   =======================================  ============================================================
   ``psd_top`` views                        GDS with the tiles merged, LEF, Liberty at SS, TT and FF,
                                            netlist, SPEF at SS, TT and FF, SDC of the ``func`` and
                                            ``shift`` modes written from the final layout
   ``psd_tile`` views                       LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF at SS,
                                            TT and FF
   Shuffle report                           every wire between the tiles, by pin and by net, at SS
   Detector specification                   function, pipeline, tile interface, clocks, floorplan, pins
   Interface specification                  ports, APB register map, resets
   State tile port budgets                  budgets of the tile's ports and their derivation
   Design review                            findings on the plan and on the shortened pipeline
   Verification                             testbenches, checks, mutation results, surviving mutants
   Integration notes                        datasheet of the macro for the SoC
   =======================================  ============================================================

The RTL of the release is that of commit ``2b119c7``, as in releases 1.0 and 1.1.

5 Sign-off
==========

The table gives the verdict of each level in the release run.

.. table:: Sign-off verdicts

   ============  ===  =======  =======================  ==============================================
   Level         Run  Verdict  Checks                   Main figures
   ============  ===  =======  =======================  ==============================================
   ``psd_tile``  74   PASS     26 passed,               setup +8.7 ps (SS), hold +6.1 ps (FF), drop
                               8 not applicable         0.37%, 8.20 mW (TT), 13,304 placed cells,
                                                        DRC 0 markers
   ``psd_top``   75   PASS     29 passed,               setup +29.9 ps (SS), hold +8.2 ps (FF), drop
                               5 not applicable         0.84%, 143.7 mW (TT), 15,750 placed cells,
                                                        DRC 0 judged markers
   ============  ===  =======  =======================  ==============================================

The checks that do not apply are ``frozen``, ``antenna``, ``rebuilt``,
``faults`` and ``record`` at both levels, and also ``macros``, ``levels`` and
``goals`` at the tile, as in the earlier releases. The five worst setup paths
at SS and hold paths at FF of each level are in the release record (Runs 71
to 75, section 3).

6 Own checks
============

The project's own checks ran on the layouts of runs 74 and 75 in the same
release run. The table gives each result.

.. table:: Own checks

   =====================================  ====================  ========  ==============================================
   Check                                  Command               Result    Figure
   =====================================  ====================  ========  ==============================================
   Scan shift, 2 tile and 17 top chains   ``make scan-tile``,   PASS      64 bits through each chain, no error
                                          ``make scan-top``
   Flat timing of both levels             ``make flat-timing``  PASS      setup +50.1 ps (SS), hold +37.7 ps (FF)
   Skew at the recursion registers        ``make tile-skew``    PASS      18.2 ps (SS), 26.5 ps (FF), limit 120 ps
   SLVT share                             ``make vt-share``     PASS      12.43% of 228,614 cells, limit 25%
   Four-state runs of every bench run     ``make fourstate``    PASS      17 runs, 12 of the top and 5 of the tile
   Shuffle wires against their budgets    ``make                PASS      0 of 2,784 nets over budget, smallest
                                          shuffle-report``                margin 12.7 ps
   Pins-to-update delay of the loops      ``make loop-delay``   PASS      12 cycles from the oldest sample read,
                                                                          limit 12
   Read-back of the hand-off views        ``make                PASS      every view read in its tool, pin and strap
                                          handoff-check``                 tables equal to the LEF, SDC read alone,
                                                                          views at most 16.1 ps above sign-off
   =====================================  ====================  ========  ==============================================

7 Figures against earlier releases
==================================

The table compares the main figures of the three releases.

.. table:: Figures of releases 1.0, 1.1 and 1.2

   =====================================  ==============  ==============  ==============
   Figure                                 Runs 37 and 38  Runs 64 and 65  Runs 74 and 75
   =====================================  ==============  ==============  ==============
   tile setup at SS (ps)                  +8.8            +9.2            +8.7
   tile hold at FF (ps)                   +5.3            +8.1            +6.1
   tile static drop                       0.37%           0.38%           0.37%
   top setup at SS (ps)                   +26.6           +18.2           +29.9
   top hold at FF (ps)                    +8.4            +6.2            +8.2
   top static drop                        0.68%           0.74%           0.84%
   top global route overflow (tracks)     10,607          4,488           23
   top DRC, judged markers                0               0               0
   power, workload at TT (mW)             144.6           145.0           143.7
   all placed cells                       230,472         230,816         228,614
   SLVT share                             13.42%          13.16%          12.43%
   flat timing, worst (ps)                +34.4           +34.6           +37.7
   tile skew, SS (ps)                     18.5            24.7            18.2
   shuffle, smallest margin (ps)          14.8            18.8            12.7
   =====================================  ==============  ==============  ==============

8 Open items and known weaknesses
=================================

No check of sign-off is pending. The list of pending items holds two rows,
the global-route remainder of the first item below and the views' hold
excess of the third. The release has these open items and known weaknesses:

- The top's global routing ends 23 tracks over the adjusted capacity on 23
  gcell edges (10 after the flow's repair, each with free tracks), against the
  project's rule of none before detailed routing. Detailed routing clears it
  with no marker. Most of the remainder is M7 under the M9 supply pairs over
  tile row 2, where the via stacks to the tiles' M6 take most of M7's tracks.
- The tile's hold at FF is +6.1 ps, on the ``sample_live`` input.
- The timing views of release 1.2 carry no derate on their clock-to-output
  arcs and clock tree paths, and read up to 16.1 ps more hold slack than
  sign-off at some ``clk`` inputs at SS. The views of run 84 are derated and
  read back at most 1 ps above sign-off in every setup check, but 13 inputs
  with long port nets still read up to 3.9 ps more hold slack, because a
  Liberty pin holds the net's capacitance as one lump. The table below lists
  them. An SoC whose own hold margin at these pins is smaller than that should
  check them against sign-off's figures.
- The delivered SDC names one reference register for each clock, chosen at
  the three corners together. Timed one corner at a time, its output slacks
  read 1.0 to 30.8 ps below sign-off's, though every port meets its budget.
- Sign-off's DRC deck ran on its draw of 168 of the top's 840 windows.
- Five mutants of the top and one of the tile survive, each listed with the
  reason that no port or register read can show it (Nooksack-PSD
  verification, section 4).

The table gives the hold checks at which the views of run 84 read more than
1 ps above sign-off, in both modes alike (``runs/30_views_derate.rst``).

.. table:: Views' hold slack above sign-off's, run 84

   =================  =======  =======  =======
   Input              SS, ps   TT, ps   FF, ps
   =================  =======  =======  =======
   ``apb_wdata[11]``  +1.1     +1.3     +1.4
   ``scan_in[0]``     +1.3     +1.5     +1.5
   ``scan_in[1]``     --       +1.6     +1.6
   ``scan_in[2]``     +1.1     +1.9     +1.4
   ``scan_in[4]``     --       +1.8     +1.9
   ``scan_in[6]``     --       +1.8     +1.9
   ``scan_in[8]``     +1.6     +1.7     +1.5
   ``scan_in[9]``     +2.7     +2.7     +2.6
   ``scan_in[11]``    +1.5     +1.5     +1.2
   ``scan_in[12]``    +3.8     +3.9     +3.3
   ``scan_in[13]``    +2.3     +3.5     +3.1
   ``scan_in[14]``    +2.3     +2.6     +2.4
   ``scan_in[15]``    +1.1     +1.4     +1.3
   =================  =======  =======  =======

9 Release 1.1
=============

Release 1.1 was signed off from the layouts of commit ``1f62805`` (runs 64
and 65) and made the macro's boundary a fixed contract. Its changes against
release 1.0 were these:

- Every pin of the top has a fixed place, set FIRM in the floorplan by a pin
  plan that finds the ports by interface (detector specification, section
  10.2). The samples, ``rst_n`` and ``clk`` enter on the west edge at the
  channel between tile rows 0 and 1, the detector output leaves on the east
  edge at the same height in bus order, and the APB port with ``pclk``,
  ``presetn`` and ``sector_gate``, and the scan ports in one ordered group,
  sit on the south edge. Pins are on their layer's tracks, 0.192 um apart
  within a group. In release 1.0 the pins were placed by edge alone and moved
  with every placement.
- The cells between each west or east pin and its port register are placed
  at the pin, and the reset synchronizer of ``clk`` beside ``rst_n``. The
  west inputs now set the top's worst setup path (+18.2 ps at SS), because
  hold repair put three buffers on ``adc_sample1[1]`` for the fast corner.
- The tile's sample registers are clocked from a clock leaf of their own at
  the mean arrival. The tile's hold at FF rose from +5.3 to +8.1 ps.
- Column 1 of the tile array is placed R0 and row 0 is mirrored north to
  south, the second M5 strap of each supply net stands in the vertical
  channels alone, and soft blockages keep the top's own logic out of the
  busiest channel spans. The top's global routing overflow fell from 10,607
  to 4,488 tracks in the first pass.
- The hand-off constraints are written from a session that applies the
  committed ones to the final layout, and source no file. ``make
  handoff-check`` reads them where the sign-off installation cannot be
  reached.
- ``make signoff`` tests its prerequisites first and names any tool or Python
  module that is missing, and lists the five worst setup and hold paths of
  each level at its end.

An integrator moving from release 1.0 had to take these into account:

- Every signal pin of ``psd_top`` has moved. The new places are in the
  delivered LEF and in the pin table of the integration notes, section 3, and
  they no longer change from one layout of the macro to the next. The supply
  pins on M8 and M9 have not moved.
- The constraints are the delivered ``psd_top_func.sdc`` and
  ``psd_top_shift.sdc``, which replace release 1.0's copies of the committed
  files and read without any other file. Their port budgets count from a
  named reference register (integration notes, section 2).
- The Liberty views at SS, TT and FF, the netlist, the SPEF and the GDS are
  new, and must be read together.

10 Release 1.0
==============

Release 1.0 was signed off from the layouts of commit ``f114e1c`` (runs 37
and 38). Its ``make signoff`` ended with an error in the hand-off read-back,
on a pin table that still held an older layout's pins, after both levels had
signed off and every other check had passed. Its figures stand in the table
of section 7 and in its release record (Runs 37 and 38).
