====================================
Run 39: a fixed pin plan for the top
====================================

The top's pins were given only an edge, and the pin placer chose each spot
after the first placement. The pins therefore moved with every placement:
those of run 38 differed from those of run 28, which is why the hand-off
read-back failed on the integration notes' pin table in the release run.
That table also showed a stock placement: ``apb_addr[0]`` and ``apb_addr[1]``
at the two south corners, the scan ports spread over 330 um of the south
edge, the bits of ``det_sample0`` and ``det_sample1`` interleaved and
``rst_n`` 62 um from ``clk``.

Cause and fix
=============

``flow/top/pins.tcl`` now finds the ports by interface and places every one
on a fixed track with FIRM status at the end of the floorplan, before any
placement. The groups, their order and the reason for each position are given
in section 10.2 of the detector specification. Because every pin is placed,
the flow skips its first placement without pins, so the scan stitching,
which needs locations, runs that placement itself.

Reading the release layout showed a second fault at the ports. The port
buffers are made after the strips are filled, and the detailed placer kept
them out of the strips: every west input buffer stood at x = 25.5 um, the
east edge of the west strip, so each sample ran 25 um east to its buffer and
back to a register beside the pin.

::

   PORT adc_sample0[1] INPUT 0.0 74.496 | input46/A BUFx3_ASAP7_75t_R 25.542 81.27
   REG:u_equalizer.pair_history[1]$_SDFF_PP0_@23.8,94.2

``flow/top/port_cells.tcl`` now moves the cells from each west pin to its
port registers, the registers, and each east output's register, inverter and
buffer to the pin after global placement, and makes the moved buffers members
of their strip. The reset synchronizer of ``clk`` moves from the south strip
to the west strip beside ``rst_n``.

Results
=======

The top was rebuilt with the release tile (commit ``eb5cd0f``), and sign-off
ran ``--only slack,constrained,electrical,corners`` on it. All four groups
pass. The table compares it with the release top, run 38.

.. table:: Top before and after the pin plan

   ===============================================  ===============  ================
   Figure                                           Run 38           Run 39
   ===============================================  ===============  ================
   setup at SS, worst path (ps)                     +26.6            +17.8
   hold at FF, worst path (ps)                      +8.4             +7.8
   west input setup at SS (ps)                      +35.9            +70.7
   west input hold at FF (ps)                       +24.7            +30.1
   east output setup at SS (ps)                     +179.4           +197.4
   port registers against the mean arrival (ps)     --               -6.7 to +1.8
   global route overflow (tracks)                   10,607           8,809
   ===============================================  ===============  ================

Both worst paths lie inside the equalizer's multiply-accumulate (from
``u_control.equalizer_taps[18]`` to ``u_equalizer.older_sum1[8]`` at SS, and
a scan shift path at FF), not at a port. Their slack moves with the
equalizer's placement from one layout to the next.

Pins fixed
==========

A second top (run 67, numbered after the release) was placed from the same
floorplan with a placement density of 0.66 in place of 0.60. An abstract LEF was written from each placed database
(``write_abstract_lef``) and the signal pins of the two compared.

::

   152 152 pins; identical rectangles: 152 differ: []
   23927 23796 components, common 14277, moved 14233, median move 9.6 um

The placements differ in nearly every cell, and every pin rectangle is the
same.

The pin table of the integration notes is now generated from the delivered
LEF by ``scripts/handoff_pins.py --write``, with one row for each run of bits
at one pitch. With ``adc_sample0[3]`` moved by one M4 track (0.048 um) in a
copy of the LEF, the check refused it:

::

   FAIL: the pin table in doc/integration.rst differs from .../moved.lef
   ``adc_sample0[0:2]``  3     in   west   M4     69.996      0.192       70.380
   ``adc_sample0[3:4]``  2     in   west   M4     70.620      0.144       70.764

``make handoff-check-bad`` repeats that case.

Not checked
===========

The run's other sign-off checks, and the whole sign-off, ran only in the
release run. The second placement was not routed.
