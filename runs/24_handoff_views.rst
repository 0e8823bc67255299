=====================================================================
Hand-off constraints that stand alone, and the prerequisite test
=====================================================================

The hand-off SDC of ``psd_top`` was a copy of the committed constraints,
which source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``. An SoC team
has no such file, so the copy could not be read outside this machine. The
hand-off now carries constraints of both modes written from a session of the
router that applies the committed ones to the final layout, and the hand-off
check reads them so that they cannot reach the sign-off installation. The
hand-off carries no SDC of ``psd_tile``, so the tile has none to replace.

Every command ran on a copy of the release build (runs 37 and 38), with
``THREADS=4``. No layout stage ran again: the content sum of every tile and
top stage was unchanged. The hand-off views of both levels were rebuilt,
because their sums name the build folder, and ``make shuffle-report`` was
run once, since the copy held no flat timing (0 of 2,784 nets over budget,
worst margin 14.8 ps, as in run 38).

1 Written constraints
=====================

``make handoff`` writes ``psd_top_func.sdc`` and ``psd_top_shift.sdc`` in one
session for each mode, with the final database, the SS, TT and FF libraries
and the hand-off parasitics of all three corners loaded together. The
committed constraints are read there after the tree is marked built, so that
``at_mean_arrival`` picks the register nearest each clock's mean arrival at
every corner, and ``write_sdc`` then writes them out. A generator adds the
banner, the time and capacitance units, and above each exception and the
case analysis the comment that stands above it in the committed file. It
fails when an exception of the committed file has no comment, or when the
written and the applied exceptions do not match one to one. The writer names
the slow corner's library on each ``set_driving_cell``, which would hold the
drivers at SS in a session of another corner, so the name is taken out.

The table gives the content of the delivered files.

.. table:: Delivered constraints

   =====  ======================  ===============  ================================================  ==============================
   Mode   Clocks                  Port delays      Exceptions                                        Reference registers
   =====  ======================  ===============  ================================================  ==============================
   func   clk 800 ps, pclk 10 ns  156 in, 140 out  2 multicycle, 3 max delay, 3 false hold           ``u_target.level[103]`` (clk),
                                                                                                     ``u_apb.start_phase[9]`` (pclk)
   shift  clk, pclk 10 ns         162 in, 140 out  2 max delay, 2 false hold                         as in func
   =====  ======================  ===============  ================================================  ==============================

Uncertainty (25 ps setup, 8 ps hold), derates (0.95 and 1.05 on cells and
nets), driving cell, load and case analysis are those of the committed files.
Only ``rst_n`` and ``presetn`` carry a delay without a reference register, as
in the committed files.

2 Equivalence
=============

``make handoff-sdc-equiv`` compares the delivered files with the committed
ones and with sign-off's timing of run 38. It first compares the statements
with sign-off's own record of the constraints as read (``effective.sdc`` of
each mode and corner): the clocks, the count of each command, every port
delay by port, clock, side and value, and every exception by its start and
end objects are equal. It then times every port under both constraint sets
on the final layout, once with the hand-off parasitics at the three corners
together, as the files were written, and once one corner a session with
sign-off's parasitics, as sign-off times them.

::

   func: clocks clk 800 ps, pclk 10000 ps; 156 input and 140 output delays; 3 set_false_path -hold,
   3 set_max_delay, 1 set_multicycle_path -hold, 1 set_multicycle_path -setup
                               views, three corners                sign-off parasitics, one corner
   mode  corner check ports    worst deliv. - orig.      worst deliv. - orig.  deliv. - sign-off, outputs
   func  SS     setup   147    24.90   +0.00  +0.00      35.23   -6.04  +0.23               -31.33  -5.20
   func  SS     hold    145    35.95   +0.00  +0.00      35.23   -5.67  +0.23               -30.86  -5.16
   func  TT     setup   147   163.36   +0.00  +0.00     170.27  -10.68  +6.56               -25.57  -4.04
   func  TT     hold    145    18.48   +0.00  +0.00      17.94   -7.01 +10.23               -21.79  -3.08
   func  FF     setup   147   236.83   +0.00  +0.00     241.97   -9.93  +4.07               -22.14  -3.22
   func  FF     hold    145     8.50   +0.00  +0.00       8.31   -4.87  +9.13               -16.98  -1.55
   shift SS     setup   147   434.02   +0.00  +0.00     439.14   -6.04  +0.23               -31.33  -5.20
   shift SS     hold    147    35.95   +0.00  +0.00      35.23   -5.67  +0.23               -30.86  -5.16
   shift TT     setup   147   613.10   +0.00  +0.00     616.35  -10.68  +6.56               -25.57  -4.04
   shift TT     hold    147    18.48   +0.00  +0.00      17.94   -7.01 +10.23               -21.79  -3.08
   shift FF     setup   147   710.68   +0.00  +0.00     712.82   -9.93  +4.07               -22.14  -3.22
   shift FF     hold    147     8.50   +0.00  +0.00       8.31   -4.87  +9.13               -16.98  -1.55
   PASS: the delivered constraints hold sign-off's clocks, port delays and exceptions, every port slack
   is within 0.05 ps of the committed constraints' at the three corners they were written at, and every
   port meets its budget one corner a session on sign-off's parasitics

Where they were written, the delivered and committed constraints give every
port the same slack. One corner a session they do not, because the committed
file then picks a reference register for that corner alone, and sign-off picks
its own on its own parasitics (``u_output.det_valid`` at SS,
``u_equalizer.sample1[0]`` at TT, ``u_equalizer.oldest_sample[4]`` at FF for
``clk``). The data ports move together by the difference of the two
registers' arrival, at most 0.2 ps at SS, 2.1 ps at TT and 2.8 ps at FF. The
scan outputs move by up to 10.7 ps, because the clock path that a port's
register shares with the reference register changes, and with it the
reconvergence credit. For the same reason every output reads 1.6 to 31.3 ps
less slack under the delivered constraints than in sign-off: ``det_valid``
shares the leaf buffer of the ``det_*`` registers, while ``u_target.level[103]``,
behind the target's clock gate in the south strip, shares only the upper
levels of the tree with them. The delivered constraints are
therefore never more optimistic than sign-off at an output. Sign-off gives an
input's slack only through the worst path of each endpoint, so inputs were not
set beside it.

The router's own timing of the committed constraints, with sign-off's
parasitics at SS, gives a worst setup slack of 26.5 ps against sign-off's
26.6 ps, while the hand-off parasitics give 19.9 ps. The 6.7 ps gap that the
integration notes leave open (section 11) is therefore one of the extracted
parasitics, not of the timer. The mean ``clk`` arrival at SS is 315.8 ps with
sign-off's parasitics and 309.2 ps with the hand-off's.

3 Hand-off check
================

``make handoff-check`` reads both delivered files, before any session, with a
scan that refuses ``source`` or ``read_sdc`` of a file outside the hand-off
folder or missing from it, any path outside it, the environment, and Tcl
commands that reach files or other interpreters. The read-back session of
the level then reads each file with ``source`` replaced by one that refuses
any file outside the file's own folder, so a helper that the scan missed
still cannot be reached. The check passes on the rebuilt hand-off, and the
level's timing through the delivered files equals that of the release run
through the committed ones.

.. table:: Level timing in the read-back, committed (run 38) and delivered constraints

   =====  ======  ===================  ===================
   Mode   Corner  Run 38, setup/hold   Delivered, setup/hold
   =====  ======  ===================  ===================
   func   SS      19.9 / 23.7 ps       19.9 / 23.7 ps
   func   TT      --                   163.4 / 13.5 ps
   func   FF      -- / 8.5 ps          236.8 / 8.5 ps
   shift  SS      433.9 / 23.7 ps      434.0 / 23.7 ps
   =====  ======  ===================  ===================

The check was made to fail on the hand-off folder itself, once with a line
``source sdc_helpers.tcl`` put ahead of ``current_design`` in
``psd_top_func.sdc`` (a file the folder lacks), and once with the committed
``psd_top_func.sdc`` in its place. Both stopped the check at the scan, and the
delivered file was then put back:

::

   FAIL: psd_top_func.sdc line 13: source sdc_helpers.tcl (no file .../handoff/sdc_helpers.tcl)
   make: *** [scripts/handoff_check.mk:63: handoff-check] Error 1

   FAIL: psd_top_func.sdc line 22: if {[info exists ::env(PSD_SCAN_ENABLE_FREE)]} { (reads the environment)
   FAIL: psd_top_func.sdc line 43: source /opt/signoff/sdc.tcl (reaches /opt/signoff/sdc.tcl, outside .../nk11-handoff/handoff)
   make: *** [scripts/handoff_check.mk:63: handoff-check] Error 1

``make handoff-check-bad`` keeps both cases and runs the read-back session on
each as well, which refuses them without the scan:

::

   FAIL: psd_top_func.sdc not read: Error: psd_top_func.sdc, 13 source .../sdc_helpers.tcl: outside .../handoff_check_bad/missing
   refused: sdc_missing_read
   FAIL: psd_top_func.sdc not read: Error: psd_top_func.sdc, 43 source /opt/signoff/sdc.tcl: outside .../handoff_check_bad/committed
   refused: sdc_committed_read

The GDS and LEF cases of that target were refused as before.

4 Prerequisites of sign-off
===========================

``make signoff`` now depends on ``make prerequisites``, which looks for the
``signoff`` command, ``$FLOW_HOME`` with the ASAP7 platform and its SS, TT and
FF libraries, Verilator, KLayout, OpenROAD, ``python3`` with NumPy and pytest,
``klayout.db`` in ``$PYTHON_EXE`` (else ``python3``), and the four tools'
commands, whose list stands with the tools. It names every one that is
missing before it fails. On this machine it passes. With ``/usr/local/bin``
replaced on the path by a folder without the equivalence checker and
``verilator``, and with ``python3`` taken from the system's Python, which has
no pytest, both ``make prerequisites`` and ``make signoff`` stopped before the
first stage. They named the equivalence checker's command as missing, and
then:

::

   FAIL: missing Python module pytest for python3
   make: *** [Makefile:273: prerequisites] Error 1

Verilator was still found, in ``/usr/bin``, which holds an older copy. The
README's list of prerequisites now names the KLayout module too.

5 Not checked
=============

The delivered constraints were not read by an SoC flow or by a timer other
than the router. A single file cannot reproduce the reference register that
the committed constraints pick for each corner alone, so its port slacks
differ from sign-off's as section 2 shows. The tile's views carry no SDC. The
whole sign-off was not run again, and no ``signoff run`` was made.
