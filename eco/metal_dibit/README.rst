=================================================
Metal trial metal_dibit: Gray-mapped output dibit
=================================================

1 Change
========

The output unit sends the decided dibit Gray-mapped. The output register
``det_bits[1]`` takes decided bit 1 as before, and ``det_bits[0]`` takes the
XOR of both decided bits instead of decided bit 0. The samples, ``det_valid``,
the latency and the zero words while ``det_valid`` is low or the core is in
reset are as in the release.

The table gives ``det_bits`` for each decided dibit.

.. table:: Output dibit

   =============  ==================  =================
   Decided bits   ``det_bits``,       ``det_bits``,
   (1, 0)         release             metal_dibit
   =============  ==================  =================
   00             00                  00
   01             01                  01
   10             10                  11
   11             11                  10
   =============  ==================  =================

A receiver recovers decided bit 0 as ``det_bits[1] ^ det_bits[0]``. In the
layout, an XOR2 and an inverter of the output spare cluster form the new bit 0
ahead of the existing gate in front of ``det_bits[0]``.

2 Identification
================

The trial sets the metal revision to 2, so ``ID`` reads 0x50534412. Bit 1 of
the revision field is wired to its high tie cell, and the RTL and the
testbench expect the new value.

.. table:: Fields of ID in metal_dibit

   ======  ==============  ========
   Bits    Field           Value
   ======  ==============  ========
   31:8    part code       0x505344
   7:4     logic revision  0x1
   3:0     metal revision  0x2
   ======  ==============  ========

3 Sources
=========

The trial is kept in this folder alone. Its patches are applied by ``make
eco-sources ECO=eco/metal_dibit`` to a copy of the sources in
``build/eco/metal_dibit``, and never enter the committed RTL, reference model
or testbench. The files are listed in the table.

.. table:: Files of the trial

   ===============  ==========================================================
   File             Content
   ===============  ==========================================================
   ``top.tsv``      change list of the top
   ``rtl.patch``    mapped ``det_bits`` in ``psd_output.sv``, ``ID_METAL`` of 2
                    in ``psd_apb.sv``
   ``model.patch``  mapped bits in the words that ``sector_words`` returns
   ``bench.patch``  ``ID_METAL_REVISION`` of 2 in ``psd_tb.sv``
   ===============  ==========================================================

The top testbench compares ``det_bits`` only with the expected words of the
cases, so it needs no change for the mapping. Because the model patch changes
the model, the copy's cases are written again by the copy's generator. Only
the bits field of expected words changes, and only where decided bit 1 is set.

The model's sector trace keeps the decided dibits, so the figure
``offpath_pairs`` of the ``noisy`` run is unchanged. Two checks read the
mapped bits as decided bits and will disagree with the written bits on the
copy. These are the tests ``test_ideal_target_samples_decode_exactly`` and
``test_loops_converge_on_noiseless_waveform`` of the model, and the bit-error
figure that the case generator prints for each sector. These differences are
expected and are not failures of the trial.

4 Cells and nets
================

The trial uses two spare cells of the output cluster, whose row starts at
(326.160, 84.240) um and which is the cluster nearest to the output
registers. The payload registers give their inverted outputs, so the XOR of
those is the new bit, and the inverter gives the low level that the gate in
front of ``det_bits[0]`` (``_20469_``, pin ``A``) takes.

.. table:: Spare cells and nets of the trial

   =====================  ======================================  =====================  =============
   Cell                   Inputs                                  Output                 Distance (um)
   =====================  ======================================  =====================  =============
   ``spare_output_xor2``  ``_00163_``, ``_00162_`` (inverted      ``eco_dibit_gray``     3.3 to 63.5
                          ``best_payload[1:0]``)
   ``spare_output_inv3``  ``eco_dibit_gray``                      ``eco_dibit_gray_n``   3.3 to 23.9
   =====================  ======================================  =====================  =============

The payload registers stand 59 um south of the cluster, which sets the
lengths of ``_00163_`` (64.6 um) and ``_00162_`` (69.3 um). Bit 1 of the
metal revision moves to its high tie cell as in ``eco/metal_rev1``.

5 Results
=========

The stage rerouted 8 nets and moved no cell. Setup through the changed nets
is +549.5 ps at SS and hold +28.5 ps at FF (the scan input of
``det_bits[0]``; +59.7 ps on the new nets). The trial passed under
``signoff/psd_top_metal.toml`` with ``frozen`` against the release top, and
its final netlist is equivalent to the patched RTL. Runs 186 to 190 of the
run record give the verdict lines, the DRC windows and the runs seen to
fail.
