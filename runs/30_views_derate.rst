====================================================
Runs 82 to 85: timing views no kinder than sign-off
====================================================

The Liberty views of ``psd_top`` read up to 16.1 ps more hold slack than
sign-off at SS in release 1.2, while the read-back allowed 25 ps. Every run
here used a copy of the release 1.2 build (runs 74 and 75) with
``THREADS=3``. No layout stage ran again, since the content sum of every tile
and top stage was unchanged. Run 82 is sign-off's timing of both levels
(``--only timing``), whose figures equal those of runs 74 and 75 (tile setup
+8.7 ps and hold +6.1 ps, top setup +29.9 ps and hold +8.2 ps). Run 83 is the
read-back of the release views as released, and run 84 the read-back of the
views of commit ``2bc0998``.

1 Cause
=======

The views are written from the function mode's constraints, which hold the
5% derates of cells and nets. The writer applies them to the setup and hold
arcs (a hold arc of the tile matched a derated timing of its layout to
0.01 ps), but it leaves the clock-to-output arcs, the combinational APB arcs
and the clock tree paths at their nominal delay. Outputs therefore read too
little delay in setup and too much in hold.

The read-back clocked the SoC's side at the reference register's arrival
midway between early and late, scaled by 0.95 and 1.05. At SS that is 273.0
to 301.8 ps for ``clk``, where sign-off launches and captures with the
register's own early and late arrivals of 267.9 and 306.8 ps. The early
arrival of a clock path is shorter than 0.95 of the midway, because its
slews and pin loads are the smaller ones too.

Two smaller causes showed once these were mended. The views were written
from the router's own extraction, which differs from sign-off's by up to
5.8 fF on a net of the top and reads less capacitance on the chains of
repeaters behind the scan inputs. Sign-off also derates the drive of each
input as a wire delay, which the read-back did not.

2 Fix
=====

``scripts/derate_view.py`` scales every delay arc and clock tree path of the
written view by the constraints' derates. The writer gives each delay arc
twice, the early one marked with an always-true ``sdf_cond``, so the early
twin takes 0.95 and the late one 1.05. The script stops when an arc has no
twin, when an early twin's fastest value exceeds its late twin's, or when
the constraints' cell and net derates differ. Pin names, directions and the
cell are unchanged. The view as written stays in ``build/handoff_work``.

The parasitics of both levels are now extracted from the final DEF in
OpenROAD with the platform's rules and via resistances
(``flow/top/handoff_spef.tcl``). They equal sign-off's net for net, and the
top's views are written from them.

``scripts/reference_arrivals.tcl`` measures the early and late arrival at
sign-off's reference register of each clock, mode and corner, on the final
database with sign-off's parasitics and applied constraints. The SoC's
virtual clock takes these as its early and late source latency, and the
budgets carry sign-off's net derates, which derate the drive of each input
and leave the views' arcs alone. The read-back now runs in both modes at SS,
TT and FF, and fails a port that reads more than 1 ps above sign-off. The
three attempts, each on top of the one before, gave the largest excess of
view over sign-off below (function mode).

.. table:: Largest view minus sign-off after each attempt, ps

   ===================================================  ========  =======  ========  =======  ========  =======
   Attempt                                              SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
   ===================================================  ========  =======  ========  =======  ========  =======
   release views and read-back (run 83)                 +13.6     +16.1    +10.7     +11.8    +9.6      +9.0
   1 derated delay arcs, reference register's arrivals  +8.5      +11.0    +6.8      +7.8     +6.5      +5.8
   2 sign-off's extraction                              +0.9      +5.4     +0.5      +5.0     +0.5      +4.0
   3 net derate on the drive of each input (run 84)     +0.3      +3.8     +0.2      +3.9     +0.3      +3.3
   ===================================================  ========  =======  ========  =======  ========  =======

3 Results
=========

From ``make handoff-check`` in run 84:

::

   func  SS setup: worst view slack    68.8 ps (scan_out[1]), 99 ports beside sign-off, view minus sign-off -56.7 to +0.3 ps
   func  SS hold : worst view slack    34.6 ps (apb_wdata[22]), 133 ports beside sign-off, view minus sign-off -39.0 to +3.8 ps
   func  FF hold : worst view slack     7.8 ps (apb_wdata[16]), 133 ports beside sign-off, view minus sign-off -25.5 to +3.3 ps
   FAIL: func TT scan_in[12] min: views 122.0 ps, sign-off 118.1 ps (+3.9 ps)
   FAIL: 72 port checks read more than 1 ps above sign-off

The table gives the range of view minus sign-off over all ports before
(run 83) and after (run 84). The release read-back did not time the shift
mode. In the shift mode the ranges equal those of the function mode, since
both sides move by the same budgets.

.. table:: View minus sign-off, ps

   ======  =====  =================  ================  =================
   Corner  Check  Run 83, func       Run 84, func      Run 84, shift
   ======  =====  =================  ================  =================
   SS      setup  -70.4 to +13.6     -56.7 to +0.3     -56.7 to +0.3
   SS      hold   -20.7 to +16.1     -39.0 to +3.8     -39.0 to +3.8
   TT      setup  -22.1 to +10.7     -31.4 to +0.2     -31.4 to +0.2
   TT      hold   -18.4 to +11.8     -30.6 to +3.9     -30.6 to +3.9
   FF      setup  -16.2 to +9.6      -26.2 to +0.3     -26.2 to +0.3
   FF      hold   -17.0 to +9.0      -25.5 to +3.3     -25.5 to +3.3
   ======  =====  =================  ================  =================

Every setup check is now within 1 ps of sign-off. The views still read more
than 1 ps above sign-off at 36 hold checks of 13 inputs in each mode, listed
below. These inputs have the longest port nets of the macro, 7.5 to 13.8 fF
behind 1.0 to 1.5 kohm from the pin to the first cell, against 0.2 to 3.6 fF
at the other inputs. A Liberty pin is one lumped capacitance, so the SoC's
driver reads more delay into it than into the resistive net in sign-off, and
the data arrives later. At ``scan_in[12]`` at SS the drive reads 21.2 ps
through the views and 16.3 ps in sign-off. The row ``handoff_views_hold`` of
``signoff/pending`` holds them.

.. table:: Hold checks above sign-off by more than 1 ps, both modes, ps

   =================  =====  =====  =====
   Input              SS     TT     FF
   =================  =====  =====  =====
   ``apb_wdata[11]``  +1.1   +1.3   +1.4
   ``scan_in[0]``     +1.3   +1.5   +1.5
   ``scan_in[1]``     --     +1.6   +1.6
   ``scan_in[2]``     +1.1   +1.9   +1.4
   ``scan_in[4]``     --     +1.8   +1.9
   ``scan_in[6]``     --     +1.8   +1.9
   ``scan_in[8]``     +1.6   +1.7   +1.5
   ``scan_in[9]``     +2.7   +2.7   +2.6
   ``scan_in[11]``    +1.5   +1.5   +1.2
   ``scan_in[12]``    +3.8   +3.9   +3.3
   ``scan_in[13]``    +2.3   +3.5   +3.1
   ``scan_in[14]``    +2.3   +2.6   +2.4
   ``scan_in[15]``    +1.1   +1.4   +1.3
   =================  =====  =====  =====

Read with the tile's views and the new parasitics, the top's worst setup
slack at SS in the function mode is 29.8 ps (23.2 ps in release 1.2, against
29.9 ps in sign-off). 15 drivers of the top have neither load nor
parasitics, two more than before, since the new extraction leaves out the
unread inputs ``apb_addr[1:0]``.

``make handoff-check-bad`` passed in run 84. Beside the earlier bad inputs
it reads the SS view as written, without the derate on its delay arcs, and
the read-back refuses it at 55 port checks:

::

   FAIL: func SS apb_rdata[13] max: views 451.0 ps, sign-off 438.1 ps (+12.9 ps)
   refused: view_without_derate

The derating script and the arrival measurement were each run once on bad
inputs in run 84, and stopped as they should:

::

   FAIL: build/handoff/psd_top_slow.lib is derated already
   FAIL: .../nonet.sdc: no early derate on both cells and nets
   FAIL: 1 delay arcs not written once early and once late, first ('apb_ready', 'apb_addr[10]', 'combinational', 'positive_unate')
   FAIL: no port delay with a reference pin in .../noref.sdc

The delivered constraints are written with the new parasitics too, and
now count from ``u_target.sum_high[5][0]`` for ``clk`` and
``u_apb.equalizer_taps[57]`` for ``pclk`` (``g_column[1].metric[20]`` and
``u_apb.equalizer_taps[26]`` in release 1.2). ``make handoff-sdc-equiv``
passed on them in run 84, with the outputs 0.8 to 29.2 ps below sign-off's
slack (1.0 to 30.8 ps in release 1.2).

4 Fourth attempt: port buffers at their pins
============================================

The 13 inputs left over in run 84 had long port nets because their port
buffers sat where the placer had put them, up to 60 um from the pin
(``input118`` of ``scan_in[12]`` at 108.9, 60.8 um, its pin at 103.8, 0 um).
``flow/top/port_cells.tcl`` now moves the port buffer of every scan and APB
input and of ``sector_gate`` to its pin after global placement, as it
already did for the west inputs' cells. The port net is then a stub, and the
long wire is driven from inside the macro, where the views time it as an
arc. Run 85 rebuilt the top with the spare cells of run 80 from placement on
(63 south inputs buffered at their pins), timed it in sign-off
(``--only timing``) and read the views back:

::

   func  SS hold : worst view slack    32.2 ps (apb_wdata[2]), 132 ports beside sign-off, view minus sign-off -42.6 to -0.2 ps
   func  FF hold : worst view slack     5.5 ps (apb_wdata[2]), 132 ports beside sign-off, view minus sign-off -26.3 to -0.1 ps
   PASS: every port meets its budget through the views, and none reads more than 1 ps above sign-off's slack

.. table:: View minus sign-off after the fourth attempt, run 85 (ps)

   ======  =====  =================  =================
   Corner  Check  func               shift
   ======  =====  =================  =================
   SS      setup  -43.3 to +0.4      -43.3 to +0.4
   SS      hold   -42.6 to -0.2      -42.6 to +0.2
   TT      setup  -34.3 to +0.4      -34.3 to +0.4
   TT      hold   -33.4 to -0.2      -33.4 to +0.1
   FF      setup  -26.9 to +0.3      -26.9 to +0.3
   FF      hold   -26.3 to -0.1      -26.3 to +0.1
   ======  =====  =================  =================

Sign-off's timing of the same top gave setup +22.7 ps at SS (inside the
equalizer) and hold +5.6 ps at FF, against +41.3 ps and +7.1 ps in run 80.
The pending row of the 36 hold checks was removed, since nothing fails
under it.

5 Not run
=========

``make handoff-check`` ended with an error on the 36 hold checks of run 84,
and passed in run 85. The tile's own views, which the top was built with,
were not derated, because rewriting them would rebuild the top. Sign-off times them as cells with its
own derates. No whole sign-off or ``make signoff`` ran, and the views were
not tried in an SoC flow.
