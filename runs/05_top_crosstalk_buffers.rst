================================================
Runs 7 and 8: crosstalk buffers on the top level
================================================

The top was placed again after the P0 and S stages went into the RTL, with the
tile's placed views and scan, clock gates, 5% derates and 25 ps of setup
uncertainty in. It held 30,609 cells of its own against 7,986 synthesized, and
19,577 of them were buffers named ``rebuffer``. Every survivor wire between
two tiles ran through a chain of ten or more small buffers, each of 20 to
65 ps, so that the top's share of the worst path took 490 ps against the
200 ps of the budget::

   u_tile_03/survivor[32] (psd_tile)            95.2
   max_length24354/Y (BUFx2_ASAP7_75t_R)       148.5
   rebuffer3090/Y (BUFx2_ASAP7_75t_SL)         175.5
   ...                                    (eight more)
   load_slew25115/Y (BUFx2_ASAP7_75t_R)        541.1
   rebuffer3084/Y (BUFx4_ASAP7_75t_SL)         579.2
   u_tile_14/pred_survivor_0[32] (psd_tile)    582.8

The chains came from the timing-driven global placement, whose repair grew
the cell area by 170%. The router's repair also cures nets that neighbours
could disturb, and without any setting it does so on inputs of blocks and on
wires over hardened blocks, which is every shuffle net. No limit of the
specification asks for that cure, and sign-off times without coupling. The
cure is now turned off for the top in the tool layer before global placement
(it is kept in the database for the later stages). The placement report also
times the design on its global routes, which the placement estimate had hidden,
and counts the failing endpoints by class.

.. table:: Top placement before and after the crosstalk cure is turned off

   ==========================  ============  ============
   Figure                      Run 7         Run 8
   ==========================  ============  ============
   WNS, placement (ps)         -220.8        0.0
   TNS, placement (ps)         -3,967        0
   WNS, global route (ps)      --            -53.7
   TNS, global route (ps)      --            -365
   Hold, placement (ps)        +8.3          +6.4
   Top cells                   30,609        16,447
   Buffers                     21,465        2,402
   Top cell area (um2)         3,645         2,161
   Overflow (tracks)           14,620        9,221
   ==========================  ============  ============

On global routes run 8 still failed on 28 endpoints: branch (-53.7 ps) and
survivor (-23.9 ps) wires driven by single inverters of the smallest size,
the output pick (-27.7 ps) and the equalizer (-11.5 ps). The overflow lay in
the channels, which also held 7,600 of the top's own gates. Runs 9 and 10
follow up. Hold at the fast corner was not read.
