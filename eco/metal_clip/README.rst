===============================================================
Metal trial metal_clip: symmetric clip of the delivered samples
===============================================================

1 Change
========

Each tile delivers its corrected pair clipped symmetrically. The output
register ``delayed`` of the gain stage (``psd_gain.sv``), which drives the
tile's ports ``corrected0`` and ``corrected1`` 18 cycles after G, takes a lane
whose ring read is 0x80 (-128) as 0x81 (-127). Every other value passes as
before, and reset still clears the register. The gain stage's own corrected
pair, from which the branch values are formed, keeps the full range, so the
metrics, the loops, the decided bits and the latency are as in the release.

The table gives the value that a lane delivers on ``corrected0`` or
``corrected1``, and so on ``det_sample0`` or ``det_sample1``, for each
corrected sample.

.. table:: Delivered sample

   ================  ==============  ==================  ==================
   Corrected sample  Branch values   Delivered, release  Delivered,
                                                         metal_clip
   ================  ==============  ==================  ==================
   -128 (0x80)       -128            0x80                0x81
   -127 to +127      as corrected    as corrected        as corrected
   ================  ==============  ==================  ==================

While ``det_valid`` is high, ``det_sample0`` and ``det_sample1`` therefore lie
between -127 and +127, symmetric about zero. A receiver that takes the
magnitude of a sample, or converts it to sign and magnitude, does not meet a
code whose magnitude needs a ninth bit, and needs no clamp of its own. The two
codes differ only in bit 0, so the change is made in front of bit 0 of each
lane of ``delayed``.

2 Identification
================

The trial sets the metal revision to 3, so ``ID`` reads 0x50534413. The clip
is made in the tile and the revision in the top. The RTL and the top
testbench expect the new value.

.. table:: Fields of ID in metal_clip

   ======  ==============  ========
   Bits    Field           Value
   ======  ==============  ========
   31:8    part code       0x505344
   7:4     logic revision  0x1
   3:0     metal revision  0x3
   ======  ==============  ========

3 Sources
=========

The trial is kept in this folder alone. Its patches are applied by ``make
eco-sources ECO=eco/metal_clip`` to a copy of the sources in
``build/eco/metal_clip``, and never enter the committed RTL, reference model,
case generator or testbenches. The files are listed in the table.

.. table:: Files of the trial

   ===============  ==========================================================
   File             Content
   ===============  ==========================================================
   ``tile.tsv``     change list of the tile
   ``top.tsv``      change list of the top
   ``rtl.patch``    clipped ``delayed`` in ``psd_gain.sv``, ``ID_METAL`` of 3
                    in ``psd_apb.sv``
   ``model.patch``  ``symmetric_clip`` in the model, applied to the samples of
                    the output words and to the tile's delayed pair in the
                    case generator
   ``bench.patch``  ``ID_METAL_REVISION`` of 3 in ``psd_tb.sv``
   ===============  ==========================================================

The model forms the output words in ``run_sector`` and clips their samples
there. The tile vectors take the delayed pair from the generator's own
pipeline of the tile, so the generator applies the same function where that
pair leaves the delay. The corrected samples of the sector trace and the
branch values formed from them are not clipped. Because the patch changes the
model, the copy's cases are written again by the copy's generator. Only
samples of 0x80 change, to 0x81, in the expected words of the top-level runs
and in the corrected field of the tile runs' ``outputs.hex``. A run in which
no delivered sample reaches -128 keeps its expected values.

Both testbenches compare the samples only with the expected values of the
cases, so they need no change for the clip. The model's tests and the figures
that the case generator prints do not depend on a delivered sample of -128, so
they are unchanged as well.
