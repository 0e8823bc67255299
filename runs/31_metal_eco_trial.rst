================================================================
Runs 94 to 96: metal-only ECO stage and its trial on release 1.3
================================================================

1 Cause
=======

Release 1.3 gives both levels spare clusters and gives the ID register a
metal revision set by pairs of tie cells (run record 29, commits ``72a89ab``
and ``93b2f9c``). A change that these cells can carry is to be made in the
metal and via layers alone, on the release's routed database, with the
frozen design's RTL and scripts left as they are. The flow had no stage for
that, and no sign-off that checks that only metal changed.

2 Change
========

``flow/metal_eco.tcl`` reads a change list (instance, pin, and the net to
join or ``-`` to leave it open) and stops on any row that names a cell other
than a spare (``spare_*``) or revision cell (``u_apb.u_revision.*``), a
missing pin or net, or a supply pin or net. It opens an incremental global
route, rewires the pins, takes the wires off every net that a pin joins or
leaves, closes the global route and routes those nets again in detail, with
antenna faults cured by metal alone. It compares every cell's master, place,
orientation and status and every net's wiring before and after, and prints
and saves the nets rerouted and the cells moved. ``make eco-metal-top`` and
``make eco-metal-tile`` run it on the level's ``6_final.odb`` and build the
final report, netlist, parasitics, DEF and GDS of the flow variant
``metal_NAME`` from its output (commits ``556e614``, ``0362656`` and
``9594817``). ``make eco-sources`` applies the ECO's patches to a copy of
the RTL and bench. ``signoff/psd_top_metal.toml`` includes the top's locked
limits and freezes the base layers, pins and outline against the release's
routed DEF (commit ``b8065aa``).

The revision cells are dont_touch and FIRM in the release 1.3 database, which
refuses to rewire or move them (ODB-0369, ODB-0370, ODB-0359). The stage lifts
the mark for the edit and sets it again before it writes the database.

3 Run 94: the stage on release 1.2
==================================

The stage was first tried on a copy of the release 1.2 build with scratch
change lists, since that layout has no spare or revision cells. The scratch
lists are not committed.

.. table:: Run 94, scratch change lists on release 1.2

   ===============================================  ===========================================================
   Change list                                      Result
   ===============================================  ===========================================================
   two tie cells of ``u_equalizer`` swap their      2 nets rerouted, 0 cells moved, 33 s with the final reports
   nets, at the top                                 and GDS; frozen check passed (``nets_rerouted`` 2)
   two tie cells of ``u_branch`` swap their nets,   2 nets rerouted, 0 cells moved, 13 s
   at the tile
   the top's swap under the committed cell rule     stage stopped on its first row
   one tie cell moved by 0.216 um, at the top       frozen check failed on ``base_layers``
   ===============================================  ===========================================================

The final reports of the swapped top were equal to the base's but for the
setup slack of ``scan_en`` in the shift mode at SS (4,046.4 against
4,046.5 ps), and the netlists differed in the two tie cells' connections
alone.

4 Run 95: revision 1 on release 1.3
===================================

The trial ran on a copy of the release 1.3 build (commit ``1e6ee71``) with
``eco/metal_rev1`` (commit ``dbe0c5d``), which leaves the low tie cell of bit
0 open and joins its high cell to the bit's net. The stage took 26 s with the
final reports and GDS:

::

   metal_eco: u_apb.u_revision.g_bit\[0\].u_low/L open, from u_apb.u_revision.g_bit\[0\].low
   metal_eco: u_apb.u_revision.g_bit\[0\].u_high/H to u_apb.u_revision.g_bit\[0\].low
   metal_eco: 2 nets lose their wires
   metal_eco: 2 nets rerouted (2 changed, 0 pushed by the router)
   metal_eco:   changed  _13279_
   metal_eco:   changed  u_apb.u_revision.g_bit\[0\].low
   metal_eco: 0 cells moved

The net ``_13279_`` was the open output of the high cell and is left with no
pin. The stage at commit ``9594817`` wrote the same DEF and netlist again. The final netlist differs from the release's in two lines:

::

   <  TIEHIx1_ASAP7_75t_L \u_apb.u_revision.g_bit[0].u_high  (.H(_13279_));
   <  TIELOx1_ASAP7_75t_L \u_apb.u_revision.g_bit[0].u_low  (.L(\u_apb.u_revision.g_bit[0].low ));
   >  TIEHIx1_ASAP7_75t_L \u_apb.u_revision.g_bit[0].u_high  (.H(\u_apb.u_revision.g_bit[0].low ));
   >  TIELOx1_ASAP7_75t_L \u_apb.u_revision.g_bit[0].u_low  ();

Sign-off of the variant ran by group with ``signoff/psd_top_metal.toml``,
each group in a run of its own:

::

   SIGNOFF PARTIAL psd_top_metal (not signed off): 6 passed        (--only logic)
   SIGNOFF PARTIAL psd_top_metal (not signed off): 8 passed        (--only timing)
   SIGNOFF PARTIAL psd_top_metal (not signed off): 6 passed; not applicable: antenna   (--only layout)
   SIGNOFF PARTIAL psd_top_metal (not signed off): 2 passed        (--only design,bench)

The logic group proved the variant's netlist equal to the RTL copy at
revision 1 (53 of 53 outputs, 1,554 of 1,554 registers), and the frozen
check passed with 0 changes to the base layers, pins and outline. Its figures
are ``nets_rerouted`` 1, ``cells_moved`` 0, ``cells_added`` 0 and
``cells_removed`` 1, while the cell lists of the two DEF files are equal, so
the removed cell is taken to be the low tie cell, which has no connection
left. The patched bench passed its 12 runs on the patched RTL.

The table compares the variant with the release layout. The release figures
come from runs of ``signoff/psd_top.toml`` with ``--only timing`` and
``--only layout`` on the same copy, since the release's own sign-off had not
run when the trial was made.

.. table:: Release 1.3 and its metal revision 1

   ===================================  ================  ================
   Figure                               Release 1.3       ``metal_rev1``
   ===================================  ================  ================
   setup, function mode, SS (ps)        +22.7             +22.7
   hold, function mode, FF (ps)         +5.6              +5.6
   hold, function mode, SS (ps)         +21.5             +21.5
   setup, shift mode, SS (ps)           +418.5            +418.5
   flow's final setup at SS (ps)        +16.4             +16.4
   flow's final hold at FF (ps)         +6.4              +6.4
   wire capacitance at SS (pF)          145.56975         145.56974
   wire length (um)                     862,620.55        862,620.50
   vias                                 256,931           256,931
   placed cells                         15,987            15,987
   static drop, VSS                     0.73%             0.73%
   power on the workload, TT (mW)       144.47            144.47
   ``ID`` read (from the netlist)       0x50534410        0x50534411
   ===================================  ================  ================

5 Bad inputs
============

Each check on the change was seen to fail once:

- ``tests/metal_eco/move`` moves the high cell of bit 3 by 0.054 um. The
  database first refused the move of the FIRM cell (ODB-0359), and the stage
  stopped. With the status lifted for the move (commit ``9594817``) the stage
  reported ``1 cells moved`` and the frozen check failed:

  ::

     FAIL  frozen       2 of 3 items passed, 50 s
             fail base_layers: 2 changes: u_apb.u_revision.g_bit[3].u_high (TIEHIx1_ASAP7_75t_L gone from 55.944 9.72 R0), u_apb.u_revision.g_bit[3].u_high (TIEHIx1_ASAP7_75t_L new at 55.998 9.72 R0)

- ``tests/metal_eco/cell`` rewires a synchronizer flip-flop, and the stage
  stopped:

  ::

     tests/metal_eco/cell/changes.tsv:7: u_apb.u_reset_sync.stage_first$_DFF_P_ is neither a spare nor a revision cell (spare_* u_apb.u_revision.*)

- The variant's netlist against the committed RTL at revision 0 failed the
  rtl check on the one output that the change moves:

  ::

     fail outputs: 1 of 53 outputs differ from the RTL: apb_rdata[0]

- The patched bench on the committed RTL failed all 12 runs, each with
  ``read of 000 returns 50534410, expected 50534411``.

6 Run 96: whole sign-off of the trial
=====================================

After the release run, ``signoff/psd_top_metal.toml`` ran whole on the
trial's variant, with the release's tile report beside it. The first run
(run 103, listed after the others) failed two checks:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail psd_tile: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for psd_top_metal: run once with --record, and commit it

The tile's GDS in the trial's build folder was a copy from the build of runs
88 and 89. Its DEF equals the release's, but the stream's bytes differ, so
its checksum was not the one that the tile's run 90 judged. With the
release's own tile GDS in its place and ``--record``, which the configuration
needs once, the second run passed every check:

::

   PASS  frozen       3 of 3 items passed, 88 s
   PASS  rtl          6 of 6 items passed, 374 s
   PASS  drc          3 of 3 items passed, 1925 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS psd_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

Its setup at SS (+22.7 ps), hold at FF (+5.6 ps), power (144.5 mW) and cell
area equal the release's, and the bench, coverage and mutants passed on the
copy at metal revision 1. The figures are committed under ``psd_top_metal``
in ``runs/signoff.csv``.

7 Not checked
=============

The trial's layout is not part of the hand-off. ``make handoff`` builds the
views from the base layout, and the variant's GDS, netlist and parasitics
stay in the build folder. The tile's stage ran only on a scratch list,
and no tile variant was signed off. The router never stopped with DRT-1231,
so the stage's second route after that message has not run. No change on the
spare cells was tried.
