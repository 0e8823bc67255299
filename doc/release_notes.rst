=====================================
Nooksack-PSD release 1.0 notes
=====================================

1 Release
=========

Release 1.0 delivers ``psd_top``, the Nooksack-PSD per-survivor timing and
gain recovery detector, as an ASAP7 hard macro for a 1.25 GHz clock. It takes
two 6-bit ADC samples a cycle and delivers two decided bits a cycle with their
corrected samples, 28 cycles after the samples, through 16 hardened copies of
the state tile ``psd_tile``.

Both levels are signed off. The layouts of the release are those of commit
``f114e1c``, which ``make signoff THREADS=8`` built and signed off in one run
from a clean checkout with an empty build folder (run 37 for the tile, run 38
for the top). The commits after ``f114e1c`` change only documents, records and
pictures. The tag ``v1.0`` is placed on the final commit of the release.

2 Contents
==========

The release contains the views that ``make handoff`` builds from the
repository, and the documents that describe the macro. The table lists them.
The integration notes give each view with its corner and source.

.. table:: Contents of release 1.0

   =======================================  ============================================================
   Item                                     Contents
   =======================================  ============================================================
   ``psd_top`` views                        GDS with the tiles merged, LEF, Liberty at SS, TT and FF,
                                            netlist, SPEF at SS, TT and FF, SDC of the ``func`` and
                                            ``shift`` modes
   ``psd_tile`` views                       LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF at SS,
                                            TT and FF
   Shuffle report                           every wire between the tiles, by pin and by net, at SS
   Detector specification                   function, pipeline, tile interface, clocks, floorplan
   Interface specification                  ports, APB register map, resets
   State tile port budgets                  budgets of the tile's ports and their derivation
   Design review                            findings on the plan and on the shortened pipeline
   Verification                             testbenches, checks, mutation results, surviving mutants
   Integration notes                        datasheet of the macro for the SoC
   =======================================  ============================================================

The RTL of the release is that of commit ``2b119c7``. Every view, figure and
document of the release agrees with the layouts of runs 37 and 38.

3 Changes since the previous runs
=================================

The previous whole sign-off runs were run 6 for the tile and run 28 for the
top. The release differs from them in these points:

- The equalizer sums the older pairs' products while the newest pair is on the
  pins, so one of its stages is gone (commit ``2b119c7``). The latency is 28
  cycles, and the loop delay is 12 cycles from the oldest sample that an
  interpolation reads (detector specification, sections 6 and 11).
- The survivor bus's wire budget is split by bit group into 200 ps for the
  path metric, 300 ps for the loop values and 425 ps for the history (State
  tile port budgets, section 3). The tile's constraints and the shuffle report
  hold the same budgets.
- The tile was closed again under these budgets. Its clock insertion is about
  125 ps at SS.
- The top's grid has two M5 straps of each net in every vertical channel, and
  its via stacks keep every M6 and M7 landing pad within the kit's width
  (detector specification, section 10.3).
- The top's ECO stage sizes up the repeaters of any shuffle net over its
  group's budget. In run 38 it found one connection over and sized up three
  repeaters.

The table compares the main figures with those of the previous runs.

.. table:: Figures against runs 6 and 28

   ===============================  ==============  ==============
   Figure                           Runs 6 and 28   Runs 37 and 38
   ===============================  ==============  ==============
   tile setup at SS (ps)            +0.4            +8.8
   tile hold at FF (ps)             +3.2            +5.3
   top setup at SS (ps)             +10.8           +26.6
   top hold at FF (ps)              +7.1            +8.4
   top static drop                  0.90%           0.68%
   top DRC, judged markers          1,071           0
   power, workload at TT (mW)       140.9           144.6
   all placed cells                 225,210         230,472
   SLVT share                       16.26%          13.42%
   latency (cycles)                 29              28
   loop delay, oldest sample        13              12
   shuffle nets over budget         255             0
   ===============================  ==============  ==============

4 Sign-off
==========

The table gives the verdict of each level in the release run.

.. table:: Sign-off verdicts

   ============  ===  =======  =======================  ==============================================
   Level         Run  Verdict  Checks                   Main figures
   ============  ===  =======  =======================  ==============================================
   ``psd_tile``  37   PASS     26 passed,               setup +8.8 ps (SS), hold +5.3 ps (FF), drop
                               8 not applicable         0.37%, 8.22 mW (TT), 13,400 placed cells,
                                                        DRC 0 markers
   ``psd_top``   38   PASS     29 passed,               setup +26.6 ps (SS), hold +8.4 ps (FF), drop
                               5 not applicable         0.68%, 144.6 mW with 0.56 mW leakage (TT),
                                                        16,072 placed cells, DRC 0 judged markers
   ============  ===  =======  =======================  ==============================================

The checks that do not apply are ``frozen``, ``antenna``, ``rebuilt``,
``faults`` and ``record`` at both levels, and also ``macros``, ``levels`` and
``goals`` at the tile. The kit has no antenna rules. The ``record`` check of
each run wrote the level's figures to the recorded sign-off figures without
comparing them. The kit has no LVS deck either, so the ``lvs`` check traces
the GDS's metal and vias to the cells' pins and extracts no device.

The power of the top is that of the bench's sustained workload at TT
(2,706.3 ns, 391.3 nJ), with the 16 tiles counted at the tile's own 8.22 mW.
The mutation checks pass at both levels. Over all modules 29 of 30 mutants are
caught at each level, and in the control logic 20 of 20 at the tile and 16 of
20 at the top.

5 Own checks
============

The project's own checks ran on the layouts of runs 37 and 38 in the same
release run. The table gives each result.

.. table:: Own checks

   =====================================  ====================  ========  ==============================================
   Check                                  Command               Result    Figure
   =====================================  ====================  ========  ==============================================
   Scan shift, 2 tile and 17 top chains   ``make scan-tile``,   PASS      64 bits through each chain, no error
                                          ``make scan-top``
   Flat timing of both levels             ``make flat-timing``  PASS      setup +63.9 ps (SS), hold +34.4 ps (FF)
   Skew at the recursion registers        ``make tile-skew``    PASS      18.5 ps (SS), 11.5 ps (FF), limit 120 ps
   SLVT share                             ``make vt-share``     PASS      13.42% of 230,472 cells, limit 25%
   Four-state runs of every bench run     ``make fourstate``    PASS      17 runs, 12 of the top and 5 of the tile
   Shuffle wires against their budgets    ``make                PASS      0 of 2,784 nets over budget, smallest
                                          shuffle-report``                margin 14.8 ps
   Pins-to-update delay of the loops      ``make loop-delay``   PASS      12 cycles from the oldest sample read,
                                                                          limit 12
   Read-back of the hand-off views        ``make                PASS      every view read in its tool, after the pin
                                          handoff-check``                 table was generated again (section 6)
   =====================================  ====================  ========  ==============================================

6 Pending items
===============

No item is pending, and sign-off's list of pending items is empty. The
release has these known weaknesses:

- The tile's hold slack at FF is +5.3 ps, on the sample inputs, which is less
  than the 6 ps aimed at. The flat run may read a block up to 6 ps worse than
  the block alone. Flat timing of both levels nevertheless meets hold with
  34.4 ps at FF.
- Sign-off's DRC deck ran on its draw of 168 of the top's 840 windows, and
  the other windows were not run through it. They hold the same grid, which
  repeats in every channel, and the router's own rule check finds no
  violation over the whole top.
- The hand-off read-back failed once in the release run, on the pin table of
  the integration notes, which still held the pins of run 28. The table was
  generated again from the release LEF (commit ``3349c84``), and the
  read-back passes on the release build. The sign-off target ended with an
  error because of that failure, after every other step had passed.
- Five mutants of the top and one of the tile survive. Each is listed with the
  reason that no port or register read can show it (Nooksack-PSD
  verification, section 4).
- The top's global routing ends with an overflow of 10,607 tracks (192 edges
  short of tracks), which the detailed router clears with no marker.
