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

4 Cells and nets
================

Lane 0 is built from cluster ``x3y0`` and lane 1 from ``x3y1``, the clusters
nearest to the reset gate of each lane's bit 0, since a cluster holds one
gate of each kind. The inverted ring reads m0 to m7 of a lane are the
outputs of the AND5 gates in front of the reset gates of ``delayed``, and
each lane's gates form the new input of pin ``B`` of its bit 0 reset gate
(``_16828_``, ``_16894_``), which was m0.

.. table:: Spare cells used in each lane

   =========  ==========  ===============================  =============
   Cell       Inputs      Output                           Distance (um)
   =========  ==========  ===============================  =============
   ``and3``   m1, m2, m3  low (m1 m2 m3)                   1.2 to 31.0
   ``nand3``  m4, m5, m6  high_n                           6.5 to 28.8
   ``nor2``   high_n, m7  high (m4 m5 m6, not m7)          6.0 to 23.7
   ``nand2``  low, high   n (not -128 above bit 0)         0.3 to 7.1
   ``and2``   m0, n       bit, to pin B of the reset gate  0.3 to 20.5
   =========  ==========  ===============================  =============

The distances run from each spare cell to the cells that it connects, in
the routed tile. Every input of each used cell is a signal, and the other
cells of both clusters stay on their tie nets. The new nets are named
``eco_clip0_*`` and ``eco_clip1_*``.

5 Results
=========

The stage changed 30 nets, 10 of them new, the router pushed 5 more, and no
cell moved. Setup through every changed net is at least +228.7 ps at SS and
hold at least +77.3 ps at FF. The tile's sign-off under
``signoff/psd_tile_metal.toml`` passed with ``frozen`` against the release
tile, its LEF is the release's, and the top with 16 changed tiles passed
under ``signoff/psd_top_metal.toml``. Runs 191 to 196 of the run record give
the verdict lines, the slacks, the equivalence, the flat checks and the
runs seen to fail.
