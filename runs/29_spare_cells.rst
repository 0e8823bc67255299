=========================================
Runs 78 to 81: spare cells at both levels
=========================================

1 Cause
=======

Release 1.2 had no spare cells, so a logic change after tape-out needed new
base layers. The ID register also gains a metal revision field (commits
``93b2f9c`` and ``5eb24b0``), whose eight tie cells must stay in the layout
as placed pairs. The floorplan step's tie repair takes over the loads of tie
cells with cells of its own, and nothing in the flow kept the pairs together.

2 Change
========

``scripts/spare_cells.tcl`` builds a cluster of 18 LVT cells (specification,
section 10.5) after global placement and the scan stitch, ties its inputs to
the cluster's own tie cells, clocks its two flip-flops from ``clk``, and
fixes the row on the free segment nearest its target, with dont_touch on all
but the flip-flops. The tile has one cluster at the centre of each field of
a 4 by 2 grid over its core (commit ``77020df``). The top has one beside each
unit and four at channel crossings from the tile map geometry, and places the
revision cells in one row beside the APB registers, each bit's pair abutting,
after holding them ahead of the tie repair (commit ``72a89ab``). The floorplan
check counts spare flip-flops apart from the chains.
``scripts/spare_table.py`` writes and compares the cluster tables of the
integration notes (commit ``97ca727``).

The first top layout (run 79) had three of its four channel clusters at the
crossings of the channel between rows 1 and 2, where the global route of
release 1.2 left its remainder. It ended the global route 25 tracks over the
adjusted capacity (17 after the flow's repair), and one output register lay
79.9 um from the nearest cluster. Run 80 moved the clusters to the three
crossings of the channel between rows 0 and 1 and the middle crossing of the
channel between rows 2 and 3, which brought every register within 63.9 um.
Its global route ended 24 tracks over (15 after the repair), again mostly M7
over tile row 2 and none of it at a cluster:

::

   M6             1345516        353620           26.28%             1 /  0 /  2
   M7             1453565        440211           30.28%             0 /  1 / 21
   Total          7256364       1530195           21.09%             1 /  2 / 24
   [INFO GRT-9011] Tightest area (35.3, 62.7) (37.6, 65.0) um: 99% of what detailed routing can fill; 0.0% of the die is above 100%.

Run 81 built the same netlist with no clusters (the revision cells kept).
Its global route ended 37 tracks over (16 after the repair), so the overflow
above release 1.2's comes from the new netlist and not from the clusters.

3 Results
=========

Sign-off ran with ``--only timing,layout`` on the tile (run 78) and on the
top (run 80), the top reading run 78's report:

::

   SIGNOFF PARTIAL psd_tile (not signed off): 13 passed; not applicable: macros, antenna
   SIGNOFF PARTIAL psd_top (not signed off): 14 passed; not applicable: antenna

.. table:: Figures against release 1.2

   ======================================  ============  ============  ============  ============
   Figure                                  Tile, run 74  Tile, run 78  Top, run 75   Top, run 80
   ======================================  ============  ============  ============  ============
   setup at SS (ps)                        +8.7          +9.1          +29.9         +41.3
   hold at FF (ps)                         +6.1          +4.5          +8.2          +7.1
   shift-mode setup at SS (ns)             +4.91         +4.91         +0.44         +0.42
   static drop                             0.37%         0.38%         0.84%         0.66%
   router markers                          0             0             0             0
   global route after repair (tracks)      0             0             10            15
   placed cells                            13,304        13,542        15,750        16,240
   placed cells without spares             13,304        13,398        15,750        16,078
   spare cells                             0             144           0             162
   cell area (um2)                         1,737.1       1,762.5       2,060.8       2,179.6
   utilization, floorplan                  67.5%         67.5%         --            --
   utilization, placed                     72.0%         72.9%         --            --
   utilization, routed                     74.5%         75.6%         --            --
   SLVT share of the level's cells         12.03%        11.45%        17.89%        36.11%
   registers within D of a cluster (um)    --            12.2          --            63.9
   ======================================  ============  ============  ============  ============

The placed utilization is that of ``scripts/check_floorplan.py`` (68 +- 5%);
the release's figure is from a rebuild of release 1.2 on this machine,
whose final layout holds run 74's 13,304 cells. The routed figure is
sign-off's cell area over the core. The whole macro holds 232,912 placed
cells, 2,466 of them spare (1.06%), and ``make vt-share`` gives 13.17% SLVT
(12.43% in release 1.2), within the limit of 25%. The top's own SLVT share
was 27.1% in run 79 and 30.0% in run 81, so it moves with the new netlist
and from run to run, not with the clusters.

The spare cells kept the places they were given through every stage, their
masters were not changed, and the flip-flops hang on leaves of the trees
(``clknet_leaf_1_clk`` in the tile). Sign-off's ``--early`` run on both
placed layouts passed its 5 checks. ``make equiv-tile`` and ``make
equiv-top`` pass with the spares in the netlists, so the compared copy needs
no change. ``make checks`` passed (flat hold 33.3 ps at FF, shuffle wires 0
of 2,784 over budget), and so did ``make handoff-check``, which found both
spare tables equal to the layouts. ``make handoff-check-bad`` refused its
ten bad inputs, among them the top's DEF without the cluster beside the APB
block:

::

   FAIL: the top spare table in doc/integration.rst differs from .../handoff_check_bad/psd_top_spare.def
   refused: spare_cluster

4 Not checked
=============

No whole sign-off ran, so DRC, LVS, equivalence, the benches and the other
groups outside timing and layout were not judged on these layouts. The
four-state runs and ``make handoff-sdc-equiv`` were not run. The tile's
placed utilization stands 0.1 point under the check's bound of 73%, so the
next growth of the tile's netlist will fail it unless the clusters shrink or
the outline grows. No ECO was tried on the spare cells.
