======================================
Run 1 and 2: first synthesis and size
======================================

The first synthesis of both levels at full size decides the sizing parameter.
The tile was synthesized by the project's synthesis script with LVT, SLVT and
RVT libraries at SS and the 0.8 ns clock, and the top's own logic by a trial
script with the 16 tiles as black boxes.

.. table:: Cells at the first synthesis

   ==========================  =========  ==========  ======
   Level                       Estimate   Synthesis   Ratio
   ==========================  =========  ==========  ======
   ``psd_tile``, one           17,000     11,868      0.70
   ``psd_top``, own logic      22,000     7,212       0.33
   in all (16 tiles and top)   294,000    197,100     0.67
   ==========================  =========  ==========  ======

No level is over 1.5 times its estimate, so ``STEPS_PER_CYCLE`` stays 2 and
the radix-2 variant is not designed. The planned size in the specification is
corrected to the synthesized figures. The tile holds 1,119 registers and one
clock gate, and the top's own logic 1,036 registers and 3 clock gates.

The tile's estimate of slack before layout was -83.7 ps, with the recursion
and the Farrow's second stage among the worst paths. A hand-built prefix tree
for the compare sign (``psd_compare_sign``) replaced the sign of a plain
subtraction before the layout runs. The top's worst paths were the equalizer's
first stage, whose compressor tree was then written by hand.
