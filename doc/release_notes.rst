=====================================
Nooksack-PSD release 1.0 notes
=====================================

1 Release
=========

Release 1.0 delivers ``psd_top``, the Nooksack-PSD per-survivor timing and
gain recovery detector, as an ASAP7 hard macro for a 1.25 GHz clock. It takes
two 6-bit ADC samples a cycle and delivers two decided bits a cycle with their
corrected samples, through 16 hardened copies of the state tile ``psd_tile``.

The macro is not signed off. The tile passes its whole sign-off (run 6), and
the top passes 27 checks of its whole sign-off (run 28), while its DRC stays
open with 1,071 markers in the via stacks of the power grid. The figures of
these notes are those of run 28 for the top and run 6 for the tile. They will
be replaced by those of the release run.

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
   Integration notes                        datasheet of the macro for the SoC
   =======================================  ============================================================

The layouts of run 28 and run 6 are those of commit ``1f55727`` (top) and
``fda3907`` (tile), with the RTL of commit ``19b2870``. Two later changes of
the documents are not in these layouts. The detector specification (sections
6 and 11) now takes one cycle out of the equalizer, for a latency of 28 cycles
where the RTL of these layouts has 29. The State tile port budgets (section 3)
now split the survivor bus's budget by bit group, and the tile's constraints
with them, where run 6 ran with one budget for the whole bus.

3 Sign-off
==========

The table gives the verdict of each level's last whole sign-off run.

.. table:: Sign-off verdicts

   ============  ===  ===================  =====================================  ==========================================
   Level         Run  Verdict              Checks                                 Main figures
   ============  ===  ===================  =====================================  ==========================================
   ``psd_tile``  6    PASS                 27 passed                              setup +0.4 ps (SS), hold +3.2 ps (FF),
                                                                                  drop 0.39%, 7.98 mW (TT), DRC clean
   ``psd_top``   28   FAIL, not signed     27 passed, ``ir`` failed, ``drc``      setup +10.8 ps (SS), hold +7.1 ps (FF),
                      off                  and ``record`` open                    drop 0.90%, 140.9 mW (TT), 1,071 DRC
                                                                                  markers
   ============  ===  ===================  =====================================  ==========================================

The ``ir`` check of run 28 failed on a pending entry for the old drop of
5.54%, which the new grid no longer shows. Every drop figure passed, and the
entry was taken off the pending list after the run. The ``record`` check stays
open until the top has a passing run whose figures it can record. The ``drc``
check is the one that keeps the top from sign-off (section 5).

4 Own checks
============

The project's own checks ran on the layouts of run 28 and run 6. The table
gives each result.

.. table:: Own checks

   =====================================  ====================  ========  ==============================================
   Check                                  Command               Result    Figure
   =====================================  ====================  ========  ==============================================
   Scan shift, 2 tile and 17 top chains   ``make scan-tile``,   PASS      64 bits through each chain, no error
                                          ``make scan-top``
   Flat timing of both levels             ``make flat-timing``  PASS      +23.9 ps setup at SS
   Skew at the recursion registers        ``make tile-skew``    PASS      17.3 ps (SS), 16.3 ps (FF), limit 120 ps
   SLVT share                             ``make vt-share``     PASS      16.26% of 225,210 cells, limit 25%
   Four-state runs of every bench run     ``make fourstate``    PASS      every run
   Shuffle wires against their budgets    ``make                FAIL      255 of 1,184 survivor nets over 200 ps,
                                          shuffle-report``                worst 300.8 ps
   Pins-to-update delay of the loops      ``make loop-delay``   FAIL      13 cycles from the oldest sample read,
                                                                          limit 12
   Read-back of the hand-off views        ``make                PASS      every view read in its tool
                                          handoff-check``
   =====================================  ====================  ========  ==============================================

The mutation checks of sign-off pass at both levels. The top's survivors are
a tile clock gate held open and stray updates after a reset, which no port can
show, a gain saturation bound that cannot change an output, and a copy grant
that ignores the hold acknowledge, which no bench run reaches yet. The tile's
one survivor is a low bit of a square that cannot reach the metric.

5 Pending items
===============

Four items are open. The table gives each with its figure and cause.

.. table:: Pending items

   ====================  ====================================================  ====================================================
   Item                  Figure                                                Cause
   ====================  ====================================================  ====================================================
   DRC of the top        1,071 markers in 168 of 840 windows: V6.S.1-2-3 784,  landing pads of the via stacks from M5 and from the
                         M6.W.2 188, M7.W.2 99 (run 28)                        M9 straps down to the tiles' M6, with M6 and M7
                                                                               shapes wider than 640 nm and cut arrays at a pitch
                                                                               that the V6 rule refuses
   Record of the top     no row for the top in the recorded figures            follows the first passing run
   Shuffle report        255 of 1,184 survivor nets over 200 ps, worst         the report holds one budget for the whole survivor
                         300.8 ps, and no net over the split budgets of        bus, where the port budgets now give the path
                         200, 300 and 425 ps                                   metric, the loop values and the history 200, 300
                                                                               and 425 ps of wire
   Loop delay            13 cycles from the oldest sample that an              the RTL of ``19b2870`` forms the equalizer in two
                         interpolation reads, 12 from the pair's own           stages after the pins, where the specification now
                         samples, limit 12                                     sums the older pairs' products while the newest
                                                                               pair is on the pins, for 12 cycles and a latency
                                                                               of 28
   ====================  ====================================================  ====================================================

Flat timing of both levels meets with 23.9 ps to spare, so the shuffle wires
that the report counts over 200 ps are met by the tiles' shorter paths. The
RTL change for the loop delay and the split budgets reach the layouts only
with the next build of both levels, and the release run then signs off both
levels from a clean checkout with ``make signoff``.
