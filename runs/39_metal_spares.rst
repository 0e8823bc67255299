===========================================================
Runs 185 to 199: metal-only changes built from spare cells
===========================================================

Two functional changes were built from the spare cells of release 1.5 by
metal alone, one at each level, on the routed databases of ``60c0cb7`` (runs
163 and 164). Both are trials kept in ``eco/``: their RTL, model, case
generator and bench patches go into a copy of the sources that
``make eco-sources`` writes, and never into the committed sources. Release
1.5 stays the release of record, and ``make signoff`` still rebuilds it
unchanged.

.. table:: Trials

   ===================  =====  =====================================================  ========
   Trial                Level  Change                                                 ``ID``
   ===================  =====  =====================================================  ========
   ``eco/metal_dibit``  top    ``det_bits[0]`` carries the XOR of the decided bits    50534412
   ``eco/metal_clip``   tile   the delayed corrected pair is clipped to -127          50534413
   ===================  =====  =====================================================  ========

1 Stage and change lists
========================

The change list of each level (``top.tsv``, ``tile.tsv``) may now give a
spare cell's open output a new net (``+NET``) and move existing loads onto
it. ``scripts/metal_changes.py`` reads the list against the base netlist
before the router opens the database, and the stage prints each changed net
with its routed length, its cluster and its box, and the worst setup path at
SS and hold path at FF through it (``flow/metal_paths.tcl``, the level's own
constraints with the specification's 5% derates and 25 ps and 8 ps
uncertainty, on the flow's extraction of the variant).

``make metal-eco-tests`` (run 185, and in CI) refused each of the nine bad
lists in ``tests/metal_eco`` for the reason that it names, and accepted the
four lists of the trials:

::

   refused as expected: tests/metal_eco/driver/top.tsv: FAIL: tests/metal_eco/driver/top.tsv:9: _20469_ is neither a spare nor a revision cell, so it cannot drive a new or changed net
   refused as expected: tests/metal_eco/drivers/top.tsv: FAIL: net _12800_ would have 2 drivers: _20469_/Y, spare_output_buf4/Y
   refused as expected: tests/metal_eco/input/top.tsv: FAIL: ...: a new net starts at a spare or revision cell's output, not at input spare_output_nand2/A
   refused as expected: tests/metal_eco/move/top.tsv: FAIL: ...: a metal-only change does not place, move or size a cell (u_apb.u_revision.g_bit\[3\].u_high location 55.998 9.720)
   refused as expected: tests/metal_eco/open/top.tsv: FAIL: ...: _20469_/A would be left open, and only spare and revision pins may be
   refused as expected: tests/metal_eco/place/top.tsv: FAIL: ...: a metal-only change does not place, move or size a cell (eco_output_buffer add BUFx4_ASAP7_75t_R 326.160 84.240)
   refused as expected: tests/metal_eco/size/top.tsv: FAIL: ...: a metal-only change does not place, move or size a cell (spare_output_buf4 size BUFx8_ASAP7_75t_L)
   refused as expected: tests/metal_eco/tie/top.tsv: FAIL: spare_output_xor2/B of a used spare cell is left on its tie net spare_output_low; name it in a row
   refused as expected: tests/metal_eco/tile_driver/tile.tsv: FAIL: ...: live_stage\[0\]$_SDFF_PP0_ is neither a spare nor a revision cell, so it cannot drive a new or changed net
   accepted: eco/metal_clip/tile.tsv: metal_changes: 36 rows, 10 new nets, 30 nets changed, 10 spare cells used
   accepted: eco/metal_clip/top.tsv: metal_changes: 4 rows, 0 new nets, 4 nets changed, 0 spare cells used
   accepted: eco/metal_dibit/top.tsv: metal_changes: 8 rows, 2 new nets, 8 nets changed, 2 spare cells used
   accepted: eco/metal_rev1/top.tsv: metal_changes: 2 rows, 0 new nets, 2 nets changed, 0 spare cells used

The test itself was seen to fail once: with the dibit list copied in as a
bad list, it printed ``FAIL: tests/metal_eco/zz_probe/top.tsv was accepted``
and exited with an error. ``scripts/drc_windows.py --wires`` refused a line
without a box and a box outside the die, and ``scripts/metal_region.py``
refused a line that it could not read.

2 Top trial: Gray-mapped dibit
==============================

The XOR2 and the INVx3 of the output cluster form the new bit 0 from the
inverted outputs of ``u_output.u_pick_final.best_payload[1:0]`` and drive
pin ``A`` of ``_20469_``, the gate in front of ``det_bits[0]`` that takes
the low level (run 186). Bit 1 of the metal revision moves to its high tie
cell. The stage rerouted 8 nets, none pushed by the router, and moved no
cell.

.. table:: Changed nets of the top trial (run 186)

   ==================================  ============  ====  ========
   Net                                 Routed (um)   Pins  Cluster
   ==================================  ============  ====  ========
   ``_00163_`` (best_payload[1], inv)  64.599        4     output
   ``_00162_`` (best_payload[0], inv)  69.326        3     output
   ``eco_dibit_gray`` (new)            2.988         2     output
   ``eco_dibit_gray_n`` (new)          23.922        2     output
   ``spare_output_low``                4.950         21    output
   ``spare_output_high``               3.168         14    output
   ``u_apb.u_revision.g_bit[1].low``   1.638         2     revision
   ==================================  ============  ====  ========

The payload registers stand 59 um south of the output cluster, the nearest
one, so the two inputs of the XOR gate run that far and back. The paths
through the changed nets have room at both corners:

::

   setup  SS   _00163_            slack   549.5 ps  from u_output.u_pick_final.best_payload[1]$_SDFF_PP0_/QN  to u_output.det_bits[0]$_SDFF_PP0_/D
   setup  SS   eco_dibit_gray_n   slack   549.5 ps  from u_output.u_pick_final.best_payload[1]$_SDFF_PP0_/QN  to u_output.det_bits[0]$_SDFF_PP0_/D
   hold   FF   _00162_            slack    28.5 ps  from u_output.u_pick_final.best_payload[0]$_SDFF_PP0_/QN  to u_output.det_bits[0]$_SDFF_PP0_/SI
   hold   FF   eco_dibit_gray_n   slack    59.7 ps  from u_output.u_pick_final.best_payload[0]$_SDFF_PP0_/QN  to u_output.det_bits[0]$_SDFF_PP0_/D

Sign-off of the trial (run 187, ``signoff run signoff/psd_top_metal.toml -D
eco=metal_dibit -j 6``) ran the patched bench on the patched RTL and the
ECO's netlists:

::

   PASS  frozen       3 of 3 items passed, 98 s
   PASS  bench        16 of 16 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 328 s
   PASS  drc          3 of 3 items passed, 1717 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS psd_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

``make eco-equiv-top ECO=eco/metal_dibit`` (run 188) proved the ECO's final
netlist equivalent to the patched RTL (``Verdict: EQUIVALENT (exit 0)``, 16
tiles compared at their pins, scan_en held at 0), in 63 s.

3 Tile trial: symmetric clip
============================

Each lane of ``u_gain.delayed`` takes bit 0 high when its ring read is
-128. The inverted ring reads are the outputs of the AND5 gates in front of
the register's reset gates (``_06283_`` to ``_06405_``), so five gates a
lane (AND3, NAND3, NOR2, NAND2, AND2) form the new input of pin ``B`` of the
reset gate of bit 0 (``_16828_`` for lane 0, ``_16894_`` for lane 1). Lane 0
uses cluster ``x3y0`` and lane 1 cluster ``x3y1``, the clusters nearest to
each lane's bit 0, because a cluster holds one gate of each kind. The stage
(run 191) changed 30 nets, 10 of them new, rerouted 5 more that the router
pushed, and moved no cell. The new nets run 0.05 to 16.5 um, the ring reads
that they tap 8.7 to 32.3 um, and the spare cells stand 0.3 to 31.0 um from
the cells that they connect.

::

   setup  SS   eco_clip0_bit      slack   228.7 ps  from u_gain.slot[2]$_SDFF_PP0_/QN  to u_gain.delayed[0]$_SDFF_PP0_/D
   setup  SS   eco_clip1_bit      slack   248.4 ps  from u_gain.slot[4]$_SDFF_PP0_/QN  to u_gain.delayed[8]$_SDFF_PP0_/D
   hold   FF   _06365_            slack    77.3 ps  from u_gain.ring[10]$_SDFF_PP0_/QN  to u_gain.delayed[10]$_SDFF_PP0_/D
   hold   FF   eco_clip1_bit      slack    82.1 ps  from u_gain.ring[8]$_SDFF_PP0_/QN  to u_gain.delayed[8]$_SDFF_PP0_/D

Setup through every changed net is at least 228.7 ps at SS and hold at
least 77.3 ps at FF, so no spare buffer was needed.

The tile's metal configuration had no row in ``runs/signoff.csv`` and failed
its record check once (``error run: runs/signoff.csv has no row for
psd_tile_metal``, run 192). A run with ``--record`` wrote the row, which is
committed (``1e24436``), and the plain run after it passed:

::

   PASS  frozen       3 of 3 items passed, 26 s
   PASS  bench        8 of 8 items passed, 234 s
   PASS  gatesim      10 of 10 items passed, 243 s
   PASS  drc          3 of 3 items passed, 364 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS psd_tile_metal: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults

The tile's figures stay those of release 1.5 within rounding: setup
+5.477 ps, hold +4.91 ps, 6.955 mW (6.945 mW in the release). The tile's DRC
runs on the whole tile. ``make eco-views-tile`` wrote the changed tile's
views, one corner a session, and compared its LEF with the pin table:

::

   PASS: the tile pin table in doc/integration.rst matches .../views_metal_clip/psd_tile.lef
   PASS: the tile strap table in doc/integration.rst matches .../views_metal_clip/psd_tile.lef

The LEF is byte for byte the release's. The top of the trial (run 193,
``make eco-tile-top``) moved bits 0 and 1 of the metal revision with the
changed tile's views and GDS, rerouted 4 nets and moved no cell, and its
sign-off read the changed tile's views, GDS and report:

::

   PASS  frozen       3 of 3 items passed, 79 s
   PASS  gatesim      24 of 24 items passed, 490 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS psd_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

Its figures are those of release 1.5 (setup +24.9 ps, hold +7.3 ps) with
123.83 mW (123.67 mW). Note that the top's gate simulation runs the tiles
from their RTL, so the tile's own gate simulation (run 192) is the one that
runs the changed tile's netlist. Both netlists were proved equivalent to the
patched RTL (run 194): the tile's in 5 min and the top's, with the changed
tile as a cell, in 54 s, each ``Verdict: EQUIVALENT (exit 0)``.

Flat timing across the boundary and the shuffle report on that top (run
195, ``make eco-checks-tile-top``):

::

   PASS: flat timing across the tile boundary: worst 28.1 ps (survivor setup at slow)
   PASS: clock spread at the recursion registers of all 16 tiles: slow 20.1, fast 14.9 ps, limit 120 ps
   PASS: shuffle wires at slow: metric worst 183.3 of 200 ps, loop worst 280.6 of 300 ps, history worst 356.1 of 425 ps, branch worst 187.0 of 200 ps, 0 of 2784 nets over budget

Flat hold is +34.4 ps (release +34.1 ps), and the worst shuffle margin is
13.0 ps, as in the release.

4 Seen to fail
==============

Each trial's bench was run on the other side's netlist with sign-off's gate
simulation alone (``--only gatesim``). Every run failed as it should.

.. table:: Gate simulation across the trials (runs 189 and 196)

   ======================================================  ============  ==========================================================
   Bench and netlist                                       Result        First error
   ======================================================  ============  ==========================================================
   committed top bench, dibit ECO netlist                  0 of 24 pass  ID reads 50534412, expected 50534410
   patched top bench, base netlist                         0 of 24 pass  ID reads 50534410, expected 50534412
   top bench expecting ID 2 with the committed cases,      0 of 24 pass  word 0 is bits 3, expected bits 2
   dibit ECO netlist
   committed tile bench, clip ECO netlist                  2 of 10 pass  corrected1 differ (runs basic, reset, ties, loops)
   patched tile bench, base tile netlist                   2 of 10 pass  corrected1 differ (runs basic, reset, ties, loops)
   ======================================================  ============  ==========================================================

The first two dibit runs stop at the ``ID`` read, which comes first in every
run. The third run, from a copy with the bench patch alone, shows the mapped
``det_bits`` at the gates. The tile run ``cleared`` has no sample of -128,
so it passes on either netlist.

5 DRC windows of the top trial
==============================

The changed wires of the top trial touch 15 of the die's 782 windows. The
trial's sign-off draw judged 2 of them, and the draws of the release layout
(runs 168 to 183) showed which seeds reach the others, since a seed draws the
same windows on both layouts (the draws of runs 179 and 182 were the same
157). Seeds 30, 14, 13, 21, 35, 26 and 41 ran on the trial's layout (run
190), three at a time with three cores each, from 17:06 to 19:52 UTC, and
each passed with no judged marker in 2,265 to 2,617 s:

::

   /var/cache/dibit-so/drc: 157 windows, 157 not judged by the runs before it
   .../metal_dibit-drc30/drc: 157 windows, 93 not judged by the runs before it
   .../metal_dibit-drc14/drc: 157 windows, 62 not judged by the runs before it
   .../metal_dibit-drc13/drc: 157 windows, 48 not judged by the runs before it
   .../metal_dibit-drc21/drc: 157 windows, 33 not judged by the runs before it
   .../metal_dibit-drc35/drc: 157 windows, 30 not judged by the runs before it
   .../metal_dibit-drc26/drc: 157 windows, 26 not judged by the runs before it
   .../metal_dibit-drc41/drc: 157 windows, 19 not judged by the runs before it
   together: 468 of 782 windows (59.8%)
   changed wires: 15 windows, 15 judged, 0 not judged

Every window that holds a changed wire of the top trial was judged on the
trial's own layout with no marker beyond the 14 rules that stock blocks
break too. The changed wire of the tile trial's top lies in window (6, 0),
which that top's own sign-off draw judged (run 193). The tile's DRC judges
the whole tile.

6 CI
====

``.ci/run`` from a fresh clone of ``ffecbc5`` with an empty HOME and
``THREADS=4`` passed 15 of 15 (run 197, 18:19 to 18:43 UTC), the change
list tests among them (``== metal-lists: pass``, nine bad lists refused).

7 Failed draws
==============

At 18:52 UTC (run 199) the disk filled, since each DRC draw keeps about 1.9 GB of
window layouts and 43 draws were kept. The release draws 51 to 53 and the
trial's draws 35, 26 and 41 stopped with ``OSError: [Errno 28] No space left
on device``. The release queue could then not count its running draws and
started seeds 53 to 70 within six minutes, each of which failed at once. None
of these gave a verdict, and none is counted below. The windows of the draws
that had passed were taken into a map, their window layouts were deleted,
the queue now waits while the count cannot be read or less than 15 GB is
free, and the failed draws were run again.

8 DRC windows of the release top
================================

Further draws with ``--seed`` 41 to 62 ran on the release 1.5 top (run
198), two to five at a time with three cores each, between 15:28 and
21:15 UTC, beside the trials. Each passed with no judged marker, in 2,129
to 2,503 s. Counted with ``scripts/drc_windows.py --prior`` against the map
of runs 164 to 183, the new windows of each seed were, in seed order:

::

   41: 0, 42: 4, 43: 2, 44: 2, 45: 2, 46: 2, 47: 2, 48: 2
   49: 2, 50: 1, 51: 0, 52: 3, 53: 2, 54: 0, 55: 1, 56: 2
   57: 1, 58: 1, 59: 1, 60: 0, 61: 1, 62: 1

The 62 draws on the release layout together judged 767 of the 782
windows (98.1%). The 22 draws of this run stay short of the 30 that were
asked, since each takes about 37 minutes on three cores and the last ten
added 0 to 2 windows each. The map is committed as
``runs/39_drc_windows_164_198.map`` (printed by ``--map``). Of the 15 windows
that no draw judged, 7 lie over tiles, whose own sign-off judged the tile
whole, with the top's M6 and M7 wires and the supply mesh above them, and
8 in the channels and strips. The draws do not choose windows evenly,
and these were not reached by any seed tried.

::

   #############################.####
   ################################.#
   ######.###############.###########
   ##################################
   ################################.#
   ##################################
   ##################################
   ##################################
   ##################################
   ##################################
   ##################################
   #.################################
   .#################################
   ############..####################
   ##################################
   ##################################
   ##################################
   #############################.####
   ######.###########################
   #####################.############
   ##################################
   ##################################
   ####################.#######.#.###

The first picture of the tile trial's top stopped at ``picture: no net
u_apb.u_revision.g_bit[0].low``: the names were read as a Tcl list, which
dropped the escapes of their brackets, and the graphical session stayed open
after the error. The script now splits the names and ends the session on a
missing net.
