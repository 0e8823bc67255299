===================================================================
Runs 214 to 218: the loop tables of the detector specification
===================================================================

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
of the 10,000 of a run wrong on the test signal), so ``22ab27c`` set the
range of ``kb`` on the test signal to 0 to 4. Its lower end was not run
again then; run 217 (section 5) found that it fails too. The other rows and
the reference channel's column were not run again in run 214.

4 CI
====

CI (``.ci/run``) passed 15 of 15 from a fresh clone of ``22ab27c``, the
commit of the two cells, with an empty HOME (run 215).

5 Run 217: the ends of the test signal's ranges
===============================================

Run 217 takes the lower end of ``kb`` on the test signal, and then every
other end of the test signal's column, on the reference model at
``b648764``. The signal and the counts are those of section 3 (0.2 sample
late, 1 LSB of noise, sectors of 8,000 pairs from idle with the start values
of section 1, the last 10,000 bits counted), with seeds 1 to 240 at each of
the input gains 0.8 and 1.25, so 480 runs a setting. The seeds draw other
bits and noise than those of run 214.

.. table:: Runs with a wrong bit, by setting

   ==================================  ======================  ======================
   ``LOOP`` (``kg``, ``kb``, ``ka``)    Gain 0.8                Gain 1.25
   ==================================  ======================  ======================
   0x000 (0, 0, 0)                     0 of 240                3 of 240
   0x010 (0, 1, 0)                     0 of 240                0 of 240
   0x020 (0, 2, 0)                     0 of 240                0 of 240
   0x021 (0, 2, 1)                     0 of 240                0 of 240
   0x022 (0, 2, 2)                     0 of 240                0 of 240
   0x030 (0, 3, 0)                     0 of 240                0 of 240
   0x040 (0, 4, 0)                     0 of 240                0 of 240
   0x120 (1, 2, 0)                     0 of 240                0 of 240
   0x220 (2, 2, 0)                     0 of 240                0 of 240
   0x320 (3, 2, 0)                     0 of 240                0 of 240
   ==================================  ======================  ======================

The three runs of ``LOOP`` = 0x000 that failed (seeds 10, 113 and 224) did
not acquire: 4,936, 5,012 and 4,942 of the last 10,000 bits were wrong, and
the corrected samples of the decided path over its last 5,000 pairs stood
at 0.57 to 0.58 of the target's values. In each, the best survivor's phase
reached its end, -4,096, within 94 to 114 pairs and stayed there for the
rest of the sector, and its frequency reached its end, -2,048, within 124 to
162 pairs. In no other run
did the best survivor's phase or frequency stand at an end in the second
half of the sector, and no run stopped on the candidate bound.

``kb`` 0 fails the criterion of the table "Loop shifts that track", so the
range of ``kb`` on the test signal is 1 to 4; the table's other ends on the
test signal hold in these runs. The reference channel's column was not run.
The README no longer repeats the table's figures and names the
specification instead. The script of these runs is not part of the project,
as in run 214.

6 Run 218: CI
=============

CI (``.ci/run``) passed 15 of 15 from a fresh clone of ``5ae5fed``, the
commit of the ``kb`` cell, with an empty HOME (run 218), in 1,017 s.
