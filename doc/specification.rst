===========================================
Nooksack-PSD detector specification
===========================================

1 Design
========

Nooksack-PSD is a 16-state per-survivor processing (PSP) Viterbi detector for a
disk read channel. It recovers timing and gain on every survivor path, after the
method of *A New Timing Recovery Architecture for Fast Convergence*
(Kovintavewat, Barry, Erden and Kurtas), Sections 2 and 3, at the symbol rate.
The detector takes two 6-bit ADC samples per cycle of ``clk`` (1.25 GHz) and
delivers two decided bits per cycle (2.5 Gb/s), with the two corrected 8-bit
samples of the survivor that decided them.

A shared 10-tap equalizer at the top feeds 16 state tiles. Each tile holds one
state of a trellis on a programmable 5-tap target, run radix-4, so that every
cycle is two trellis steps. A tile interpolates the equalized samples at its
own survivor's phase, applies its own survivor's gain, and forms the branch
metric, timing error and gain error of its four outgoing branches. The top
carries these values to the successor tiles, where a four-way compare-select
picks the survivor and the phase, frequency and gain loops update it. The top
also picks the best state and outputs its decisions.

The sizing parameter ``STEPS_PER_CYCLE`` is 2. This specification describes
that value only. The planned size is the first synthesis at full size: about
11,900 cells a tile and 7,200 of the top's own, about 197,000 in all. The
first estimate was 17,000, 22,000 and 294,000, and no level came near 1.5
times it, so the radix-2 variant is not built.

2 Numbers and notation
======================

Every value is a two's complement integer unless it is called unsigned. A
width is written as in the table below. Arithmetic is exact on integers of
unlimited width, and the following operations alone reduce a result.

* ``a >>> k`` is an arithmetic shift right, which truncates towards minus
  infinity (floor).
* ``sat_n(a)`` clamps ``a`` to the range of an n-bit signed value,
  ``[-2^(n-1), 2^(n-1)-1]``.
* ``usat_n(a)`` clamps ``a`` to ``[0, 2^n-1]``.
* ``mod_n(a)`` keeps the low n bits of ``a`` as an unsigned value.
* ``signed_n(a)`` reads the low n bits of ``a`` as an n-bit signed value.

A bit ``b`` maps to the symbol ``A(b) = 2b - 1``, so a 1 is +1 and a 0 is -1.

Samples are numbered by ``n``. The two samples presented in one cycle form a
pair, numbered ``j``, with samples ``n = 2j`` (``adc_sample0``) and ``n = 2j+1``
(``adc_sample1``). The decided bits ``b(2j)`` and ``b(2j+1)`` of pair ``j``
form word ``j``.

3 Configuration values
======================

The detector uses the configuration values below. Their registers, offsets and
reset values are given in the interface specification (section 4). The values
seen by the datapath are copies in the ``clk`` domain, which change only while
the detector is idle (section 9).

.. table:: Configuration values

   ============  ======  ========  ==================================================
   Value         Bits    Format    Use
   ============  ======  ========  ==================================================
   ``c[i]``      8 x 10  signed    equalizer taps, ``i = 0..9``
   ``h[i]``      8 x 5   signed    target taps, ``i = 0..4``
   ``tau0``      13      signed    start phase, LSB ``2^-12`` of a sample
   ``theta0``    12      signed    start frequency, LSB ``2^-16`` of a sample a cycle
   ``g0``        9       unsigned  start gain, LSB ``2^-7``
   ``ka``        4       unsigned  phase loop shift
   ``kb``        4       unsigned  frequency loop shift
   ``kg``        4       unsigned  gain loop shift
   ============  ======  ========  ==================================================

4 Datapath
==========

4.1 Equalizer
-------------

The ADC samples ``r(n)`` are 6-bit signed. The equalizer output is

``x(n) = sat_8( (sum over i = 0..9 of c[i] * r(n - i)) >>> 4 )``

so a tap value of 16 is a gain of one. The equalizer runs in every cycle that
``clk`` is out of reset, whether or not a sector is active. Samples taken while
the ``clk`` domain is in reset count as zero.

4.2 Expected values
-------------------

A state ``s`` (0 to 15) names the last four decided bits. It is written as two
base-4 digits ``s = 4*u + v``, where ``v`` is the newer digit. A digit ``w`` of
pair ``j`` holds ``b(2j)`` in bit 0 and ``b(2j+1)`` in bit 1. For state ``s``
before pair ``j`` the bits are therefore

``b(2j-4) = u[0], b(2j-3) = u[1], b(2j-2) = v[0], b(2j-1) = v[1]``

and the branch of digit ``c`` (0 to 3) adds ``b(2j) = c[0]`` and
``b(2j+1) = c[1]``. It leads to the successor state ``4*v + c``. The
predecessors of state ``q`` are ``4*a + (q >> 2)`` for ``a = 0..3``, and ``a``
is called the predecessor slot.

The expected values of the branch from state ``s`` with digit ``c`` are

| ``d0(s, c) = sat_8( sum over i = 0..4 of h[i] * A(b(2j - i)) )``
| ``d1(s, c) = sat_8( sum over i = 0..4 of h[i] * A(b(2j + 1 - i)) )``

They depend only on ``s``, ``c`` and the target, and are computed at the top
from the configuration copy.

4.3 Interpolation
-----------------

The phase ``tau`` of a survivor is 13-bit signed and spans ``[-1, 1)``
sample. Its integer part is ``i = tau >>> 12`` (-1 or 0) and its fraction
index is ``u = (tau >> 7) & 31`` (the five bits below the integer part). The
interpolant of sample ``n`` is taken at position ``n + i + u/32``. With
``m = n + i`` and the four equalized samples ``p(-1) = x(m-1)``,
``p(0) = x(m)``, ``p(1) = x(m+1)`` and ``p(2) = x(m+2)``, the tile evaluates a
cubic Farrow structure on the Keys (Catmull-Rom) kernel:

| ``k1 = p(1) - p(-1)``
| ``k2 = 2*p(-1) - 5*p(0) + 4*p(1) - p(2)``
| ``k3 = 3*p(0) - 3*p(1) + p(2) - p(-1)``
| ``v2 = k2 + ((k3 * u) >>> 5)``
| ``v1 = k1 + ((v2 * u) >>> 5)``
| ``v0 = (v1 * u) >>> 5``
| ``y(n) = sat_8( (2*p(0) + v0 + 1) >>> 1 )``

The last step rounds half up and saturates. It is the only rounding in the
design. With ``u = 0`` the interpolant is ``p(0)``. Both samples of a pair are
interpolated with the same phase, so pair ``j`` reads ``x(2j-2)`` to
``x(2j+3)``.

The phase saturates at the ends of its range and never slips a sample, so the
read channel's own timing loop outside the detector must keep the residual
offset within the range that the detector acquires. The figures of the loops
in this section and in section 4.7 come from the reference model on these
signals, with start values 0 and ``START_GAIN`` = 128:

* the test signal, which is random bits through the target (12, 8, -4, -2,
  0), band-limited, sampled at the bit rate and quantized to 6 bits, with the
  identity equalizer (``EQ0`` = 0x10, the other taps 0) and ``TARGET0`` =
  0xfefc080c;
* the reference channel, which is the reference's perpendicular channel at
  ND 2.5 with its media and clock jitter and an SNR of 24 dB, with its 5-tap
  target scaled by 26 (26, 37, 29, 12, 3) and a least-squares equalizer.

The table gives the phase offsets that the detector acquired from
``tau0`` = 0 and ``theta0`` = 0, each without a bit error after acquisition.

.. table:: Acquisition range

   =============================================  ===========  ====  ====================================
   Signal                                         ``LOOP``     Runs  Phase offsets acquired
   =============================================  ===========  ====  ====================================
   test signal, 1 LSB of noise, input gain 0.85   0x020        16    every offset drawn, from -0.42 to
   to 1.15, frequency offset within 2e-5 sample                      +0.40 sample
   a sample
   the reference's Lorentzian channel, ND 2.5,    0x031        16    -0.3 and +0.3 sample
   its 5-tap target scaled by 12, 0.5 LSB of
   noise
   =============================================  ===========  ====  ====================================

4.4 Gain
--------

The gain ``g`` is 9-bit unsigned with 7 fraction bits (128 is a gain of one).
The corrected sample is

``z(n) = sat_8( (y(n) * g) >>> 7 )``

The corrected pair is also delayed by 18 cycles for the output stage (section
6). The delay is a ring of 17 pair registers and an output register. Each ring
register is clocked through its own clock gate only in the cycle that writes
it, and the output register reads the slot that is written in the same cycle,
before the write, so that the ring's registers hold their values instead of
shifting every cycle.

4.5 Branch values
-----------------

For the branch from state ``s`` with digit ``c`` on pair ``j``, with
``z0 = z(2j)``, ``z1 = z(2j+1)``, ``d0 = d0(s, c)`` and ``d1 = d1(s, c)``:

| ``e0 = z0 - d0``, ``e1 = z1 - d1``
| ``bm = min(127, (e0*e0 + e1*e1) >>> 4)`` (branch metric, 7-bit unsigned)
| ``et = sat_10( (z1*d0 - z0*d1) >>> 2 )`` (timing error, 10-bit signed)
| ``eg = sat_8( (e0*d0 + e1*d1) >>> 6 )`` (gain error, 8-bit signed)

B1 registers of each term only the bits above its shift and the carry (or,
for the timing error, the borrow) of the two terms' bits below it, which gives
the sums above exactly. A square of 2,048 or more saturates ``bm``, and that
is exactly an error of magnitude 46 or more, so one flag of both errors stands
for the squares' upper bits. B1 holds 66 bits per branch instead of 96.

The timing error is the Mueller and Muller detector of the reference's
equation (2), formed inside the pair, so that it needs only the source state
and the branch digit. A detector across pairs would need the fifth-oldest bit
of the path, which the tile does not yet hold when the error is formed.

4.6 Compare-select
------------------

Path metrics are 10-bit unsigned and wrap. For state ``q`` on pair ``j``, the
candidate of slot ``a`` is

``cand(a) = pm(p_a) + bm(p_a, q & 3)``, with ``p_a = 4*a + (q >> 2)``

where ``pm(p_a)`` is the path metric of the predecessor after pair ``j-1``.
For slots ``a < b``, slot ``b`` is better than slot ``a`` exactly when
``signed_10(cand(b) - cand(a)) < 0``. The winner is the slot that is better
than every lower slot and not worse than any higher slot, so a tie goes to the
lowest slot.

Every state is reached from every other in two pairs, and ``bm`` is at most
127, so path metrics lie within 254 of each other and two candidates within
381. Both are below 512, so the modulo compare is exact. An assertion in the
RTL and a check in the reference model hold every candidate difference below
512.

4.7 Survivor update
-------------------

The survivor of state ``q`` holds the path metric ``pm`` (10 bits), the phase
``tau`` (13 bits), the frequency ``theta`` (12 bits), the gain ``g`` (9 bits)
and the history ``hist`` (32 bits). With winner slot ``a``, predecessor
``p = p_a`` and the branch values ``et``, ``eg`` of the branch from ``p``
with digit ``q & 3``, the update is

| ``pm'    = mod_10(pm(p) + bm)``
| ``theta' = sat_12(theta(p) + (et >>> kb))``
| ``tau'   = sat_13(tau(p) + (theta(p) >>> 4) + (et >>> ka))``
| ``g'     = usat_9(g(p) - (eg >>> kg))``
| ``hist'  = mod_32(hist(p) * 4 + (q & 3))``

The frequency is added to the phase with its own old value, which keeps the
phase update to one three-input sum. Word ``k`` of a history (``k = 0`` the
newest) is the digit ``(hist >> 2k) & 3``.

The timing and gain errors grow with the square of the signal's level, so the
shifts that suit a channel depend on its level. The table gives the range of
each shift over which the loops track, with the other two shifts at the
values of its last row. Other values are not supported. The ranges were found
with the reference model on the signals of section 4.3, sampled 0.2 sample
late, at input gains of 0.8 and 1.25 with 1 LSB of noise (test signal) and of
0.9 and 1.1 (reference channel). Within them neither the phase nor the
frequency reached an end of its range after acquisition, no bit of the
10,000 of a run was wrong on the test signal, and at most 15 of 4,000 were
wrong on the reference channel. Above a range the loop steps are mostly -1 or
0, so the frequency runs to an end of its range or the gain can only rise,
and below it the steps are too large for the signal's level. With ``kg`` of 7
or more, the 8-bit ``eg`` gives steps of -1 or 0 alone.

.. table:: Loop shifts that track

   ===================  ==============================  ==============================
   Shift                Test signal                     Reference channel
   ===================  ==============================  ==============================
   ``ka``               0 to 2                          1 to 5
   ``kb``               1 to 4                          4 to 7
   ``kg``               0 to 3                          3 to 5
   other two shifts at  ``ka`` 0, ``kb`` 2, ``kg`` 0    ``ka`` 4, ``kb`` 5, ``kg`` 4
                        (``LOOP`` = 0x020)              (``LOOP`` = 0x454)
   ===================  ==============================  ==============================

The shifts floor, so the gain rises for every negative ``eg`` but falls only
for an ``eg`` of ``2^kg`` or more, and it settles above its ideal value by a
factor that grows with ``kg``. The floors of ``et >>> ka`` and ``et >>> kb``
bias the phase and frequency in the same way. The table gives the corrected
samples of the decided path over the target's values, as they settle with
``ka`` and ``kb`` of the table above and each ``kg`` in its range. The
noiseless runs were sampled at the ideal phase with input gains of 0.8, 1.0
and 1.25, and the others as above.

.. table:: Settled gain against the target, by kg

   ======  =======================  =========================  =========================
   ``kg``  Test signal, noiseless   Test signal, 1 LSB noise   Reference channel
   ======  =======================  =========================  =========================
   0       1.06                     1.06                       --
   1       1.10 to 1.13             1.13                       --
   2       1.21 to 1.25             1.24                       --
   3       1.42 to 1.48 (settles    1.48                       1.04
           within 15,000 pairs)
   4       --                       --                         1.08 to 1.09
   5       --                       --                         1.14 to 1.15
   ======  =======================  =========================  =========================

4.8 Read points
---------------

A tile reads its own survivor at three points of its pipeline, and each read
sees the survivor as it stands after some earlier pair. For pair ``j`` the
reads are the ones in the table below. The model names each read point as a
parameter, and a model with one read point moved by a cycle does not match
the RTL.

.. table:: Survivor read points

   =========  ============  ==================================
   Value      Read at       Survivor after pair
   =========  ============  ==================================
   ``tau``    F1            ``j - 7``
   ``g``      G             ``j - 4``
   ``theta``  A             ``j - 1`` (through the update only)
   =========  ============  ==================================

Path metric, phase, frequency and gain in the update of section 4.7 are those
of the predecessor after pair ``j - 1``. Where the pair named in the table lies
before the first pair of the sector, the start values are read.

4.9 Best state and output word
------------------------------

After the update for pair ``j``, the best state is the one with the lowest
path metric under the modulo order of section 4.6, and a tie goes to the
lowest state number. The output word of that cycle is word 13 of the best
state's history, which is the digit of pair ``j - 13``. Its branch left the
state formed by words 15 and 14 of the same history,
``s = 4*word15 + word14``, and the output samples are ``z(2(j-13))`` and
``z(2(j-13)+1)`` as tile ``s`` interpolated and corrected them.

The output therefore pairs the decided bits of one path with the samples that
the same path's own survivor produced. Word 13 is the oldest word whose source
state lies inside the 32-bit history.

5 Sector operation
==================

5.1 Start
---------

The detector starts a sector whenever it is idle, no configuration copy is
pending and the synchronized ``sector_gate`` (section 9) is high. The start
is decided one cycle after the synchronized gate is first seen high, so that
a configuration write that completed in the same ``pclk`` edge as the gate
rise is copied first. The first pair of the sector is the pair at the
west pins in a fixed cycle after that rise, and is called ``j0``. In the pipeline
the survivor registers of every tile are loaded with ``pm = 0``, ``hist = 0``,
``tau = tau0``, ``theta = theta0`` and ``g = g0`` before pair ``j0`` reaches
F1. Updates are held until pair ``j0`` reaches A, and every pair from ``j0``
on updates the survivors.

The equalized samples of pair ``j0 - 1`` are in the tile's window, so the
interpolation of pair ``j0`` reads real samples. Every equalized sample that a
sector reads was formed with that sector's configuration.

5.2 Valid words
---------------

Pairs that enter while the synchronized gate is high and the detector is
running are sector pairs. ``det_valid`` is high exactly for the words of sector
pairs, and every sector pair gives one word. While ``det_valid`` is low,
``det_bits``, ``det_sample0`` and ``det_sample1`` are zero.

5.3 End and drain
-----------------

After the synchronized gate falls, no further pair is a sector pair. The tiles
keep running on the following pairs, whose words are not valid, until the last
sector pair's word has left the east pins. The detector is then idle and the
tile clocks stop. The drain lasts ``DRAIN_CYCLES`` cycles (section 11).

The word of the last sector pair ``L`` is word 13 after the update of pair
``L + 13``, so the pairs ``j0`` to ``L + 13`` carry ``sample_live`` and update
the survivors, and no later pair does. The last of them leaves the tile's
pipeline well before the tile clocks stop, so no live pair is held over to the
next sector.

A word depends only on the pairs up to 14 after its own, because the
interpolation of the pair 13 after it reads a sample of the next pair. The
words of the sector therefore do not depend on when the drain ends.

6 Pipeline
==========

The table gives the registers that pair ``j`` passes, counted from the cycle in
which it is at the west pins (cycle 0). The interpolation of pair ``j`` needs
pair ``j + 1``, so F1 of pair ``j`` is formed while pair ``j + 1`` is in D.

.. table:: Pipeline of pair j

   =====  =======  =====================================================
   Cycle  Stage    Register contents
   =====  =======  =====================================================
   1      I        ADC samples, at the west edge, and the carry-save sum
                   of the older pairs' equalizer products
   2      E        equalized samples, saturated
   3      D        tile sample register, after the distribution wire
   5      F1       window selected by ``i``, Farrow terms ``k1 k2 k3``,
                   ``u`` and ``p(0)``
   6      F2       ``v2``, ``v1``, ``u`` and ``p(0)``
   7      F3       interpolants ``y``, rounded and saturated
   8      G        corrected samples ``z``
   9      B1       squares and error products per branch, above their
                   shifts, with the carries of the bits below
   10     B2       in the successor: ``bm``, ``et``, ``eg`` of each slot and
                   the six pairwise branch-metric differences
   11     A        survivor registers after the update for pair ``j``
   24     --       pair ``j`` is word 13 of every history
   25     P0       each tile's path metric and words 15 to 13, beside the tile
   26     P1       best of each column of tiles, at the south of the array
   27     P2       best state, its word 13 and its source state; the 16
                   tiles' corrected pairs, at the east strip (S)
   28     O        output registers at the east edge
   =====  =======  =====================================================

The equalizer output ``x(n)`` sums ten products, of which only those of the
newest pair's samples arrive with pair ``j``. The products of the older pairs
are summed in carry-save form in the cycle before, while pair ``j`` is on the
pins, so that E adds one product (``x(2j)``) or two (``x(2j+1)``) to
that sum, completes it with a 17-bit carry-propagate add and saturates. The sums are exact in 17 bits, so the order of summation does not
change ``x(n)``.

Between B1 and B2 the source tile sums and saturates the branch values and the
top carries them to the successor in the same cycle. The survivor's phase and
gain correction for pair ``j`` is in the survivor registers in cycle 11. The
oldest sample that the interpolation of pair ``j`` reads belongs to pair
``j - 1`` at either end of the phase range (section 4.3), and pair ``j - 1``
was at the pins in cycle -1, so the correction lands at most 12 cycles after
every sample that it reads, which meets the limit of 12 cycles. The word of
pair ``j`` is at the east pins in cycle 28, within the limit of 40 cycles.
Each tile delays its corrected samples by 18 cycles after G, so that the top
registers them at the east strip at the end of cycle 26. The stages P0 and S
carry the tiles' values across the array in a cycle of their own, so that no
pick or output path includes a wire of more than one column's height or the
array's width.

7 Trellis wiring and tile map
=============================

Tile ``s`` sends its survivor to the four successors ``4*(s & 3) + c`` and its
branch values of digit ``c`` to successor ``4*(s & 3) + c``. Slot ``a`` of tile
``q`` receives tile ``4*a + (q >> 2)``. The buses are listed in the table.

.. table:: Shuffle buses

   ===========  ====  =========================================================
   Bus          Nets  Contents
   ===========  ====  =========================================================
   survivor     74    ``pm[9:0]``, ``tau[12:0]``, ``theta[11:0]``, ``g[8:0]``,
                      ``hist[29:0]``
   branch       25    ``bm[6:0]``, ``et[9:0]``, ``eg[7:0]``
   ===========  ====  =========================================================

The tiles stand in a 4 by 4 array. The table lists rows from north to south and
columns from west to east. No branch spans more than two columns.

.. table:: Tile map

   =========  ========  ========  ========  ========
   Row        Column 0  Column 1  Column 2  Column 3
   =========  ========  ========  ========  ========
   3 (north)  15        13        7         5
   2          14        9         3         4
   1          11        12        6         1
   0 (south)  10        8         2         0
   =========  ========  ========  ========  ========

8 Tile interface
================

The tile ``psd_tile`` has the ports below. Its clock is ``clk`` and its
registers are reset synchronously by ``rst``. A cycle number in the table is
that of section 6 for the pair that the port carries.

.. table:: Tile ports

   ==========================  =====  ===  ==========================================================
   Port                        Bits   Dir  Function
   ==========================  =====  ===  ==========================================================
   ``clk``                     1      in   core clock
   ``state_digit``             2      in   ``q & 3`` of the tile's state, tied at the top
   ``rst``                     1      in   synchronous reset, active high, registered in the tile
   ``run``                     1      in   tile clock enable, registered in the tile
   ``scan_en``                 1      in   scan enable, and test enable of the clock gates
   ``scan_in``                 2      in   scan chain inputs
   ``scan_out``                2      out  scan chain outputs
   ``sample0``, ``sample1``    8, 8   in   equalized pair, cycle 2
   ``sample_live``             1      in   pair is one that updates the survivors, cycle 2
   ``sample_first``            1      in   pair is the first of the sector, cycle 2
   ``expected``                64     in   ``d0``, ``d1`` of the four branches, static
   ``start_phase``             13     in   ``tau0``, static
   ``start_freq``              12     in   ``theta0``, static
   ``start_gain``              9      in   ``g0``, static
   ``loop_shift``              12     in   ``ka[3:0]``, ``kb[7:4]``, ``kg[11:8]``, static
   ``pred_survivor_0`` to _3   74 x4  in   survivor bus of slots 0 to 3, read in cycle 10
   ``pred_branch_0`` to _3     25 x4  in   branch bus of slots 0 to 3, cycle 9
   ``survivor``                74     out  own survivor bus, from the survivor registers
   ``branch_0`` to ``_3``      25 x4  out  branch bus of digit 0 to 3, cycle 9
   ``history_tail``            2      out  ``hist[31:30]``, from the survivor registers
   ``corrected0``, ``_1``      8, 8   out  delayed corrected pair, cycle 26
   ==========================  =====  ===  ==========================================================

The survivor bus holds ``pm`` in bits [9:0], ``tau`` in [22:10], ``theta`` in
[34:23], ``g`` in [43:35] and ``hist[29:0]`` in [73:44]. The branch bus holds
``bm`` in bits [6:0], ``et`` in [16:7] and ``eg`` in [24:17].

The tile registers ``rst`` and ``run`` on the free clock. When ``run`` is high
at the port in cycle ``t``, the tile's other registers take new values at the
end of cycle ``t + 1``, and otherwise they hold. ``rst`` acts the same way and
also opens the clock gate. While ``rst`` is high, every register of the tile is
cleared. The survivor registers are loaded with the start values at the end of
cycle 3 of the pair that carries ``sample_first``, and take the update of a pair
at the end of its cycle 10 when the pair carries ``sample_live``. Where both
fall in one cycle, the start load is taken. A reset clears every register, so
after it the pipeline holds pairs of zero samples: the branch buses are zero in
the cycle after the reset and then carry the branch values of a pair of zero
samples, and every other output is zero, until the first pair reaches it.

The field ``expected`` holds ``d0(s, c)`` in bits ``[16c+7:16c]`` and
``d1(s, c)`` in bits ``[16c+15:16c+8]``. Static inputs change only while
``run`` is low.

9 Clocks, resets and configuration copy
=======================================

9.1 Clocks
----------

``clk`` (0.8 ns) clocks the datapath, the tiles and the core-side control.
``pclk`` (10 ns) clocks the APB registers and the ``sector_gate`` input
register. The two are asynchronous. Every crossing passes a two-stage
synchronizer (``psd_sync``) or is data held stable under a synchronized
handshake.

9.2 Resets
----------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is
synchronized into its own domain by two flip-flops and applied synchronously,
so the domain is in reset from the second rising edge after the pin falls to
the second rising edge after it rises. Every clock gate is open during its
domain's reset, so that the reset reaches every register.

A reset of the ``clk`` domain alone stops any sector at once. The outputs go
to zero and ``det_valid`` low, the tiles and the pipeline clear, and the
configuration copies take their reset values. After the reset the ``clk``
domain copies the configuration before it accepts a sector, so the copies
again equal the APB registers. A request and acknowledge from before the reset
can still be in flight in ``pclk``, so this copy is granted only once the
``clk`` domain has seen four ``pclk`` edges after the reset ended and the hold
acknowledge low. Only edges outside a ``pclk`` reset count. The detector is
active from the reset until this copy is over, and a sector gate that is high
when it ends starts a sector (section 11).

A reset of the ``pclk`` domain alone returns the APB registers to their reset
values, lowers the registered ``sector_gate``, and holds the pending flag set
until it ends. A running sector therefore ends and drains as after a gate
fall, and the reset values are copied at the next idle time. The hold
acknowledge follows the copy request during the reset as at any other time,
so a copy under way completes, and the copy of the reset values follows it.

9.3 Sector gate
---------------

``sector_gate`` is registered on ``pclk`` at the pin and passes a two-stage
synchronizer into ``clk``. From the pin to the synchronized gate takes one
``pclk`` edge and two to three ``clk`` edges, and the first sector pair follows
a fixed number of cycles later (section 11). The sector starts only from idle,
and only when no configuration copy is pending.

9.4 Configuration copy
----------------------

Configuration values are written on APB into ``pclk`` registers and copied
into ``clk`` shadows only while the detector is idle. A write to any
configuration register sets a pending flag in ``pclk``. The flag is
synchronized into ``clk``. When the ``clk`` control is idle and sees the flag,
it grants a copy, before any waiting sector start. The copy is a four-phase
handshake:

#. ``clk`` raises the copy request, which is synchronized into ``pclk``.
#. ``pclk`` clears the pending flag, holds further configuration writes
   (``apb_ready`` low) and raises the hold acknowledge, which is synchronized
   into ``clk``.
#. ``clk`` captures every configuration register into the shadows in one
   cycle and drops the request.
#. ``pclk`` sees the request drop, releases the held writes and drops the
   acknowledge. ``clk`` sees the acknowledge drop and is idle again.

A configuration write therefore waits only between steps 2 and 4. A write
while a sector runs completes at once and takes effect at the next sector. A
request is never granted while a sector runs or drains. Each rise of the
request is answered by one hold and one clear of the pending flag, so a
write that completes after the capture leaves the flag set for the next copy.
The detector counts as active from the grant until ``clk`` has seen the
acknowledge drop, and after a ``clk`` reset from the reset on (section 9.2).

10 Floorplan, power and clocking
================================

10.1 Outline
------------

Release 1.5 is a derivative of release 1.4 with a smaller outline. The tile is
sized for the netlist of release 1.4 and the array, strips and die follow from
it by the rules below; the function, the tile map, the macro's pin list and its
sides stay as they were. The figures of release 1.4 are listed beside.

The tile's core is sized so that its cells and tap cells, as they stand after
the scan swap and the tap insertion (the release 1.4 netlist: 1,495.1 um2 of
cells and 12.5 um2 of taps on 142 rows of the old core, 1,507.6 um2), fill 68%
of the full core. The same measure, taken by the row script after the supply
grid, is the floorplan's check: the flow stops if it is off 68% by more than
one point, and the release aims within half a point. Every row is kept.

At 1.5:1 the die is limited by its width: a tile of the old width with fewer
rows only deepens the south strip (a full-width tile of 135 rows gives a die of
341.98 x 228.15 um, 78,023 um2). The tile is therefore made narrower at about
the old core's height: 1,106 sites by 137 rows, a core of 59.724 x 36.990 um
(2,209.2 um2, 68.2%) within the 0.54 um margin.

The tile pitch is the tile plus a channel of 11.5 um, rounded down to the
48 nm track grid of M4 and M5, so that placing the tiles on the top's tracks
moves every column and every unmirrored row by the same amount and the
pitches of section 10.3 divide the tile pitch exactly. The strips keep the
widths of release 1.4's rules (west 22.0, east 13.0, south 14.0 um; see
below), and the die is stretched to 1.5:1 as before.

.. table:: Outline and array

   ============================  =================================  ===================================
   Item                          Release 1.5                        Release 1.4
   ============================  =================================  ===================================
   tile ``psd_tile``             60.804 x 38.070 um (2,314.8 um2)   61.884 x 39.420 um (2,439.5 um2)
   tile core, rows               59.724 x 36.990 um, 137 rows       60.804 x 38.340 um, 142 rows
                                 (all kept)                         (136 kept)
   start utilization             68.2%                              67.5% of the kept rows
   tile pitch                    72.288 x 49.536 um                 73.344 x 50.736 to 50.784 um
   channels between tiles        11.484 and 11.466 um               11.41 to 11.46 um
   west, east and south strips   22.75, 13.44 and 14.00 um          about 24.5, 14.5 and 14.0 um
   die ``psd_top``               339.012 x 225.990 um (76,613 um2)  345.870 x 230.580 um (79,751 um2)
   ============================  =================================  ===================================

The die figures are those of the geometry rules before the tiles are put on
the tracks; the floorplan prints the placed pitches and channels, and no
channel may exceed 12 um.

The strips are sized by what crosses them, not by their cells: in release 1.4
the top's own cells filled about 2% of the west and east strips and 10% of the
south strip (136, 66 and 483 um2 of the 2,168 um2 of top cells, the rest in
the channels). The west strip carries the 16 sample wires and the tap shadows'
wires of the equalizer north and south to the rows' channels and the 14 pins
of its edge. The east strip carries the four column results and the corrected
pairs to the output registers and 19 pins. The south strip holds the APB
block, the configuration shadows and the expected values, whose 110 static
nets a column fan out along it to the four vertical channels, and the 119
pins of the APB and scan groups. Their widths stay at the rules' minimum, which the aspect
ratio then sets: the die is 1.5:1 with the west and east strips at 22.75 and
13.44 um and the south strip at its 14.0 um. Rounding the vertical pitch to
the track grid rather than the row grid keeps the horizontal channels at
11.47 um (11.34 um on the row grid), where the shuffle needs their tracks, for
554 um2 more die (76,059 um2 on the row grid).

The tiles stand by the map of section 7. The tiles of row 0 are mirrored north
to south, so that their survivor pins use the south channel, and every other
tile is placed R0. The tile's pins have the fixed places of the pin plan in
section 10.2, from which the direction of each bus follows. The west strip
holds the input register, the equalizer and the reset synchronizer of
``clk``, the east strip the final pick and the output registers, and the south
strip the APB registers, the synchronizers of ``pclk``, the configuration
shadows and the expected values. The first pick stage of each column sits in
the channel at its south end, and the P0 registers beside their tiles. The
channels hold repeaters and these stages only. Global placement keeps the
top's own logic out of the horizontal channels over columns 1 and 2 between
rows 0 and 2, and out of the middle channel beside rows 1 and 2, where the
shuffle fills the routing.

10.2 Pins and layers
--------------------

The tile's survivor output and predecessor survivor inputs are on its north
edge, its branch outputs and predecessor branch inputs on its south edge (all
on M5), its samples, flags and static inputs on the west edge, and its
corrected pair, history tail and scan on the east edge (on M4). Tiles route
their signals on M2 to M5 and carry their supply pins on M6, where they have
no other shape. The top routes signals on M2 to M7, and over the tiles on M6,
between the tiles' supply straps, and on M7. M6 is the only layer on which
the top can run a wire east to west over a tile (M7 runs north to south and
M8 carries the supply mesh), so every connection between tile columns would
otherwise have to cross the array in the horizontal channels; with the tiles'
M6 shut, those channels overflowed the top's global route.

Every pin of the tile has a fixed place from the tile's floorplan on, by the
plan below, so that the tile's abstract is the same in every build. The pins
are 0.024 um wide and 0.084 um deep, on their layer's tracks (48 nm on M4 and
M5), two tracks (0.096 um) apart on the north and south edges and four
tracks (0.192 um) apart on the west and east edges. A place below is the
centre of the pin nearest to it on a track, in um from the tile's south-west
corner in R0; a group runs from its first to its last bit in the direction
given. A dash keeps one slot free.

The order follows the shuffle's data flow (section 7). Slot ``a`` of every
tile receives tile ``4*a + (q >> 2)``, so slots 0 and 1 come from the column
east of the one that sends slots 2 and 3 (columns 3 and 1 for the tiles of
columns 2 and 3, columns 2 and 0 for those of columns 0 and 1). The same holds
for the branch buses: ``branch_0`` and ``branch_1`` go to the successor pair's
east column and ``branch_2`` and ``branch_3`` to its west column. Slots and
digits 2 and 3 therefore lie toward the tile's west end and 0 and 1 toward its
east end in every column, and since the tile is placed R0 in every column (MX
in row 0, which keeps the east-west order) the plan holds for all 16 tiles.
One master cannot face every tile's successors with its survivor output:
column 0 sends to columns 0 and 1 and column 1 to columns 2 and 3, both
eastward, while column 2 sends to columns 0 and 1 and column 3 to columns 2
and 3, both westward. The survivor output is therefore
centred on its edge, so that no tile sends it more than half a tile the wrong
way; in release 1.4 every output lay toward the east end and the tiles of
columns 2 and 3 sent theirs some 60 um the wrong way. A change of orientation
was weighed and left: mirroring columns 2 and 3 east to west turns their
outputs west but their slot inputs away from their senders.

The top's M9 pairs cross each tile at 12.33, 30.40 and 48.47 um from its west
edge (section 10.3), and their via stacks to the tile's M6 straps leave one to
three M7 tracks in the global route's cells beneath. The survivor and branch
input groups keep at least 2.5 um from the centre of each pair (outside 9.83
to 14.83, 27.90 to 32.90 and 45.97 to 50.97 um); the survivor output, which
leaves into the channel and needs no M7 over the tile, stands under the middle
pair. Within each group the bits run so that the path metric, the bits that
the compare needs first, lie toward the tile's middle.

.. table:: Tile pin plan (R0; release 1.5)

   =====  =====  ======================================================  ===========  ==============
   Edge   Layer  Group, in order along the edge                          From (um)    Direction
   =====  =====  ======================================================  ===========  ==============
   north  M5     ``pred_survivor_3[73:0]``                               2.692        west to east
   north  M5     ``pred_survivor_2[73:0]``                               19.492       west to east
   north  M5     ``survivor[0:73]``, centred on the tile's middle        26.898       west to east
   north  M5     ``pred_survivor_1[0:73]``                               34.300       west to east
   north  M5     ``pred_survivor_0[0:73]``                               51.100       west to east
   south  M5     ``branch_3[0:24]``, ``pred_branch_3[0:24]``             4.700,       west to east
                                                                         7.300
   south  M5     ``branch_2[0:24]``, ``pred_branch_2[0:24]``             22.800,      west to east
                                                                         25.400
   south  M5     ``pred_branch_1[0:24]``, ``branch_1[0:24]``             33.000,      west to east
                                                                         35.600
   south  M5     ``pred_branch_0[0:24]``, ``branch_0[0:24]``             51.100,      west to east
                                                                         53.700
   west   M4     ``expected[0:31]``, ``start_phase[0:12]``,              centred on   south to north
                 ``start_freq[0:11]``, ``sample0[0:7]``,                 the edge
                 ``sample_live``, ``sample_first``, -, ``rst``, -,       (19.035)
                 ``clk``, -, ``run``, -, ``sample1[0:7]``,
                 ``state_digit[0:1]``, ``start_gain[0:8]``,
                 ``loop_shift[0:11]``, ``expected[32:63]``
   east   M4     ``scan_in[1]``, ``scan_out[1]``, -,                     centred on   south to north
                 ``corrected0[0:7]``, ``corrected1[0:7]``,               the edge
                 ``history_tail[0:1]``, -,
                 ``scan_en``, ``scan_out[0]``, ``scan_in[0]``
   =====  =====  ======================================================  ===========  ==============

The samples, flags, reset, run and ``clk`` stand in the middle of the west
edge, where the tile's clock root and sample registers are equally far from
every part of the tile, and the static inputs, whose share inside the tile is
575 ps, on both sides of them. The scan chain of the north half starts and
ends at the north end of the east group and that of the south half at its
south end, since each chain runs in bands from and back to the east edge.

The tile's abstract is compared with this plan in every build: a check of
the project's own reads the tile's LEF and compares every signal pin's edge,
layer and place with the pin table in the integration notes, which is written
from the plan.

Every pin of the top has a fixed place from the floorplan on, so that no
later stage moves it and the macro's LEF stays the same from one layout to
the next. The pins are 0.024 um wide and 0.084 um deep, on M4 on the west and
east edges and on M5 on the south edge, on the layer's tracks and four
tracks (0.192 um) apart, which leaves room for a shield wire between any two
pins. Each group is centred on a point of the floorplan, as the table below
gives, with its buses in bit order from the lowest bit, counted from the
south on the west and east edges and from the west on the south edge.

.. table:: Pin groups of the top

   ======  =====================================  ==========================================
   Edge    Group, in order                        Centre
   ======  =====================================  ==========================================
   west    ``adc_sample0``, ``rst_n``, ``clk``,   channel between tile rows 0 and 1
           ``adc_sample1``                        (y = 70.3 um)
   east    ``det_valid``, ``det_bits``,           channel between tile rows 0 and 1
           ``det_sample0``, ``det_sample1``
   south   ``apb_rdata``, ``apb_ready``,          middle of tile column 0 (x = 65.7 um)
           ``apb_slverr``, ``presetn``,
           ``pclk``, ``apb_sel``,
           ``apb_enable``, ``apb_write``,
           ``apb_addr``, ``apb_wdata``,
           ``sector_gate``
   south   ``scan_en``, ``scan_in``,              channel between tile columns 0 and 1
           ``scan_out``                           (x = 101.9 um)
   ======  =====================================  ==========================================

The equalizer, and with it the input register, sits at the height of the
channel between rows 0 and 1. The equalized samples reach the tiles of the
lower two rows along that channel and those of the upper two rows through the
west channel, so the channel between rows 1 and 2, which the shuffle crosses,
carries none of them. ``clk`` enters between the two sample buses, where the
root of the top's tree and the input register lie, with a free slot on each
side, and ``rst_n`` enters beside it so that the asynchronous wire to the
reset synchronizer stays short. The output registers face the east group at
the same height as the final pick. The APB block sits at the west end of the
south strip, between the equalizer's tap shadows in the west strip and the
expected values in the middle of the south strip, and its pins are centred
under it with ``pclk`` in the middle of the bus. ``apb_addr[1:0]`` are not
connected, since the register map is word-addressed, and keep their places in
the bus. Twelve of the seventeen scan chains start inside a tile away from
every edge, and shift runs at 100 MHz, where no wire length counts, so the
scan ports form one ordered group under the channel between columns 0 and 1,
which the scan pins of the tiles in column 0 face. Those of column 1 face the
middle channel, one tile pitch further east.

The cells between a west or east pin and its port register, and the register,
are moved to that pin after global placement, so that the port timing does
not depend on where the placer puts the rest of the equalizer or the output
stage. The south group's budget of 4.5 ns needs no such placement.

10.3 Power
----------

The tile's grid runs on M1 to M6 with its supply pins on M6. The top's mesh
runs on M8 and M9 (1.6 um straps in VDD and VSS pairs) and reaches the tiles'
M6 straps through via stacks from M9 on small M7 and M8 landing pads, because
the M8 straps and the tiles' M6 straps both run east-west. Every pitch of the
top's grid divides the tile pitch, so each channel holds the same grid: two
M5 straps of each net in every vertical channel (0.216 um straps, 1.884 and
2.7 um apart, centred in the channel), an M8 pair in the middle of every
horizontal channel (one third of the tile pitch: 16.512 um, 16.912 um in
release 1.4), and an M9 pair in the middle of every vertical channel and three
over every tile, one at its middle (a quarter of the tile pitch: 18.072 um,
18.336 um in release 1.4). The grid script takes the pitches and the channels'
middles from the placed tiles, so that they follow the floorplan. The second
M5 strap of each net keeps every rail in a vertical channel within about
3.5 um of a strap of its net, since a large clock buffer 5 um from a single
strap took the top's drop past its share. It repeats at the tile pitch and
stands in the vertical channels alone, because its stacks to the rails cut
the horizontal tracks that the shuffle needs. The horizontal channels and the
strips hold one M5 pair every eighth of the tile pitch (9.036 um, 9.168 um in
release 1.4). The static drop limit of 3% per
rail is shared as 2% for the tile and 1% for the top.

The M6 and M7 landing pads of every via stack are at most 640 nm wide across
their layer's direction, the kit's limit for these layers, and the cuts of a
stack are at least 45 nm apart on V6 and V7.

Each stack from an M9 strap to a tile's M6 strap cuts the M7 tracks under it
over the tile, and the global route of release 1.4 overflowed mostly on M7
under the M9 pairs (15 of 21 edges in run 69). The number of cut columns in
these stacks is the lever for those tracks: release 1.4 used six columns of
square cuts (18 cuts each on V6 and V7, a 602 nm M7 pad). Fewer columns are
taken where the global route shows the overflow there and the top's drop
stays within its 1% share.

10.4 Clocking
-------------

``clk`` enters on the west edge and ``pclk`` on the south edge. Each tile
builds its own tree of LVT buffers (about 140 ps of mean insertion at SS,
160 ps to the latest register). The top's tree for
``clk`` drives the 16 tile clock pins and the top's own registers, balanced so
that the tiles' recursion registers stay within 120 ps of each other and the
port registers near the mean arrival, from which the port budgets count.
``pclk`` has a tree of its own. Clock gates are ICG cells behind
``psd_clock_gate``: one for each tile's datapath, one for each of the 17
slots of each tile's delay ring (section 4.4), and one for each group of
configuration shadows and expected values.

10.5 Spare cells
----------------

Both levels carry clusters of spare cells for metal-only changes. A cluster
holds the cells below in one row, abutting, and its cells are named
``spare_<cluster>_<cell>``. All are LVT. The library has no 2:1 mux, so a
cluster's AO22 with one of its inverters serves as one. Every input is tied
to the cluster's own tie cells and every output is open. The flip-flops are
clocked by ``clk``, so that the tree balances them, and join no scan chain.

.. table:: Cells of one cluster

   ====================  ============  =====  ========
   Cell                  Library cell  Count  Inputs
   ====================  ============  =====  ========
   ``nand2``             NAND2x1       1      tie-low
   ``and2``              AND2x2        1      tie-low
   ``nand3``             NAND3x1       1      tie-low
   ``and3``              AND3x1        1      tie-low
   ``mux``               AO22x1        1      tie-low
   ``xor2``              XOR2x1        1      tie-low
   ``flop0``, ``flop1``  SDFHx1        2      tie-low
   ``inv3``              INVx3         1      tie-high
   ``inv6``              INVx6         1      tie-high
   ``buf4``              BUFx4         1      tie-high
   ``buf8``              BUFx8         1      tie-high
   ``nor2``              NOR2x1        1      tie-high
   ``or2``               OR2x2         1      tie-high
   ``nor3``              NOR3x1        1      tie-high
   ``or3``               OR3x1         1      tie-high
   ``tielo``             TIELOx1       1      none
   ``tiehi``             TIEHIx1       1      none
   ====================  ============  =====  ========

A cluster is 18 cells and 9.0 um long. The tile holds 8 clusters (144 cells,
about 1% of its placed cells), one at the centre of each field of a grid of
four columns and two rows over its core. The top holds 10 clusters (180
cells): one beside each of the equalizer, the expected values (target), the
first pick stage, the output stage and the APB block, each
at the centre of the box around that unit's registers, and one at each of
five channel crossings, those of the channel between rows 0 and 1 with the three vertical
channels between the columns and those of the channel between rows 2 and 3
with the middle and the east channel. These channels carry the shuffle's repeaters. The
crossings of the channel between rows 1 and 2 are left free, since the top's
global route is tightest there.

Every register of the tile lies within 13 um of the centre of a cluster (a
field of 14.9 x 18.5 um in release 1.5 has its corners 11.9 um from its
centre; 15.2 x 19.2 um and 12.2 um in release 1.4), and every
register of the top within 70 um, less than one tile pitch. The clusters are
created after global placement and scan stitching, fixed in place, and held
from resizing and removal, all but the flip-flops, which the tree builder
must be free to connect.

The four bits of the metal revision in the ID register come from a pair of
tie cells each (``u_apb.u_revision.g_bit[i].u_high`` and ``u_low``), one of
which drives the bit. The eight cells stand in one row in the south strip
beside the APB registers, each pair abutting, fixed and held, so that a
change of metal alone moves a bit from one cell to the other.

10.6 Power
----------

The macro's power is judged on the bench's sustained workload at TT, with
each tile counted at the figure of its own run (the tile bench's run
``test=basic``), and must not exceed 130.0 mW, 10% below release 1.3's
144.5 mW. In release 1.3 the 16 tiles drew 131.7 mW and the top's own cells
12.8 mW. The clock network took 27.5% of the macro, two thirds of it in the
flip-flops' own clock pins, the tiles' loop errors 24.5% and the Farrow
interpolators 12.2%. Leakage was 0.4%, so a change of threshold saves mainly
the small difference in the cells' internal power.

The levers below were each judged after the clock tree or on the routed
layout with sign-off's power on the same activity, in the order given. The
saving is that of the macro, from the tile's figure times 16.

.. table:: Power recovery plan and results

   ================================  ===============================  ==========  ==========================================
   Lever                             Share addressed                  Saving      Cost
   ================================  ===============================  ==========  ==========================================
   gated ring for the 18-cycle       gain unit's delay, 0.67 mW a     4.3 mW      17 clock gates, 17 slot registers and a
   delay (section 4.4)               tile                                         read multiplexer (+230 cells a tile)
   B1 registers above the shifts     B1 registers, about 0.9 mW a     11.8 mW     none in slack; 120 fewer flip-flops and
   only (section 4.5)                tile                                         7% less area, so the rows are trimmed
   power weighed in the tile's       tile logic                       3.2 mW      2.6% more area at synthesis, and delay
   synthesis                                                                      buffers ahead of ``rst_q`` and ``run_q``
   tile input hold from the          tile hold buffers, 0.26 mW a     3.0 mW      none; about 700 fewer hold buffers
   reference register at every       tile
   corner
   tile clock tree of LVT buffers    tile clock tree, 0.69 mW a tile  1.5 mW      10 ps more insertion and 4 ps more skew
                                                                                  at SS in the tile
   thresholds by slack, tile (RVT    tile flip-flops and logic        0.9 mW      keeps 7 ps of setup at SS and the hold
   flip-flops first)                                                              margin of the routed tile
   thresholds by slack, top          top repair cells and repeaters   0.4 mW      keeps 35 ps at SS on every path and
                                                                                  10 ps under each shuffle bound
   ================================  ===============================  ==========  ==========================================

The levers below were weighed and left out. The top's clock tree stays SLVT,
because an LVT tree took 176 buffers instead of 137, doubled the skew at the
top's registers and drew more power. The spare flip-flops stay on the clock
trees: they draw 0.025 mW in a tile and 0.034 mW at the top, and a metal-only
change that uses one needs it balanced on the tree. The survivor registers
(SDFHx4 in SLVT) drive the tile's outputs within their 100 ps budget, which
SDFHx2 misses by 11 ps, and keep their drive. A hold margin of 8 ps in place
of 10 ps in the tile saved 0.015 mW and left a scan input too thin for the
flat run. The flow's own power recovery by slack changed no cell at the
top.

10.7 Budgets that depend on distance
------------------------------------

The smaller outline and the fixed tile pins change the distances behind the
budgets of the tile's ports and the top's shares. The table gives the longest
pin-to-pin connection of each shuffle group (Manhattan, the channel model of
``scripts/tile_map_model.py`` on the tile map with row 0 mirrored), for
release 1.4's tile abstract on its own floorplan and for the pin plan of
section 10.2 on the floorplan of section 10.1 (release 1.5's tile abstract,
run 163).

.. table:: Longest shuffle connection by group

   ==========================  ================  ================  ============================
   Group                       Release 1.4 (um)  Release 1.5 (um)  Wire share (ps), unchanged
   ==========================  ================  ================  ============================
   path metric, ``pm``         239.7             231.7             200
   loop values                 279.4             229.8             300
   history                     250.7             224.7             425
   branch values               244.0             192.1             200
   ==========================  ================  ================  ============================

Every longest connection is shorter, so the shuffle's wire shares and their
tile-side split (the port budgets of the tile's constraints) stay as they
are; the shuffle report judges every one of the 2,784 nets against them on
the routed top. On release 1.5's routed top (run 164) the worst wires took
183.3, 280.6, 356.1 and 187.0 ps of the four groups' 200, 300, 425 and
200 ps, and none was over. The same model's channel demand over its limits falls from
16,863 to 9,216 (its own units), since every slot and branch group now stands
in the half of its edge that faces its sender and the outputs of columns 2
and 3 no longer start at the far end. The model still puts each horizontal
channel over its limit of 420 wires (about the M4 and M6 tracks of an
11.47 um channel) over some span, with peaks of 516 wires in the channel
between rows 2 and 3 over column 0, 480 and 472. The top's M6 over the tiles,
between the tiles' straps, must take that remainder, and the top's global
route of release 1.5 is judged against it.

The other budgets that depend on distance:

- Samples, flags, reset and run to all 16 tiles (600 ps of wire): the
  farthest tile pins, in tile row 3 of column 3, lie about 377 um from the
  input register, which stands at the west pins, against about 383 um in
  release 1.4.
- Static configuration (150 ps of wire in one cycle): the farthest static
  pin, ``expected[63]`` of the tile in row 3 of column 0, lies about 332 um
  from the expected values in the south strip (about 342 um in release 1.4),
  more than one cycle's share can carry. The static inputs are held by the
  two-cycle exception of the top's constraints (static inputs change only
  while ``run`` is low, section 8), which the distance does not change.
- Clock: the top's tree reaches the 16 tile clock pins, now in the middle of
  each tile's west edge, over an array 2.7% narrower and 2.4% lower; the
  insertion delay of the tiles' own trees stays about 140 ps, and the skew
  between tiles' recursion registers stays within 120 ps (release 1.4:
  18.0 ps at SS and 16.1 ps at FF).
- Static drop: the tile keeps its power in 5.2% less core area, so its
  current density rises by that much (release 1.4: 0.30% of the 2% share);
  the top carries the same current in 3.9% less area on a denser mesh
  (M8 every 16.512 um for 16.912, M9 every 18.072 um for 18.336; release
  1.4: 0.84% of the 1% share). Fewer cut columns in the stacks from M9 to
  the tiles' M6 (section 10.3) raise those stacks' resistance and are taken
  only if the drop stays within the top's share.

11 Timing of the control
========================

The figures below follow from the RTL, and the testbench checks the ones that
are seen at the ports. A cycle ``t`` is the first cycle in which the
synchronized gate is high while the detector is idle with no copy pending. For
a gate that is already high when a drain or a copy ends, that is the first
idle cycle. The figures after a ``clk`` reset count from the cycle in which
``rst_n`` rises, with ``clk`` at 800 ps, ``pclk`` at 10 ns and its domain out
of reset, over the phases of the rise against ``pclk`` and of ``pclk``
against ``clk``.

.. table:: Control timing

   ==========================================================  =====================================
   Quantity                                                    Value
   ==========================================================  =====================================
   pins to word latency of a pair                              28 cycles
   pins to survivor update of a pair                           11 cycles
   start decision, gate first seen high in cycle ``t``         cycle ``t + 1``
   start decision, gate already high when a drain or copy      cycle ``t``
   ends
   ``run`` high at every tile's port                           from the cycle after the start
                                                               decision
   first sector pair ``j0`` on the pins                        the cycle after the start decision
   ``sector_gate`` pin rise, driven within its input budget    9 to 17 cycles (96 starts: 10.2 to
   after a ``pclk`` edge, to the start of the cycle in which   16.3 cycles)
   ``j0`` is on the west pins, from idle
   last sector pair on the pins to idle (``DRAIN_CYCLES``)     28 cycles
   configuration copy, grant to idle                           55 to 108 cycles
   ``rst_n`` rise to the grant of the copy after a ``clk``     42 to 54 cycles
   reset
   ``rst_n`` rise to idle after that copy                      the grant and the copy, 97 to 162
                                                               cycles
   ``rst_n`` rise to ``j0`` on the pins, gate held high        the cycle after that idle
   APB write wait during a copy                                at most 4 ``pclk`` cycles
   shortest gate-low time without a delayed start              3 ``pclk`` cycles
   ==========================================================  =====================================

A gate that is low for a shorter time delays the next start until the drain
has ended, by up to 3 cycles for a gap of two ``pclk`` cycles, and the last
sector pair ``L`` is then followed by ``j0 = L + 29``. A configuration write
during a sector adds the copy to the next start.
