==================================
Nooksack-PSD integration notes
==================================

1 Hand-off
==========

The macro ``psd_top`` is delivered as the views in the table, each built by
the Makefile from the repository (``make handoff-top``) and none committed.
Until the top's DRC is closed, the views come from a layout that is not
signed off.

.. table:: Hand-off views

   ==============  ===================================================================
   View            Contents
   ==============  ===================================================================
   GDS             ``psd_top`` with the 16 tiles merged in
   LEF             abstract of ``psd_top``: outline, pins, blockages on M1 to M7,
                   power pins on M9
   Liberty         timing views at SS (0.63 V, 100 C), TT and FF, one per corner
   netlists        ``psd_top`` and ``psd_tile``, after routing
   SPEF            extracted parasitics of both levels
   SDC             ``psd_top`` constraints for the modes ``func`` and ``shift``
   ==============  ===================================================================

2 Floorplan and pins
====================

The die is 1.5 times as wide as it is high. The samples and ``clk`` enter on
the west edge, the detector output leaves on the east edge, and the APB port,
``sector_gate`` and scan sit on the south edge. The north edge carries no
signal. Signals use M1 to M7, and the macro's power mesh is on M8 and M9. The
SoC's grid connects to the M9 straps from above.

3 Clocks and resets
===================

``clk`` must be the ADC clock divided by two, with the samples launched on its
rising edge. ``pclk`` is asynchronous to it. Both resets are asynchronous at
the pins and are synchronized inside, so either can be asserted at any time.
The ``clk`` domain needs at least three ``clk`` edges in reset, and the
``pclk`` domain three ``pclk`` edges.

The port budgets in the constraints count from the mean clock arrival at the
macro's registers, so the SoC's clock tree balances to that arrival.

4 Start-up
==========

After both resets, software writes the configuration (equalizer taps, target,
start values and loop shifts, in any order), then raises ``sector_gate`` for
each sector. A write while a sector runs takes effect at the next sector, and
``STATUS.pending`` shows that a copy is still due. ``STATUS.active`` shows
when the detector has drained. The first word of a sector reaches the east pins
29 cycles after its first pair was on the west pins, and ``det_valid`` marks
every word of a sector.

5 Test
======

``scan_en`` selects shift for every scan flip-flop and opens every clock gate.
Chain ``i`` (0 to 15) runs from ``scan_in[i]`` through tile ``i`` and a share of
the top's ``clk`` flip-flops to ``scan_out[i]``. Chain 16 holds the ``pclk``
flip-flops. Both clocks shift at 10 ns, and every scan port has 4.5 ns in the
``shift`` mode.
