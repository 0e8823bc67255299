=========================================================
Run 214: the loop tables of the detector specification
=========================================================

Two figures of the loop tables in section 4.7 of the detector specification
were wrong on the test signal: the settled gain at ``kg`` 3 (noiseless) had
been read from sectors too short for the gain to settle, and ``kb`` 5 had been
judged on one seed at each input gain. Run 214 repeats both on the reference
model of ``model/`` at ``11f2507``. Only the two table cells changed. The RTL,
the tests and the layouts did not.

1 Method
========

The test signal is as section 4.3 of the detector specification gives it:
random bits through the target (12, 8, -4, -2, 0), band-limited by an ideal
low-pass (a sinc over 40 samples each side), sampled at the bit rate at the
stated delay and input gain, with Gaussian noise of the stated sigma, rounded
and clipped to 6 bits. The model runs it with ``EQ0`` = 0x10 and the other
taps 0, ``TARGET0`` = 0xfefc080c, start values 0 and ``START_GAIN`` = 128,
one sector from its first pair. The gain figure is the least-squares ratio of
the corrected samples of the decided path to the target's noiseless values of
the written bits, over the pairs after those skipped. Bit errors count the
decided bits against the written bits over the same pairs. The script of
these runs is not part of the project: the figures are statements of the
specification, not a check, and the method above is all that it does.

2 Settled gain at ``kg`` 3
==========================

``LOOP`` = 0x320 (``ka`` 0, ``kb`` 2, ``kg`` 3), seeds 1 to 6 at each input
gain.

.. table:: Corrected samples over the target's values, ``kg`` 3, by window

   ==================  ================  ================  ================
   Window (pairs)      Gain 0.8          Gain 1.0          Gain 1.25
   ==================  ================  ================  ================
   5,000 to 10,000     1.418 to 1.444    1.467 to 1.477    1.455 to 1.465
   10,000 to 15,000    1.422 to 1.444    1.472 to 1.480    1.457 to 1.466
   15,000 to 20,000    1.431 to 1.439    1.473 to 1.479    1.454 to 1.464
   25,000 to 30,000    1.428 to 1.438    1.465 to 1.478    1.455 to 1.466
   ==================  ================  ================  ================

Noiseless, ideal phase. No bit was wrong in any window. Over all windows
from pair 5,000 on, the ratio lies within 1.418 and 1.480, so the cell now
gives 1.42 to 1.48 and states that the gain settles within 15,000 pairs. The
earlier figures of 1.25 to 1.41 came from sectors of a few thousand pairs.
With 1 LSB of noise and 0.2 sample late (seeds 1 to 3 at gains 0.8 and
1.25), the last 5,000 of 30,000 pairs gave 1.469 to 1.475, and pairs 1,000
to 3,000 gave 1.466 to 1.482. The cell of 1.48 stands.

3 ``kb`` on the test signal
===========================

0.2 sample late, 1 LSB of noise, input gains 0.8 and 1.25, seeds 1 to 72 at
each (144 runs a setting), sectors of 8,000 pairs, the last 10,000 bits
counted.

.. table:: Runs with a wrong bit

   ==================  =====================  ==================================
   ``LOOP``            Runs with a wrong bit  Wrong bits in those runs
   ==================  =====================  ==================================
   0x040 (``kb`` 4)    0 of 144               --
   0x050 (``kb`` 5)    19 of 144              1 in 17 runs, 5 in one, 6 in one
   ==================  =====================  ==================================

``kb`` 5 fails the criterion of the table "Loop shifts that track" (no bit
of the 10,000 of a run wrong on the test signal), so the range of ``kb`` on
the test signal is now 0 to 4. The other rows and the reference channel's
column were not run again.

4 CI
====

CI (``.ci/run``) passed 15 of 15 from a fresh clone of ``22ab27c``, the
commit of the two cells, with an empty HOME (run 215).
