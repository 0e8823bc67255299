===========================
Nooksack-PSD release notes
===========================

1 Release 1.6
=============

Release 1.6 delivers ``psd_top`` with a mended configuration copy after a
reset of either domain, at the function, register map (``ID`` reads
0x50534410), clock, macro pin list, pin order, sides, layers, outline and
tile map of release 1.5. The tile is that of release 1.5, and the top was
laid out again on the changed RTL.

Both levels are signed off under sign-off's release bars. The layouts of the
release are those of commit ``625b588``, which ``make signoff THREADS=12``
built and signed off in one run from a clean checkout with an empty build
folder (run 209 for the tile, run 210 for the top,
``runs/40_copy_handshake.rst``). Release 1.5 (``60c0cb7``) stays buildable
from its commit.

1.1 Changes since release 1.5
-----------------------------

- After a ``clk`` reset, the configuration copy is granted only once the
  ``clk`` domain has seen four ``pclk`` edges after the reset and the hold
  acknowledge low, so that no request or acknowledge from before the reset
  is still in flight. In release 1.5 a write held by a copy when a short
  ``clk`` reset fell could be marked as copied and never reach the shadows,
  and the copy after such a reset could be cut short.
- The hold acknowledge follows the copy request through a ``pclk`` reset,
  and ``STATUS.pending`` stays set during it, so a ``pclk`` reset of one
  edge no longer causes a second take that loses a write.
- ``STATUS.active`` reads 1 from a ``clk`` reset until the copy that the
  reset calls for is over.
- The top's spare cells stand in 10 clusters (180 cells), with a fifth
  channel crossing, so that every register lies within 59.2 um of a
  cluster.

1.2 Area, power and timing
--------------------------

The table compares the main figures of the two releases, each from its
release run.

.. table:: Release 1.5 and release 1.6

   =====================================  ==================  ==================
   Figure                                 1.5, runs 163, 164  1.6, runs 209, 210
   =====================================  ==================  ==================
   die (um)                               339.012 x 225.990   339.012 x 225.990
   tile setup / hold (ps)                 +5.5 / +4.9         +5.5 / +4.9
   top setup at SS (ps)                   +24.9               +28.0
   top hold at FF (ps)                    +7.3                +7.2
   flat timing, setup / hold (ps)         +28.1 / +34.1       +23.3 / +35.6
   static drop, tile / top                0.58% / 0.93%       0.58% / 0.93%
   power, whole macro (mW)                123.7               124.0
   placed cells, all levels               219,969             220,238
   top's spare cells                      162                 180
   SLVT share                             20.55%              20.45%
   shuffle, smallest margin (ps)          13.0                17.8
   global route overflow (tracks)         23 (16 on 13 edges  16 (10 on 10 edges
                                          after repair)       after repair)
   =====================================  ==================  ==================

1.3 What an integrator must update
----------------------------------

- The top's GDS, netlist, SPEF, Liberty views and delivered SDC are new and
  must be read together; the LEF, pins, straps and outline are unchanged.
  The tile's views are those of release 1.5.
- Software that raises the gate after a ``clk`` reset waits for
  ``STATUS.active`` to read 0, or expects the first sector to start after
  the copy (detector specification, section 11: the grant comes 42 to 54
  cycles after the ``rst_n`` rise). ``pclk`` must run, out of its own
  reset, for that copy to be granted.
- ``LOOP`` must be written before the first sector, since its reset value
  lies outside the shifts over which the loops track (detector
  specification, section 4.7).
- ``ID`` is unchanged, so software cannot tell release 1.6 from release 1.5
  by it.

1.4 Sign-off
------------

Both levels ran with ``--release``, which compares every figure with the
record in ``runs/signoff.csv``, whose top rows a run of their own wrote
(run 205).

.. table:: Sign-off verdicts of release 1.6

   ============  ===  =======  =======================  ==============================================
   Level         Run  Verdict  Checks                   Main figures
   ============  ===  =======  =======================  ==============================================
   ``psd_tile``  209  PASS     26 passed,               setup +5.5 ps (SS), hold +4.9 ps (FF), drop
                               8 not applicable         0.58%, 6.945 mW (TT), 12,748 placed cells,
                                                        DRC 0 markers
   ``psd_top``   210  PASS     29 passed,               setup +28.0 ps (SS), hold +7.2 ps (FF), drop
                               5 not applicable         0.93%, 124.0 mW (TT), 16,270 placed cells,
                                                        76,613 um2, DRC 0 judged markers
   ============  ===  =======  =======================  ==============================================

1.5 Open items and known weaknesses
-----------------------------------

No check of sign-off is pending. The list of pending items holds one row,
the global-route remainder of the first item below.

- The top's global routing ends 16 tracks over the adjusted capacity (10
  tracks on 10 edges after the flow's repair), against the project's rule of
  none before detailed routing; detailed routing clears it with no marker.
- The tile's hold at FF is +4.9 ps at its sample inputs, below the 6 ps
  asked of release 1.5, as in that release.
- Sign-off's DRC of the top judges a draw of 157 of its 782 windows a run.
  32 draws on the release layout judged 698 windows (89.3%) with no marker
  (runs 210, 212 and 216); 84 were not judged.
- The delivered SDC names one reference register for each clock, so its
  output slacks timed one corner at a time read from 35.4 ps below to 0.4 ps
  above sign-off's (``make handoff-sdc-equiv``, run 211), though every port
  meets its budget.
- No metal-only trial has run on the release 1.6 layouts; the trials of
  section 2.6 ran on release 1.5.

2 Release 1.5
=============

Release 1.5 delivers ``psd_top`` with the function, register map (``ID``
reads 0x50534410), clock, macro pin list, pin order, sides and layers, and
tile map of release 1.4 in a smaller outline: 339.012 x 225.990 um
(76,613 um2), 3.9% less than release 1.4's 79,751 um2 and within the
specification's 77,500 um2. The tile is sized for its netlist and each of its
pins has a fixed place (detector specification, section 10).

Both levels are signed off under sign-off's release bars. The layouts of the
release are those of commit ``60c0cb7``, which ``make signoff THREADS=12``
built and signed off in one run from a clean checkout with an empty build
folder (run 163 for the tile, run 164 for the top,
``runs/38_release_1_5.rst``). The commits after it change documents, records
and pictures and add the metal-only stage on spare cells with its trials on
the release layouts (section 2.6), which are not part of the hand-off.
Release 1.4 (``4efddfb``) stays buildable from its commit.

2.1 Changes since release 1.4
-----------------------------

- The tile measures 60.804 x 38.070 um (2,314.8 um2) in place of 61.884 x
  39.420 um. Its core of 1,106 sites by 137 rows is sized so that the cells
  and taps after the scan swap start at 68% (68.22%), and every row is kept.
- Every tile pin has a fixed place by the tile pin plan (detector
  specification, section 10.2): slot and digit groups 2 and 3 toward the
  west end, 0 and 1 toward the east end, the survivor output centred on the
  north edge, samples, flags and ``clk`` in the middle of the west edge. The
  tile's abstract is the same in every build, and the integration notes
  carry its pin table.
- The tile pitch is 72.288 x 49.536 um, the channels 11.484 and 11.466 um,
  and the top's grid pitches divide it: M5 every 9.036 um, M8 pairs every
  16.512 um, M9 pairs every 18.072 um. The stacks from M9 to the tiles' M6
  have two columns of cuts in place of six.
- The macro's pins keep their groups, order, sides, layers and spacing, at
  the new coordinates of the floorplan points that they are centred on.
- The top's spare cluster of the APB block stands at the centre of the APB's
  own registers; every top register lies within 61.3 um of a cluster.
- The tile's threshold swaps speed its register paths to 18 ps of setup
  without the common clock path's credit, so that its timing view's minimum
  period stays under the clock's period (790.5 ps); the SLVT share of the
  macro rises to 20.55%.
- The metal-only stage's revision trial ran on the release 1.5 layout and
  gave SIGNOFF PASS under its own configuration, with ``[frozen]`` against
  the 1.5 base (run 182).

2.2 Area, power and timing
--------------------------

The table compares the main figures of the two releases, each from its
release run.

.. table:: Release 1.4 and release 1.5

   =====================================  ==================  ==================
   Figure                                 1.4, runs 134, 135  1.5, runs 163, 164
   =====================================  ==================  ==================
   die (um)                               345.870 x 230.580   339.012 x 225.990
   die area (um2)                         79,751              76,613
   tile (um)                              61.884 x 39.420     60.804 x 38.070
   tile start utilization                 67.5% of 136 rows   68.22% of 137 rows
   tile pitch (um)                        73.344 x 50.736     72.288 x 49.536
   channels between tiles (um)            11.41 to 11.46      11.386 to 11.496
   tile setup at SS (ps)                  +7.3                +5.5
   tile hold at FF (ps)                   +5.7                +4.9
   top setup at SS (ps)                   +24.9               +24.9
   top hold at FF (ps)                    +7.3                +7.3
   flat timing, setup / hold (ps)         +23.6 / +37.0       +28.1 / +34.1
   static drop, tile / top                0.30% / 0.84%       0.58% / 0.93%
   power, one tile (mW)                   6.745               6.945
   power, top's own cells (mW)            12.6                12.5
   power, whole macro (mW)                120.5               123.7
   placed cells, all levels               216,915             219,969
   SLVT share                             14.12%              20.55%
   shuffle, smallest margin (ps)          13.1                13.0
   global route overflow (tracks)         80                  23 (16 on 13 edges
                                                              after repair)
   =====================================  ==================  ==================

2.3 What an integrator must update
----------------------------------

- The outline, the LEF and the GDS are new: the macro is 339.012 x
  225.990 um. Every signal pin moved with the floorplan point its group is
  centred on; groups, order, sides, layers and spacing are unchanged. The
  pin table of the integration notes, section 3, gives the new places.
- The supply pins moved: M8 pairs every 16.512 um and M9 pairs every
  18.072 um (16.912 and 18.336 um in release 1.4). An SoC grid drawn on
  release 1.4's straps misses them after a few straps; the integration notes,
  section 6, give both tables.
- The Liberty views at SS, TT and FF, the netlist, the SPEF and the
  delivered SDC are new and must be read together. The clock insertion
  delays and reference registers of the integration notes, section 5, have
  changed.
- The tile abstract is new, with its pins at fixed places (pin table in the
  integration notes, section 3); the spare cluster tables of section 13 are
  new.
- Software sees no change.

2.4 Sign-off
------------

Both levels ran with ``--release``, which compares every figure with the
record in ``runs/signoff.csv``, written in runs of their own (runs 160 and
161). The verdict lines of the release run are in the release record. The
same ``make signoff`` ran again from a fresh clone of ``60c0cb7`` on a
replaced build machine, with the same verdicts and every figure equal to the
record (runs 178 and 179).

.. table:: Sign-off verdicts of release 1.5

   ============  ===  =======  =======================  ==============================================
   Level         Run  Verdict  Checks                   Main figures
   ============  ===  =======  =======================  ==============================================
   ``psd_tile``  163  PASS     26 passed,               setup +5.5 ps (SS), hold +4.9 ps (FF), drop
                               8 not applicable         0.58%, 6.945 mW (TT), 12,748 placed cells,
                                                        DRC 0 markers
   ``psd_top``   164  PASS     29 passed,               setup +24.9 ps (SS), hold +7.3 ps (FF), drop
                               5 not applicable         0.93%, 123.7 mW (TT), 16,001 placed cells,
                                                        76,613 um2, DRC 0 judged markers
   ============  ===  =======  =======================  ==============================================

2.5 Open items and known weaknesses
-----------------------------------

No check of sign-off is pending. The list of pending items holds one row, the
global-route remainder of the first item below.

- The top's global routing ends 23 tracks over the adjusted capacity (16
  tracks on 13 edges after the flow's repair), against the project's rule of none before
  detailed routing; release 1.4 ended 80 (73). Three attempts on this
  floorplan are recorded; detailed routing clears it with no marker.
- The tile's hold at FF is +4.9 ps at its sample inputs, below the 6 ps
  asked of this release, and its setup there +5.5 ps, since the fixed pins
  narrowed the window between the two (run record of release 1.5,
  section 3). Flat hold across the tile boundary is +34.1 ps.
- The tile's timing view's minimum period is kept under the clock's period
  by 1,083 more SLVT cells, since its writer reads the branch unit's paths
  up to 16 ps slower than the timer.
- The delivered SDC names one reference register for each clock, so its
  output slacks timed one corner at a time read 0.5 to 33.5 ps below
  sign-off's (``make handoff-sdc-equiv``, run 181), though every port meets
  its budget.
- Sign-off's DRC of the top judges a draw of 157 of its 782 windows a run.
  62 draws on the release layout judged 767 windows (98.1%) with no
  marker (runs 164, 168 to 170, 174 to 176, 183 and 198); 15 were not
  judged, 7 of them over tiles, whose own run judged the tile whole.
- The metal-only stage had been tried on the revision cells alone when the
  release was made. Section 2.6 gives the trials on spare cells that
  followed.

2.6 Metal-only changes on the release layouts
---------------------------------------------

A metal-only change can now be built from the spare cells of either level
(integration notes, section 14). Two trials show one at each level on the
release 1.5 layouts, with no cell, fill cell, pin or outline moved
(``runs/39_metal_spares.rst``). Neither is a release, and the hand-off
views of release 1.5 are unchanged.

.. table:: Trials on spare cells

   ===================  =====  =================================  =============================================
   Trial                Level  Change                             Sign-off
   ===================  =====  =================================  =============================================
   ``eco/metal_dibit``  top    dibit Gray-mapped at ``det_bits``  SIGNOFF PASS, 31 checks (run 187)
   ``eco/metal_clip``   tile   delivered samples clipped to -127  tile 28 checks, top 31 checks (runs 192, 193)
   ===================  =====  =================================  =============================================

An integrator who takes a revision built this way replaces the GDS,
netlist, parasitics and Liberty views of each level that it changes, and
keeps the LEF and pins. ``ID`` names the metal revision (2 and 3 in the
trials).

3 Release 1.4
=============

Release 1.4 delivers ``psd_top`` with the function, register map (``ID``
reads 0x50534410), clock, pins, outline and tile map of release 1.3, and
recovers power: the macro draws 120.5 mW on the bench's workload at TT,
16.6% below release 1.3's 144.5 mW and within the specification's 130.0 mW.

Both levels are signed off under sign-off's release bars. The layouts of the
release are those of commit ``4efddfb``, which ``make signoff THREADS=12``
built and signed off in one run from a clean checkout with an empty build
folder (run 134 for the tile, run 135 for the top,
``runs/37_release_1_4.rst``). The run ended without an error. The commits
after it change documents, records and pictures and add the metal-only trial
on the release layout, which is not part of the hand-off.

3.1 Changes since release 1.3
-----------------------------

- The tile delays its corrected pair in a ring of 17 pair registers, each
  behind its own clock gate and clocked only in the cycle that writes it,
  instead of an 18-stage shift register (detector specification, section
  4.4). The branch unit's B1 registers hold only the bits of each term above
  the shift that follows them, with the carry of the bits below (section
  4.5), so the tile has 1,032 flip-flops instead of 1,152. Both changes are
  bit-exact at the tile's ports and keep every cycle of the pipeline; the
  RTL's reasons are in commits ``54e8865`` and ``c5510cc``.
- The tile's synthesis weighs power on the tile bench's activity, the tile's
  input hold is timed from its reference register at every corner (about
  700 fewer hold buffers), its clock tree is built of LVT buffers, and the
  routed tile and top trade unneeded speed for slower thresholds where slack
  allows (runs 104 to 125).
- The tile's rows cover 136 of the 142 rows of the frozen outline, so that
  the smaller netlist still starts at 68% utilization. The tile's outline,
  pins' sides and supply straps are unchanged.
- The delivered SDC counts ``clk`` from a functional register of the top
  (``u_target.sum_high[5][8]``), not from a spare flip-flop, and ``make
  handoff-check`` fails on a spare reference.
- The top's spare clusters beside its units stand at the centre of the box
  around each unit's registers, which keeps every register within 60.8 um of
  a cluster.
- The metal-only stage's revision trial ran again on the release 1.4 layout
  and gave SIGNOFF PASS under its own configuration, with ``[frozen]``
  against the 1.4 base (run 136).

3.2 Power
---------

The table gives the power of each part on the workload at TT, with each tile
at the figure of its own run, as sign-off counts it.

.. table:: Power at TT, release 1.3 and release 1.4

   ==================  =================  =================
   Part                Release 1.3, mW    Release 1.4, mW
   ==================  =================  =================
   one tile            8.228              6.745
   16 tiles            131.7              107.9
   top's own cells     12.8               12.6
   whole macro         144.5              120.5
   ==================  =================  =================

3.3 What an integrator must update
----------------------------------

- The Liberty views at SS, TT and FF, the netlist, the SPEF, the GDS and the
  delivered SDC are new and must be read together. The clock insertion
  delays of the integration notes, section 5, have changed, and the delivered
  SDC counts from new reference registers.
- The power figures of the integration notes, section 6, are new.
- The spare cluster tables of the integration notes, section 13, are new.
- The pins have not moved, and the LEF's pin and strap tables are unchanged.
  Software sees no change.

3.4 Sign-off
------------

Both levels ran with ``--release``, which compares every figure with the
record in ``runs/signoff.csv``, written in runs of their own (runs 130 and
131). The table gives the verdict of each level in the release run.

.. table:: Sign-off verdicts

   ============  ===  =======  =======================  ==============================================
   Level         Run  Verdict  Checks                   Main figures
   ============  ===  =======  =======================  ==============================================
   ``psd_tile``  134  PASS     26 passed,               setup +7.3 ps (SS), hold +5.7 ps (FF), drop
                               8 not applicable         0.30%, 6.745 mW (TT), 12,551 placed cells,
                                                        DRC 0 markers
   ``psd_top``   135  PASS     29 passed,               setup +24.9 ps (SS), hold +7.3 ps (FF), drop
                               5 not applicable         0.84%, 120.5 mW (TT), 16,099 placed cells,
                                                        DRC 0 judged markers
   ============  ===  =======  =======================  ==============================================

The checks that do not apply are ``lock``, ``frozen``, ``antenna``,
``rebuilt`` and ``faults`` at both levels, and also ``macros``, ``levels``
and ``goals`` at the tile. The top's goals include the power of at most
130.0 mW. The five worst setup paths at SS and hold paths at FF of each
level are in the release record (section 4).

3.5 Own checks
--------------

The project's own checks ran on the layouts of runs 134 and 135 in the same
release run. The table gives each result.

.. table:: Own checks of release 1.4

   =====================================  ====================  ========  ==============================================
   Check                                  Command               Result    Figure
   =====================================  ====================  ========  ==============================================
   Scan shift, 2 tile and 17 top chains   ``make scan-tile``,   PASS      64 bits through each chain, no error
                                          ``make scan-top``
   Flat timing of both levels             ``make flat-timing``  PASS      setup +23.6 ps (SS), hold +37.0 ps (FF)
   Skew at the recursion registers        ``make tile-skew``    PASS      18.0 ps (SS), 16.1 ps (FF), limit 120 ps
   SLVT share                             ``make vt-share``     PASS      14.12% of 216,915 cells, limit 25%
   Four-state runs of every bench run     ``make fourstate``    PASS      17 runs, 12 of the top and 5 of the tile
   Shuffle wires against their budgets    ``make                PASS      0 of 2,784 nets over budget, smallest
                                          shuffle-report``                margin 13.1 ps
   Pins-to-update delay of the loops      ``make loop-delay``   PASS      12 cycles from the oldest sample read,
                                                                          limit 12
   Read-back of the hand-off views        ``make                PASS      every view read in its tool, pin, strap and
                                          handoff-check``                 spare tables equal to the layout, no spare
                                                                          reference, views at most 0.6 ps above
                                                                          sign-off
   Bad inputs of the read-back            ``make                PASS      each of 11 bad inputs refused
                                          handoff-check-bad``
   =====================================  ====================  ========  ==============================================

3.6 Figures against earlier releases
------------------------------------

The table compares the main figures of the last three releases.

.. table:: Figures of releases 1.2 to 1.4

   =====================================  ==============  ==============  ==============
   Figure                                 Runs 74 and 75  Runs 90 and 91  Runs 134, 135
   =====================================  ==============  ==============  ==============
   tile setup at SS (ps)                  +8.7            +9.1            +7.3
   tile hold at FF (ps)                   +6.1            +4.5            +5.7
   tile static drop                       0.37%           0.38%           0.30%
   top setup at SS (ps)                   +29.9           +22.7           +24.9
   top hold at FF (ps)                    +8.2            +5.6            +7.3
   top static drop                        0.84%           0.73%           0.84%
   top global route overflow (tracks)     23              21              80
   top DRC, judged markers                0               0               0
   power, workload at TT (mW)             143.7           144.5           120.5
   all placed cells                       228,614         232,659         216,915
   SLVT share                             12.43%          12.79%          14.12%
   flat timing, worst (ps)                +37.7           +33.7           +23.6
   tile skew, SS (ps)                     18.2            17.8            18.0
   shuffle, smallest margin (ps)          12.7            10.3            13.1
   views above sign-off, worst (ps)       16.1            0.4             0.6
   =====================================  ==============  ==============  ==============

3.7 Open items and known weaknesses
-----------------------------------

No check of sign-off is pending. The list of pending items holds one row, the
global-route remainder of the first item below. The release has these open
items and known weaknesses:

- The top's global routing ends 80 tracks over the adjusted capacity on 80
  gcell edges (73 after the flow's repair), against the project's rule of
  none before detailed routing, and against 21 (17) in release 1.3. Between
  this release's builds it moved from 20 to 80 tracks with the tiles' pins,
  which the pin placer sets in each tile build. Detailed routing clears it
  with no marker.
- The tile's hold at FF is +5.7 ps at the sample inputs into the window,
  below the 6 ps that release 1.2 kept for flat timing, though flat hold
  across the tile boundary is +37.0 ps.
- The delivered SDC names one reference register for each clock, chosen at
  the three corners together, so its output slacks timed one corner at a time
  read below sign-off's, though every port meets its budget.
- Sign-off's DRC deck ran on its draw of 168 of the top's 840 windows in the
  release run and judged no marker. Six further draws found no marker, and
  the seven together judged 494 of the 840 windows (58.8%); the other 346
  were not judged.
- The metal-only stage was tried on the revision cells, not yet on spare
  cells.
- Surviving mutants are listed with their reasons in the verification notes
  (section 5).

4 Release 1.3
=============

Release 1.3 delivers ``psd_top``, the Nooksack-PSD per-survivor timing and
gain recovery detector, as an ASAP7 hard macro for a 1.25 GHz clock, with the
same function, frequency, pins, outline and tile map as release 1.2. It makes
the macro changeable by metal alone once its base layers are fixed, and its
timing views no kinder than sign-off at any port.

Both levels are signed off under sign-off's release bars. The layouts of the
release are those of commit ``13412f7``, which ``make signoff THREADS=10``
built and signed off in one run from a clean checkout with an empty build
folder (run 90 for the tile, run 91 for the top, ``runs/32_release_1_3.rst``).
The run ended without an error. The commits after ``13412f7`` add the
metal-only ECO stage with its trial, which is not part of the hand-off, and
the count of DRC windows, and change documents, records and pictures. None
of them changes a stage of the release's layouts or views. A release is named by its commit. Release 1.2 is commit
``341b223``, release 1.1 commit ``1f62805`` and release 1.0 commit
``f114e1c`` (layouts).

4.1 Changes since release 1.2
-----------------------------

- The ``ID`` register has fields: a part code, a logic revision and a metal
  revision (interface specification, section 4). Each metal revision bit is
  driven by one of a tie-high and a tie-low cell that stand side by side, so
  that a metal-only change can move it. ``ID`` reads 0x50534410, where
  release 1.2 read 0x50534401. This is the RTL's only change since its
  freeze besides the loop-delay fix of release 1.0, and its reason is that
  software must tell one metal revision from another.
- Both levels carry spare cells for metal-only changes: eight clusters of 18
  cells in the tile and nine at the top, beside each of the top's units and
  at channel crossings (detector specification, section 10.5). Every register
  lies within 13 um of a cluster in the tile and within 70 um at the top. The
  spare cells are 1.06% of the tile's placed cells and 1.01% of the top's.
- A metal-only ECO stage reads a change list of spare and revision cells,
  rewires them on the routed database and reroutes only the nets that it
  touched (integration notes, section 14). Its trial moved the metal
  revision to 1 and rerouted 2 nets without moving a cell, and its own
  sign-off configuration, which freezes the base layers, pins and outline,
  gave SIGNOFF PASS (runs 94 to 96).
- The top's timing views are written from sign-off's extraction and carry
  sign-off's early and late derates on every delay arc and clock tree path.
  The port buffers of the scan and APB inputs stand at their pins, so that no
  port net is long. Read back at SS, TT and FF in both modes, the views give
  at most sign-off's slack plus 1 ps at every port, where release 1.2's read
  up to 16.1 ps above it (``runs/30_views_derate.rst``).
- The top's setup at SS is +22.7 ps (+29.9 ps in release 1.2) and its hold at
  FF +5.6 ps at ``apb_wdata[2]`` (+8.2 ps). The tile's hold at FF is +4.5 ps
  at ``sample1[1]`` (+6.1 ps).

4.2 What an integrator had to update
------------------------------------

- Software that reads ``ID`` must expect 0x50534410, and may take bits 3:0 as
  the metal revision.
- The Liberty views at SS, TT and FF, the netlist, the SPEF, the GDS and the
  delivered SDC are new and must be read together. The SPEF now comes from
  sign-off's extraction, and the clock insertion delays of the integration
  notes, section 5, have changed. The delivered SDC counts from new reference
  registers.
- The pins have not moved, and the LEF's pin and strap tables are unchanged.
  The spare cluster tables of the integration notes, section 13, are new.

4.3 Contents
------------

The release contains the views that ``make handoff`` builds from the
repository, and the documents that describe the macro. The table lists them.
The integration notes give each view with its corner and source.

.. table:: Contents of release 1.3

   =======================================  ============================================================
   Item                                     Contents
   =======================================  ============================================================
   ``psd_top`` views                        GDS with the tiles merged, LEF, derated Liberty at SS, TT
                                            and FF, netlist, SPEF at SS, TT and FF, SDC of the ``func``
                                            and ``shift`` modes written from the final layout
   ``psd_tile`` views                       LEF, Liberty at SS, TT and FF, GDS, netlist, SPEF at SS,
                                            TT and FF
   Shuffle report                           every wire between the tiles, by pin and by net, at SS
   Detector specification                   function, pipeline, tile interface, clocks, floorplan, pins,
                                            spare plan
   Interface specification                  ports, APB register map with the ``ID`` fields, resets
   State tile port budgets                  budgets of the tile's ports and their derivation
   Design review                            findings on the plan and on the shortened pipeline
   Verification                             testbenches, checks, mutation results, surviving mutants
   Integration notes                        datasheet of the macro for the SoC, spare tables, metal-only
                                            changes
   =======================================  ============================================================

4.4 Sign-off
------------

Both levels ran with ``--release``, which compares every figure with the
record in ``runs/signoff.csv``. The record was written in runs of their own
(runs 88 and 89), since sign-off refuses to record in a release run. The
table gives the verdict of each level in the release run.

.. table:: Sign-off verdicts

   ============  ===  =======  =======================  ==============================================
   Level         Run  Verdict  Checks                   Main figures
   ============  ===  =======  =======================  ==============================================
   ``psd_tile``  90   PASS     26 passed,               setup +3.1 ps (SS), hold +4.5 ps (FF), drop
                               8 not applicable         0.38%, 8.23 mW (TT), 13,542 placed cells,
                                                        DRC 0 markers
   ``psd_top``   91   PASS     29 passed,               setup +22.7 ps (SS), hold +5.6 ps (FF), drop
                               5 not applicable         0.73%, 144.5 mW (TT), 15,987 placed cells,
                                                        DRC 0 judged markers
   ============  ===  =======  =======================  ==============================================

The checks that do not apply are ``lock``, ``frozen``, ``antenna``,
``rebuilt`` and ``faults`` at both levels, and also ``macros``, ``levels``
and ``goals`` at the tile. The lock check has nothing to compare in a clone
outside the project's working folder, and ``signoff lock`` passed in the
project. The five worst setup paths at SS and hold paths at FF of each level
are in the release record (section 3).

4.5 Own checks
--------------

The project's own checks ran on the layouts of runs 90 and 91 in the same
release run. The table gives each result.

.. table:: Own checks

   =====================================  ====================  ========  ==============================================
   Check                                  Command               Result    Figure
   =====================================  ====================  ========  ==============================================
   Scan shift, 2 tile and 17 top chains   ``make scan-tile``,   PASS      64 bits through each chain, no error
                                          ``make scan-top``
   Flat timing of both levels             ``make flat-timing``  PASS      setup +33.7 ps (SS), hold +35.7 ps (FF)
   Skew at the recursion registers        ``make tile-skew``    PASS      17.8 ps (SS), 14.8 ps (FF), limit 120 ps
   SLVT share                             ``make vt-share``     PASS      12.79% of 232,659 cells, limit 25%
   Four-state runs of every bench run     ``make fourstate``    PASS      17 runs, 12 of the top and 5 of the tile
   Shuffle wires against their budgets    ``make                PASS      0 of 2,784 nets over budget, smallest
                                          shuffle-report``                margin 10.3 ps
   Pins-to-update delay of the loops      ``make loop-delay``   PASS      12 cycles from the oldest sample read,
                                                                          limit 12
   Read-back of the hand-off views        ``make                PASS      every view read in its tool, pin, strap and
                                          handoff-check``                 spare tables equal to the layout, SDC read
                                                                          alone, views at most 0.4 ps above sign-off
   Bad inputs of the read-back            ``make                PASS      each of 10 bad inputs refused
                                          handoff-check-bad``
   =====================================  ====================  ========  ==============================================

4.6 Figures against earlier releases
------------------------------------

The table compares the main figures of the four releases.

.. table:: Figures of releases 1.0 to 1.3

   =====================================  ==============  ==============  ==============  ==============
   Figure                                 Runs 37 and 38  Runs 64 and 65  Runs 74 and 75  Runs 90 and 91
   =====================================  ==============  ==============  ==============  ==============
   tile setup at SS (ps)                  +8.8            +3.2            +8.7            +9.1
   tile hold at FF (ps)                   +5.3            +8.1            +6.1            +4.5
   tile static drop                       0.37%           0.38%           0.37%           0.38%
   top setup at SS (ps)                   +26.6           +18.2           +29.9           +22.7
   top hold at FF (ps)                    +8.4            +6.2            +8.2            +5.6
   top static drop                        0.68%           0.74%           0.84%           0.73%
   top global route overflow (tracks)     10,607          4,488           23              21
   top DRC, judged markers                0               0               0               0
   power, workload at TT (mW)             144.6           145.0           143.7           144.5
   all placed cells                       230,472         230,816         228,614         232,659
   SLVT share                             13.42%          13.16%          12.43%          12.79%
   flat timing, worst (ps)                +34.4           +34.6           +37.7           +33.7
   tile skew, SS (ps)                     18.5            24.7            18.2            17.8
   shuffle, smallest margin (ps)          14.8            18.8            12.7            10.3
   views above sign-off, worst (ps)       --              --              16.1            0.4
   =====================================  ==============  ==============  ==============  ==============

4.7 Open items and known weaknesses
-----------------------------------

No check of sign-off is pending. The list of pending items holds one row, the
global-route remainder of the first item below. The release has these open
items and known weaknesses:

- The top's global routing ends 21 tracks over the adjusted capacity on 21
  gcell edges (17 after the flow's repair, each one track over), against the
  project's rule of none before detailed routing. Detailed routing clears it
  with no marker.
- The tile's hold at FF is +4.5 ps at ``sample1[1]``, below the 6 ps that
  release 1.2 kept for flat timing, though flat hold across the tile boundary
  is +35.7 ps. Threshold swaps on the routed tile add no delay to that path.
- The delivered SDC names one reference register for each clock, chosen at
  the three corners together. Timed one corner at a time, its output slacks
  read below sign-off's, though every port meets its budget.
- The reference register of ``clk`` in the delivered SDC is a spare
  flip-flop, ``spare_target_flop1``, since its clock pin lies nearest the
  mean arrival. A metal-only change that uses it must leave its clock pin on
  the tree, or the SDC must be written again.
- Sign-off's DRC deck ran on its draw of 168 of the top's 840 windows in the
  release run. Six further draws found no marker, and the seven together
  judged 495 of the 840 windows (58.9%); the other 345 were not judged.
- The metal-only ECO stage was tried once, on the metal revision, and not yet
  with spare cells.
- Surviving mutants are listed with their reasons in the verification notes
  (section 4).

5 Release 1.2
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

5.1 Changes since release 1.1
-----------------------------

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

5.2 What an integrator had to update
------------------------------------

- The pins of ``psd_top`` have not moved, and the pin and strap tables of the
  integration notes are unchanged.
- The Liberty views at SS, TT and FF, the netlist, the SPEF, the GDS and the
  delivered SDC are new and must be read together. The clock insertion delays
  of the integration notes, section 5, have changed, and the SoC's clock tree
  must be balanced to the new mean arrival.
- The tile's abstract (``psd_tile.lef``) now leaves M6 open between the supply
  straps. It is delivered for reference, since the SoC sees only ``psd_top``.

5.3 Open items and known weaknesses
-----------------------------------

No check of sign-off is pending. The list of pending items holds one row, the
global-route remainder of the first item below. The release has these open
items and known weaknesses:

- The top's global routing ends 23 tracks over the adjusted capacity on 23
  gcell edges (10 after the flow's repair, each with free tracks), against the
  project's rule of none before detailed routing. Detailed routing clears it
  with no marker. Most of the remainder is M7 under the M9 supply pairs over
  tile row 2, where the via stacks to the tiles' M6 take most of M7's tracks.
- The tile's hold at FF is +6.1 ps, on the ``sample_live`` input.
- The timing views carry the macro's own clock tree without a derate, so they
  read up to 16.1 ps more hold slack than sign-off at some ``clk`` inputs at
  SS. An SoC whose own hold margin at these pins is smaller than that should
  check them against sign-off's figures.
- The delivered SDC names one reference register for each clock, chosen at
  the three corners together. Timed one corner at a time, its output slacks
  read 1.0 to 30.8 ps below sign-off's, though every port meets its budget.
- Sign-off's DRC deck ran on its draw of 168 of the top's 840 windows.
- Five mutants of the top and one of the tile survive, each listed with the
  reason that no port or register read can show it (Nooksack-PSD
  verification, section 4).

6 Release 1.1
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

7 Release 1.0
=============

Release 1.0 was signed off from the layouts of commit ``f114e1c`` (runs 37
and 38). Its ``make signoff`` ended with an error in the hand-off read-back,
on a pin table that still held an older layout's pins, after both levels had
signed off and every other check had passed. Its figures stand in the table
of section 7 and in its release record (Runs 37 and 38).
