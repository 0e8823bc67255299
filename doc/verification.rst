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

Sign-off runs both testbenches in a two-state simulator. The same runs pass in
the four-state simulator with the RTL's assertions (``make fourstate``), where
no output may be unknown once its domain has left reset.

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
   ===========================================  ================================================  ====================================================

3 Mutation results
==================

Sign-off draws mutants over all modules and over the control logic of each
level. A mutant that a proof shows to change no output is replaced, and one
left undecided is a survivor. The results on the shortened pipeline are given
in the table.

.. table:: Mutation results

   =====  =======  ======  ===============  =========
   Level  Draw     Caught  Proved and       Survivors
                           replaced
   =====  =======  ======  ===============  =========
   top    all      29/30   2                1
   top    control  16/20   2                4
   tile   all      29/30   0                1
   tile   control  20/20   0                0
   =====  =======  ======  ===============  =========

4 Survivors
===========

No port or register read can show the mutants that survive. The table gives
each with its reason.

.. table:: Surviving mutants

   =====  ======  ====================================  =============================================================
   Level  Number  Change                                Reason
   =====  ======  ====================================  =============================================================
   top    22      lower gain clamp of a candidate       The clamp tests for a sum below 1 instead of below 0. Only a
                  (``psd_acs``, tile 4) at 1            sum of exactly 0 takes the other arm, and both arms then give
                                                        a gain of 0, so the mutant is equivalent. Its proof does not
                                                        finish in the check's time.
   top    97      clock gate of tile 6 held open        The tile is clocked while ``run`` is low. Its survivors change
                  (``psd_tile``)                        only on pairs flagged live or first, which no idle pair is,
                                                        and the idle pairs in its pipeline reach only words whose
                                                        ``det_valid`` is low, which are zero at the port. Before a
                                                        start, ``run`` comes early enough to load pair ``j0 - 1``,
                                                        the oldest pair that the interpolation of ``j0`` reads.
   top    100,    live flags of tiles 4, 12 and 2 not   A ``clk`` reset shorter than the eight flag stages leaves live
          101,    cleared by a reset (``psd_tile``)     flags behind, and the tile then updates its survivors with the
          104                                           zero pairs that follow. The outputs are zero while
                                                        ``det_valid`` is low, and every ``clk`` reset is followed by a
                                                        configuration copy before the next start, whose load of the
                                                        start values replaces every survivor. No updated value
                                                        reaches a valid word.
   tile   16      bit 0 of the digit 0 square of        The metric keeps bit 4 and up of the sum of both squares. An
                  ``e0`` stuck at 1 (``psd_branch``)    even error squares to 0 or 4 modulo 16 and the other square
                                                        is 0, 1, 4 or 9 modulo 16, so the sum is never 15 modulo 16
                                                        and the added 1 never carries into bit 4. The square feeds
                                                        nothing else, so the mutant is equivalent. Its proof does not
                                                        finish in the check's time.
   =====  ======  ====================================  =============================================================

The copy grant that ignores the hold acknowledge (mutant 31 of the top) is
caught by the run ``reset_clk``. Its third part writes a loop setting from
idle, writes the start gain while the copy holds the registers, and cuts that
write with a ``clk`` reset that ends before the hold acknowledge drops. The
mutant grants a copy on the stale acknowledge and starts a sector with the old
start gain before the held write arrives.
