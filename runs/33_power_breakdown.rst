===============================
Power breakdown of release 1.3
===============================

Sign-off gives release 1.3 144.5 mW at TT (sign-off runs 90 and 91, commit
``13412f7``): 12.819 mW in the top's own cells on the bench's workload, and
16 tiles of 8.228 mW each, the figure of the tile's own run (the tile
bench's run ``test=basic``). It reports the power of every instance, but no
figure for the clock network or for a unit of the design. This record splits
both levels' figures by function, threshold and drive, to show where a power
reduction should start.

1 What was run
==============

``make power-breakdown`` at commit ``9c043af`` ran
``scripts/power_breakdown.py`` on the sign-off folders of runs 90 and 91,
read in place (``POWER_SIGNOFF`` set to
``/var/cache/rel13r-build/signoff/psd_tile`` and ``.../psd_top``), on
2026-12-22. It took 30 s for the tile and 40 s for the top. Every figure is
sign-off's own per-instance power (``power/instances.tsv``), so each table
adds up to the level exactly.

The flip-flops' internal power is the one figure that the table cannot
split. The script repeats sign-off's power session on the same libraries,
``final.odb``, ``TT.spef``, port loads and activity, and the repeated run
must match the table within 0.1% (it gave 8.228 and 12.819 mW, equal to the
table). It then clears the toggle rate of every flip-flop's D, SI, SE, Q and
QN pins, keeping their duty. The internal power left is the clock pin's
share ("register clock pins"), and the rest of each flip-flop's power is its
data share, under its unit's registers.

Combinational cells with flat names are traced through the final netlist to
the D pins of the registers they reach, and go to the unit with the most of
those registers. A tie goes to the unit listed first (35 of 10,625 traced
cells in the tile, none of 13,576 in the top). A cell that reaches only
output ports goes to the ports. At the top, a buffer or inverter fed from
tile outputs alone that reaches tile inputs is a shuffle repeater, and any
other cell that reaches tile pins but no register goes by the registers in
its fan-in. The tile's loop errors are the error products of ``u_branch``
(``timing_late``, ``timing_early``, ``gain_product0`` and ``gain_product1``),
the error registers of ``u_acs`` (``slot_timing``, ``slot_gain_error``), and
the survivor's phase, frequency and gain fields (bits 10 to 43) with their
update logic.

2 Tile
======

The tile's breakdown is given in the three tables below. The register clock
pins have no cells of their own, since their flip-flops are counted in the
units' register rows.

.. table:: Power of psd_tile by function, tile bench run test=basic at TT

   ============================================  ======  =============  ==============  ============  ==========  ======
   Group                                          Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   ============================================  ======  =============  ==============  ============  ==========  ======
   Clock tree buffers and inverters                  64          0.237           0.480        0.0003       0.717    8.7%
   Clock gates (ICG*)                                 1          0.002           0.001        0.0000       0.002    0.0%
   Register clock pins                               --          1.564           0.000        0.0000       1.564   19.0%
   Spare flip-flops on the tree                      16          0.025           0.000        0.0000       0.025    0.3%
   Window (u_window), registers                      48          0.047           0.018        0.0006       0.065    0.8%
   Window (u_window), logic                          49          0.022           0.004        0.0000       0.026    0.3%
   Farrow interpolator (u_farrow), registers        148          0.120           0.080        0.0006       0.201    2.4%
   Farrow interpolator (u_farrow), logic          1,910          0.399           0.503        0.0024       0.904   11.0%
   Gain (u_gain), registers                         304          0.233           0.090        0.0012       0.324    3.9%
   Gain (u_gain), logic                             708          0.101           0.109        0.0003       0.211    2.6%
   Branch metrics (u_branch), registers             128          0.072           0.031        0.0003       0.104    1.3%
   Branch metrics (u_branch), logic                 926          0.183           0.224        0.0007       0.408    5.0%
   ACS (u_acs), registers                           118          0.083           0.019        0.0026       0.105    1.3%
   ACS (u_acs), logic                               844          0.121           0.115        0.0020       0.238    2.9%
   Loop errors and state, registers                 362          0.278           0.120        0.0049       0.403    4.9%
   Loop errors and state, logic                   4,798          0.840           0.963        0.0072       1.809   22.0%
   Spare gates (spare_*), logic                     128          0.000           0.000        0.0002       0.000    0.0%
   Ports and repair, registers                       11          0.000           0.000        0.0001       0.000    0.0%
   Ports and repair, logic                            9          0.000           0.000        0.0000       0.000    0.0%
   Ports and repair, port buffers                   724          0.154           0.255        0.0035       0.412    5.0%
   Ports and repair, hold buffers                   857          0.169           0.056        0.0001       0.225    2.7%
   Ports and repair, logic to output ports only   1,295          0.231           0.235        0.0030       0.469    5.7%
   Ports and repair, other logic                     94          0.002           0.013        0.0000       0.015    0.2%
   Fill, taps and end caps                        8,631          0.000           0.000        0.0000       0.000    0.0%
   --------------------------------------------  ------  -------------  --------------  ------------  ----------  ------
   Level                                         22,173          4.882           3.317        0.0300       8.228  100.0%
   ============================================  ======  =============  ==============  ============  ==========  ======

.. table:: Power of psd_tile by threshold voltage

   =======================  ======  =============  ==============  ============  ==========  ======
   Threshold                 Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   =======================  ======  =============  ==============  ============  ==========  ======
   RVT (_R)                  4,928          1.716           0.682        0.0005       2.398   29.1%
   LVT (_L)                  7,063          2.157           2.049        0.0066       4.212   51.2%
   SLVT (_SL)                1,551          1.009           0.586        0.0229       1.618   19.7%
   Fill, taps and end caps   8,631          0.000           0.000        0.0000       0.000    0.0%
   -----------------------  ------  -------------  --------------  ------------  ----------  ------
   Level                    22,173          4.882           3.317        0.0300       8.228  100.0%
   =======================  ======  =============  ==============  ============  ==========  ======

.. table:: Power of psd_tile by drive strength

   =======================  ======  =============  ==============  ============  ==========  ======
   Drive                     Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   =======================  ======  =============  ==============  ============  ==========  ======
   x1                        7,648          2.853           1.487        0.0111       4.351   52.9%
   x2                        4,909          1.234           1.022        0.0086       2.265   27.5%
   x3                          287          0.078           0.179        0.0015       0.258    3.1%
   x4                          418          0.434           0.090        0.0063       0.530    6.4%
   x5                           41          0.005           0.010        0.0001       0.016    0.2%
   x6                          214          0.233           0.452        0.0021       0.687    8.3%
   x8                           15          0.006           0.009        0.0001       0.015    0.2%
   x10                           4          0.007           0.007        0.0000       0.014    0.2%
   x12                           5          0.021           0.042        0.0002       0.063    0.8%
   x16                           1          0.010           0.019        0.0001       0.029    0.4%
   Fill, taps and end caps   8,631          0.000           0.000        0.0000       0.000    0.0%
   -----------------------  ------  -------------  --------------  ------------  ----------  ------
   Level                    22,173          4.882           3.317        0.0300       8.228  100.0%
   =======================  ======  =============  ==============  ============  ==========  ======

3 Top
=====

The top's breakdown, without the 16 tiles, is given in the three tables
below.

.. table:: Power of psd_top by function, workload at TT

   ============================================  =======  =============  ==============  ============  ==========  ======
   Group                                           Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   ============================================  =======  =============  ==============  ============  ==========  ======
   Clock tree buffers and inverters                  164          0.688           0.789        0.0043       1.481   11.6%
   Clock gates (ICG*)                                  3          0.001           0.000        0.0000       0.002    0.0%
   Register clock pins                                --          1.266           0.000        0.0000       1.266    9.9%
   Spare flip-flops on the tree                       18          0.028           0.000        0.0000       0.028    0.2%
   Equalizer (u_equalizer), registers                165          0.163           0.131        0.0040       0.298    2.3%
   Equalizer (u_equalizer), logic                  3,848          1.123           1.706        0.0232       2.853   22.3%
   Target expansion (u_target), registers            377          0.000           0.000        0.0009       0.001    0.0%
   Target expansion (u_target), logic              2,380          0.000           0.002        0.0068       0.009    0.1%
   Shuffle repeaters, logic                        3,778          0.947           4.244        0.0145       5.205   40.6%
   Pick and output, registers                        642          0.292           0.178        0.0010       0.471    3.7%
   Pick and output, logic                          2,040          0.330           0.691        0.0039       1.024    8.0%
   Control and APB, registers                        370          0.000           0.000        0.0031       0.004    0.0%
   Control and APB, logic                          1,158          0.000           0.001        0.0005       0.001    0.0%
   Spare gates (spare_*), logic                      144          0.000           0.000        0.0002       0.000    0.0%
   Ports and repair, port buffers                    137          0.013           0.036        0.0001       0.049    0.4%
   Ports and repair, hold buffers                    374          0.070           0.016        0.0001       0.086    0.7%
   Ports and repair, logic to output ports only      153          0.005           0.023        0.0002       0.028    0.2%
   Ports and repair, other logic                     236          0.003           0.008        0.0011       0.011    0.1%
   Tiles (own table)                                  16          0.000           0.000        0.0000       0.000    0.0%
   Fill, taps and end caps                       134,287          0.000           0.000        0.0000       0.000    0.0%
   --------------------------------------------  -------  -------------  --------------  ------------  ----------  ------
   Level                                         150,290          4.930           7.824        0.0638      12.819  100.0%
   ============================================  =======  =============  ==============  ============  ==========  ======

.. table:: Power of psd_top by threshold voltage

   =======================  =======  =============  ==============  ============  ==========  ======
   Threshold                  Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   =======================  =======  =============  ==============  ============  ==========  ======
   RVT (_R)                   8,378          2.023           3.339        0.0013       5.363   41.8%
   LVT (_L)                   2,672          0.622           1.102        0.0032       1.727   13.5%
   SLVT (_SL)                 4,937          2.286           3.383        0.0593       5.729   44.7%
   Tiles (own table)             16          0.000           0.000        0.0000       0.000    0.0%
   Fill, taps and end caps  134,287          0.000           0.000        0.0000       0.000    0.0%
   -----------------------  -------  -------------  --------------  ------------  ----------  ------
   Level                    150,290          4.930           7.824        0.0638      12.819  100.0%
   =======================  =======  =============  ==============  ============  ==========  ======

.. table:: Power of psd_top by drive strength

   =======================  =======  =============  ==============  ============  ==========  ======
   Drive                      Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   =======================  =======  =============  ==============  ============  ==========  ======
   xp33                         260          0.002           0.008        0.0000       0.010    0.1%
   xp67                         391          0.016           0.062        0.0004       0.078    0.6%
   x1                         5,165          1.895           0.771        0.0196       2.686   21.0%
   x2                         2,725          0.806           0.584        0.0132       1.403   10.9%
   x3                         5,213          0.906           3.785        0.0136       4.705   36.7%
   x4                         1,243          0.534           1.035        0.0068       1.576   12.3%
   x5                           496          0.157           0.595        0.0019       0.754    5.9%
   x6                           272          0.137           0.396        0.0040       0.537    4.2%
   x8                           101          0.064           0.125        0.0012       0.191    1.5%
   x10                           15          0.037           0.039        0.0003       0.076    0.6%
   x11                            8          0.003           0.013        0.0000       0.016    0.1%
   x12                           66          0.225           0.281        0.0019       0.507    4.0%
   x13                           10          0.004           0.008        0.0001       0.011    0.1%
   x16                           16          0.120           0.107        0.0005       0.228    1.8%
   x20                            5          0.006           0.013        0.0000       0.018    0.1%
   x24                            1          0.020           0.002        0.0001       0.022    0.2%
   Tiles (own table)             16          0.000           0.000        0.0000       0.000    0.0%
   Fill, taps and end caps  134,287          0.000           0.000        0.0000       0.000    0.0%
   -----------------------  -------  -------------  --------------  ------------  ----------  ------
   Level                    150,290          4.930           7.824        0.0638      12.819  100.0%
   =======================  =======  =============  ==============  ============  ==========  ======

4 Where the power goes
======================

The groups of the whole macro below are the tile's rows times 16 plus the
top's rows.

.. table:: Power of the macro by group, workload at TT

   ==========================================  =========  ======
   Group                                       Power      Share
   ==========================================  =========  ======
   Register clock pins                         26.3 mW    18.2%
   Clock tree, gates and spare flip-flops      13.4 mW    9.3%
   Tile loop errors and state                  35.4 mW    24.5%
   Tile Farrow interpolator                    17.7 mW    12.2%
   Tile gain, branch metrics, ACS and window   23.7 mW    16.4%
   Tile ports and repair                       17.9 mW    12.4%
   Top shuffle repeaters                       5.2 mW     3.6%
   Top equalizer, pick, target and control     4.7 mW     3.2%
   Top ports and repair                        0.2 mW     0.1%
   ------------------------------------------  ---------  ------
   Macro                                       144.5 mW   100.0%
   ==========================================  =========  ======

The clock network takes 39.7 mW (27.5%), and two thirds of it is the
flip-flops' own clock pins. A tile flip-flop draws 1.31 uW at its clock pin
as SDFHx1 and 2.30 uW as SDFHx4. The tile's clock gate is enabled whenever
``run`` is, which the workload holds 90% of the time, so it saves little.
Of the tile tree's 0.72 mW, 0.56 mW is in its 52 BUFx6f.

The loop errors are the largest unit: 1.81 mW of logic and 0.40 mW of
registers in each tile, and a further 0.39 mW of the tile's logic that
reaches only output ports (the saturated errors on ``branch_0`` to
``branch_3``) is fed by the loop errors' registers. Together they are 2.6 mW
of a tile's 8.2 mW. The Farrow interpolator follows with 1.1 mW.

Leakage is 0.54 mW of the macro (0.4%). SLVT cells are 11.5% of the tile's cells and
carry 19.7% of its power. At the top they are 31% of the cells and carry
44.7% of its power.

5 Levers
========

The numbers point at these levers:

* Clock network. Gating registers that hold their value (the gain unit's
  288-flop delay line in this release, which commit ``54e8865`` has since
  replaced with a gated ring, not measured here) and finer gates per unit
  act on the 26.3 mW of clock pins. Smaller or fewer leaf buffers act on the
  tree's 13.0 mW.
* Register drive. Each tile has 96 SDFHx4, whose clock pins draw 0.22 mW in
  all. Returning those with slack to SDFHx1 would save up to 0.1 mW a
  tile, 1.5 mW in the macro.
* Combinational sizing. The tile units' logic (loop errors and Farrow
  first) is 57.5 mW (39.8%) of the macro, mostly in x1 and x2 cells
  already. Savings there come from the arithmetic, such as the 16 error
  products of each tile, more than from downsizing.
* Hold buffers. The tile's 857 and the top's 374 draw 3.7 mW (2.6%).
* Shuffle repeaters. 3,778 buffers and inverters draw 5.2 mW, 4.2 mW of it
  switching on the long wires between tiles. A tile map with shorter
  shuffle nets, or fewer and smaller repeaters, acts on it.
* Thresholds. SLVT cells leak 0.43 mW of the macro's 0.54 mW, which is all
  that a swap to LVT is sure to save. Any change in their internal power
  is not measured here.

6 Checks and limits
===================

``make power-breakdown-bad`` ran the script on four broken copies of the
tile's folder, and it refused each one:

::

   FAIL: ... truncated_table: 13542 instances of the netlist are not in the power table, first _12008_
   FAIL: ... unknown_instance: 1 instances of the power table are not in the netlist, first _99999_
   FAIL: ... unbalanced_row: .../power/instances.tsv:8633: internal, switching and leakage do not add up to the total
   FAIL: ... missing_activity: missing file .../activity/activity.tcl

A few things are not split:

* Only the flip-flops' internal power is split into clock and data. Their
  switching power (the Q nets) and leakage stay in the data share.
* The clock tree's switching power holds both its wires and the clock pins'
  load, which the table does not separate.
* The tiles inside the top have no power in the top's table. The macro
  figure, as in sign-off, is 16 times the tile on the tile's own workload,
  not each tile's activity in the top.
* Top logic that reaches only tile pins goes by its fan-in: 147 cells
  (0.54 mW) of the equalizer's sample distribution are counted under the
  equalizer.
