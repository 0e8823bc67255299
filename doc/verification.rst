=================================
Nooksack-PSD verification
=================================

1 Testbenches
=============

Both levels are checked against the bit-exact reference model. The top's
testbench drives ``psd_top`` at its ports from generated cases of ADC samples,
pin events and APB accesses. It compares every valid word with the model's
words for each first pair that the control may choose, and checks the word
latency, the zero outputs while ``det_valid`` is low, every APB response and
read value, and the wait of every access. The tile's testbench drives one
``psd_tile`` with vectors from the pair model of all 16 states and compares
every output in every cycle. The runs are listed in the test cases document
(Test cases, sections 2 and 3).

Every top run reads ``ID`` after each reset that it applies, of either domain.
The read after the resets at the start of a run is set up in the first
``pclk`` cycle after ``presetn`` rises. A case's read of ``ID`` gives no value.
The testbench holds the fields of ``ID`` (interface specification, section 4)
as ``ID_PART_CODE``, ``ID_LOGIC_REVISION`` and ``ID_METAL_REVISION`` in
``tb/psd_tb.sv`` and compares the data with them, so a metal-only change is
followed by setting ``ID_METAL_REVISION`` to the revision value of the RTL.

Sign-off runs both testbenches in a two-state simulator. The same runs pass in
the four-state simulator with the RTL's assertions (``make fourstate``), where
no output may be unknown once its domain has left reset.

A third testbench, ``tb/psd_handshake_tb.sv`` (``make handshake``, run in CI),
holds the APB block and the control alone and sweeps resets of either domain
across the configuration copy. It places an ``rst_n`` pulse of 2.4 to 16 ns
over the first ``pclk`` cycles after a grant and across a held write (666
cases), one- and two-edge ``pclk`` resets around the take of a request (72
cases) and 100 seeded random cases. In each case it checks that the shadows
hold every completed write at the next sector and at idle, that ``STATUS``
reads nothing pending with the detector idle only when they do, one capture
for each hold, 55 to 108 cycles from a grant to idle, ``STATUS.active`` from
the end of a ``clk`` reset until its copy is over, and the release of a held
write by the fourth ``pclk`` cycle after the ``rst_n`` fall (interface
specification, sections 4 to 6). The log must end in its pass line.

2 Checks and their failing inputs
=================================

The top's testbench holds the figures of the control timing table that are
seen at the ports (specification, section 11) and the outcome of a ``clk``
reset that cuts a held write (interface specification, section 5). Each check
below was seen to fail on the input in the table.

.. table:: Checks and failing inputs

   ===========================================  ================================================  ====================================================
   Check                                        Failing input                                     Message
   ===========================================  ================================================  ====================================================
   word latency of every valid run              RTL with the earlier 29-cycle pipeline            sector 0 latency 29 cycles, expected 28
   write of a case marked held must wait        held write moved before the copy                  write of 01c completes at once, expected to wait
                                                                                                  for a copy
   wait of every access                         hold acknowledge kept three ``pclk`` cycles       write of 010 waits more than 4 cycles
                                                longer
   end of a held write after the ``rst_n``      hold acknowledge kept three ``pclk`` cycles       write of 01c ends 5 cycles after the rst_n fall,
   fall                                         longer                                            expected at most 4
   value that the sector after the cut uses,    copy grant that ignores the hold acknowledge      sector 2 word 0 mismatch, read of 004 returns
   and ``STATUS`` while it runs                 (mutant 31 of the top)                            00000003, expected 00000001
   ``ID`` after every reset of either domain    RTL of release 1.2, whose ``ID`` reads            read of 000 returns 50534401, expected 50534410
                                                0x50534401
   data of every read in a case parses          read of ``ID`` with the data ``qq``               events.txt: cannot read '11.30 read 000 qq 0'
   words after a two-cycle ``clk`` reset and    live flags of tile 12 not cleared by a reset      sector 4 word 9 is bits 3 sample0 52 sample1 59,
   a restart                                    (mutant 101 of the top)                           expected [j0 2231: bits 3 sample0 51 sample1 58]
   held write after a ``clk`` reset with the    RTL before the copy handshake was mended          read of 004 returns 00000000, expected 00000003;
   request in the synchronizer: ``STATUS``      (commit b73e8ae)                                  sector 6 word 0 is bits 1 sample0 0f sample1 13,
   and the next sector's words                                                                    expected [j0 2954: ...]
   restart after a ``clk`` reset just after a   RTL before the copy handshake was mended          sector 7 has 185 words, expected 48 to 165
   grant, at least a whole copy later           (commit b73e8ae)
   ``STATUS.active`` read back to back after a  RTL before the copy handshake was mended          read of 004 returns 00000000, expected 00000001
   ``clk`` reset inside a copy                  (commit b73e8ae)
   words after fourteen two-cycle ``clk``       live flags of one tile kept through a reset, in   each of the 16 runs fails, such as sector 17 word 0
   resets, each followed by a restart           each tile in turn (16 runs)                       is bits 1 sample0 af sample1 d2, expected [j0 5786:
                                                                                                  bits 1 sample0 f6 sample1 03] (tile 13)
   handshake sweep, every case                  RTL before the copy handshake was mended          656 of 838 cases fail, such as "copy after a clk
                                                (commit b73e8ae), the bench without its           reset lasts 53 cycles from grant to idle,
                                                ``pclk_tick`` connections                         expected 55 to 108"
   ===========================================  ================================================  ====================================================

With the cases of commit a36ac22 on the RTL of release 1.2 (commit 997e006),
every one of the 12 top runs failed in the four-state simulator on its ``ID``
reads alone, with one mismatch for each of the 20 reads. On the RTL of release
1.3 (commit 93b2f9c) all 12 pass in both simulators.

3 Release 1.3 bench run
=======================

The release 1.3 bench run checked commit a36ac22 on 2026-12-22 with sign-off's
bench, coverage and mutation checks of the top, on the RTL of release 1.3 and
the testbench and cases of section 1. The run ended as below.

::

   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 555 s
           note: survivor 22 (all): rtl/psd_acs.sv:165: bit 0 of a constant inverted in 'gain_sum < 11'sd0', ...
           note: survivor 97 (control): rtl/psd_tile.sv:60: u_tile_06.run_q stuck at 1 in 'run_q | rst_q', ...
   SIGNOFF PARTIAL psd_top (not signed off): 3 passed; not run: lock, design, gatesim, ...

The coverage of all top runs together is given in the table.

.. table:: Coverage of the release 1.3 bench run

   ========  ==========  =====  ===========
   Measure   Covered     Share  Requirement
   ========  ==========  =====  ===========
   lines     514 of 525  97.9%  90%
   branches  148 of 154  96.1%  90%
   ========  ==========  =====  ===========

The six branches not reached are the default items of the address decode
(``psd_apb.sv``, line 179) and of the sequencer (``psd_control.sv``, line 128),
and four saturation arms (``psd_branch.sv``, line 104, ``psd_farrow.sv``, line
131, and ``psd_target.sv``, lines 94 and 96).

Sign-off draws mutants over all modules and over the control logic of each
level. A mutant that a proof shows to change no output is replaced, and one
left undecided is a survivor. The same checks at commit c4ac4c1, before the
two short ``clk`` resets of ``reset_clk`` were added, gave the figures in the
column before. The draw did not change between the two runs.

.. table:: Mutation results

   =====  =======  =======  =======  ===============  =========
   Level  Draw     Caught   Caught   Proved and       Survivors
                   before   after    replaced         after
   =====  =======  =======  =======  ===============  =========
   top    all      29/30    29/30    2                1
   top    control  16/20    19/20    2                1
   =====  =======  =======  =======  ===============  =========

Before the change, mutants 100, 101 and 104 of the top survived. Each keeps
the live flags of one tile (tiles 4, 12 and 2) through a reset. Every ``clk``
reset of the cases lasted four cycles or more, or fell while the tiles were
idle, so the eight flag stages were flushed or empty. A reset of two cycles in
a sector leaves flags behind, and since the tile's clock is gated until the
restart, they update its survivors after the start load. ``reset_clk`` now
cuts two sectors with such resets and restarts each from the gate held high.
Whether the extra update reaches a word depends on the samples: single resets
at 25 places in a sector caught each of the three mutants at some places and
never all three, and the two places chosen catch all three. A stuck live flag
in another tile may still pass.

The tile's figures (all 29/30 and control 20/20, one survivor) are those of
the shortened pipeline, since the release 1.3 change leaves the tile's RTL
and bench as they were. Gate-level simulation, the whole sign-off of either
level, the equivalence check and a trial of a metal-only change with the
metal revision set to 1 were not part of this bench run.

The release run of release 1.3 (runs 90 and 91, commit 13412f7) then ran
every function check of both levels under the release bars, gate-level
simulation included, and all passed. The top gave the coverage and mutation
figures above (lines 97.9%, branches 96.1%, all 29/30, control 19/20), and
the tile lines 96.1%, branches 93.5%, all 29/30 and control 20/20. The
metal-only trial's bench and rtl checks on the copy at metal revision 1 are
recorded in the trial's run record (runs 94 and 95).

4 Release 1.4 release run
=========================

Release 1.4 changes the tile's gain and branch units (the delay ring and the
narrower B1 registers, detector specification, sections 4.4 and 4.5) and
leaves the testbench, its cases and the model as they were, locked with the
specification's limits. The release run of release 1.4 (runs 134 and 135)
ran every function check of both levels under the release bars, gate-level
simulation included, and all passed. The table gives the figures.

.. table:: Coverage and mutation in the release 1.4 run

   =====  ==========  =============  ===========  ===============
   Level  Lines       Branches       All mutants  Control mutants
   =====  ==========  =============  ===========  ===============
   tile   96.6%       94.0%          30/30        20/20
   top    98.0%       96.2%          28/30        19/20
   =====  ==========  =============  ===========  ===============

Before the RTL changes were committed, the tile and top benches, coverage and
mutation ran on each (tile 8 of 8 and top 16 of 16 bench runs passed). A
scratch comparison of the new branch unit with the old one over 400,000
random and corner vectors gave equal branch values, and three of four faults
planted in the new unit were caught there. The fourth (a carry test of
``> 16`` for ``>= 16`` on the squares' low bits) cannot change a value, since
each square is 0, 1, 4 or 9 modulo 16. That comparison is not part of the
project.

5 Survivors
===========

No port or register read of the top can show the mutants that survive there.
The table gives each with its reason. The numbers are those of the release
1.4 draw.

.. table:: Surviving mutants

   =====  ======  ====================================  =============================================================
   Level  Number  Change                                Reason
   =====  ======  ====================================  =============================================================
   top    1       bit 13 of a ring slot's reset value   A ring slot is read 17 tile clocks after it is written, and
                  set (``psd_gain``, tile 11)           every slot is written in the first 17 clocks after a reset, so
                                                        the reset value reaches the tile's corrected outputs only in
                                                        those clocks. No valid word reads them, and ``det_sample0``
                                                        and ``det_sample1`` are zero while ``det_valid`` is low. The
                                                        tile bench compares ``corrected0`` and ``corrected1`` every
                                                        cycle and catches it (tile, all 30/30).
   top    24      lower gain clamp of a candidate       The clamp tests for a sum below 1 instead of below 0. Only a
                  (``psd_acs``, tile 4) at 1            sum of exactly 0 takes the other arm, and both arms then give
                                                        a gain of 0, so the mutant is equivalent. Its proof does not
                                                        finish in the check's time.
   top    99      clock gate of tile 6 held open        The tile is clocked while ``run`` is low. Its survivors change
                  (``psd_tile``)                        only on pairs flagged live or first, which no idle pair is,
                                                        and the idle pairs in its pipeline reach only words whose
                                                        ``det_valid`` is low, which are zero at the port. Before a
                                                        start, ``run`` comes early enough to load pair ``j0 - 1``,
                                                        the oldest pair that the interpolation of ``j0`` reads.
   =====  ======  ====================================  =============================================================

Release 1.3's survivor 16 of the tile (bit 0 of a square stuck at 1) no
longer exists, since B1 no longer registers the squares' low bits.

The copy grant that ignores the hold acknowledge (mutant 31 of the top) is
caught by the run ``reset_clk``. Its third part writes a loop setting from
idle, writes the start gain while the copy holds the registers, and cuts that
write with a ``clk`` reset that ends before the hold acknowledge drops. The
mutant grants a copy on the stale acknowledge and starts a sector with the old
start gain before the held write arrives.
