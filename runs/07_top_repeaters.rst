=================================================
Runs 11 and 12: layers and drivers of the shuffle
=================================================

After run 10 the placement estimate and the global routes disagreed on the
shuffle wires. Placement prices every signal wire at the platform's mean of
32 ohm/um, and its repair had put INVx1 and INVx2 at the head of wires of 70
to 100 um. On the global routes these wires ran partly on M2 (46 ohm/um) and
changed layers often, so the same inverters took 130 to 220 ps with edges of
150 to 230 ps::

   u_tile_08/survivor[35] (psd_tile)        39.3 fF  163.5  119.0
   rebuffer3266/Y (INVx1_ASAP7_75t_SL)      11.5 fF  144.1  260.8
   rebuffer3268/Y (INVx1_ASAP7_75t_SL)      19.6 fF  231.3  392.6
   u_tile_03/pred_survivor_2[35]                           409.4   -64.7 slack

Run 11 held the 2,784 survivor and branch nets to M4 to M7 for both the
estimate and the router. It made matters worse: the estimate then priced the
wires at the upper layers' resistance and sized the repeaters smaller still,
while the horizontal layers in the channels were already full, so the router
detoured. Survivor wires failed by up to 64.7 ps on routes. The range was
dropped, since the shuffle needs the channels' M2 tracks as well.

Run 12 bars INVx1, INVx2 and BUFx2 from every repair at the top (synthesis
keeps its own choice). Repeaters are now BUFx3 or larger; the top has 1,900
cells fewer, as pairs of small inverters became single buffers.

.. table:: Shuffle layers and repeater sizes

   ==========================  ============  ============  ============
   Figure                      Run 10         Run 11        Run 12
   ==========================  ============  ============  ============
   WNS, placement (ps)         0.0           -12.5         0.0
   TNS, placement (ps)         0             -13           0
   WNS, global route (ps)      -30.1         -64.7         -23.0
   TNS, global route (ps)      -30           -350          -23
   Failing on routes           1             26            1
   Top cells                   16,618        16,437        14,696
   Buffers                     2,490         2,204         4,909
   SLVT cells of the top       4,038         3,825         2,855
   Overflow (tracks)           5,068         4,973         5,271
   ==========================  ============  ============  ============

In run 12 every survivor and branch wire met on routes. The one failing end
was a sample bit from the equalizer to the farthest tile (``u_tile_05``,
-23.0 ps), through eight repeaters over 400 um. The overflow was unchanged.
