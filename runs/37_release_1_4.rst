===================================================
Runs 126 to 145: release 1.4 under the release bars
===================================================

Release 1.4 recovers power at unchanged function, clock, pins, outline and
tile map (runs 104 to 125, records 33 to 36), and is signed off with
sign-off's release bars. ``make signoff THREADS=12`` ran from a fresh clone
of commit ``4efddfb`` with an empty build folder and ended without an
error (runs 134 and 135).

1 The release runs
==================

The figures of the release layouts were recorded first, in runs of their own
(runs 130 and 131, ``make signoff-record THREADS=12`` at ``2066db9``, the
top without the DRC deck), and ``runs/signoff.csv`` was committed with them
(``c117b47``). Three release runs followed.

* The first, of ``c117b47`` with ``THREADS=10`` (run 138, listed after the
  others), was stopped while the tile was signed off: synthesis ran on the build's thread count, and a netlist
  built on another count than the record's could move the figures that the
  record check compares. Synthesis now runs on a fixed six threads
  (``0e3feb2``), on which the record's netlists were built, so that its
  netlists are those of the record whatever the build's count.
* The second, of ``0e3feb2``, signed off both levels (runs 132 and 133,
  ``SIGNOFF PASS`` at both, the record check passed), ran every own check,
  the views, their read-back and its bad inputs, and then ended with an
  error in ``make worst-paths``:

  ::

     FAIL: no data stages or clock pins on the path from u_tile_06 to u_tile_10

  The top's worst setup path now runs from tile to tile, and the script knew
  only a register's clock pin ``CLK``. It now takes a tile's ``clk`` too
  (``47cd10d``).
* The third, of ``4efddfb``, is the release (runs 134 and 135).

The final DEF of each level is the same file in the record runs, the second
release run and the release (equal SHA-256).

2 Verdicts
==========

::

   SIGNOFF PASS psd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS psd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
working folder, and ``signoff lock`` in the project passed. The record check
passed at both levels, and the top's goal check gave
``power_mw: 120.53 (at most 130)``.

.. table:: Sign-off figures of release 1.4 against release 1.3

   ==========================  ===============  ===============  ===============  ===============
   Figure                      Tile, run 90     Tile, run 134    Top, run 91      Top, run 135
   ==========================  ===============  ===============  ===============  ===============
   setup at SS (ps)            +9.1             +7.3             +22.7            +24.9
   hold at FF (ps)             +4.5             +5.7             +5.6             +7.3
   shift setup at SS (ns)      +4.91            +4.91            +0.42            +0.40
   static drop                 0.38%            0.30%            0.73%            0.84%
   power at TT (mW)            8.228            6.745            144.5            120.5
   placed cells                13,542           12,551           15,987           16,099
   flip-flops                  1,152            1,032            --               --
   ==========================  ===============  ===============  ===============  ===============

3 Power before and after
========================

``make power-breakdown`` split the power of runs 130 and 131 (the release
layouts) as ``33_power_breakdown`` split release 1.3's. The macro's groups
are the tile's rows times 16 plus the top's.

.. table:: Power of the macro by group, release 1.3 and release 1.4

   ==========================================  ============  ============
   Group                                       1.3, mW       1.4, mW
   ==========================================  ============  ============
   Register clock pins                         26.3          18.6
   Clock tree, gates and spare flip-flops      13.4          11.2
   Tile loop errors and state                  35.4          32.2
   Tile Farrow interpolator                    17.7          17.1
   Tile gain, branch metrics, ACS and window   23.7          17.9
   Tile ports and repair                       17.9          13.8
   Top shuffle repeaters                       5.2           5.2
   Top equalizer, pick, target and control     4.7           4.5
   Top ports and repair                        0.2           0.3
   ------------------------------------------  ------------  ------------
   Macro                                       144.5         120.5
   ==========================================  ============  ============

The tile's registers and clock pins gave most of the saving (the ring and
the narrower B1 registers), then its ports and repair (hold buffers) and its
clock tree. The top's own cells moved little, since their largest share, the
shuffle repeaters' wires, is set by the tile map.

.. table:: Power of psd_tile by function, tile bench run test=basic at TT

   ============================================  ======  =============  ==============  ============  ==========  ======
   Group                                          Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   ============================================  ======  =============  ==============  ============  ==========  ======
   Clock tree buffers and inverters                  60          0.207           0.366        0.0002       0.573    8.5%
   Clock gates (ICG*)                                18          0.013           0.002        0.0001       0.015    0.2%
   Register clock pins                               --          1.081           0.000        0.0000       1.081   16.0%
   Spare flip-flops on the tree                      16          0.025           0.000        0.0000       0.025    0.4%
   Window (u_window), registers                      48          0.042           0.019        0.0004       0.062    0.9%
   Window (u_window), logic                          59          0.015           0.007        0.0000       0.022    0.3%
   Farrow interpolator (u_farrow), registers        148          0.118           0.075        0.0002       0.193    2.9%
   Farrow interpolator (u_farrow), logic          1,997          0.370           0.501        0.0028       0.874   13.0%
   Gain (u_gain), registers                         321          0.113           0.027        0.0006       0.141    2.1%
   Gain (u_gain), logic                             562          0.075           0.111        0.0003       0.186    2.8%
   Branch metrics (u_branch), registers              72          0.052           0.028        0.0002       0.080    1.2%
   Branch metrics (u_branch), logic                 647          0.139           0.147        0.0005       0.286    4.2%
   ACS (u_acs), registers                           118          0.073           0.017        0.0022       0.092    1.4%
   ACS (u_acs), logic                               942          0.117           0.128        0.0020       0.247    3.7%
   Loop errors and state, registers                 298          0.228           0.116        0.0039       0.348    5.2%
   Loop errors and state, logic                   4,997          0.735           0.919        0.0086       1.662   24.6%
   Spare gates (spare_*), logic                     128          0.000           0.000        0.0002       0.000    0.0%
   Ports and repair, registers                       11          0.000           0.000        0.0001       0.000    0.0%
   Ports and repair, logic                           11          0.000           0.000        0.0000       0.000    0.0%
   Ports and repair, port buffers                   724          0.155           0.247        0.0032       0.405    6.0%
   Ports and repair, hold buffers                   168          0.035           0.011        0.0000       0.046    0.7%
   Ports and repair, logic to output ports only   1,079          0.186           0.202        0.0024       0.390    5.8%
   Ports and repair, other logic                    127          0.004           0.014        0.0000       0.019    0.3%
   Fill, taps and end caps                        8,973          0.000           0.000        0.0000       0.000    0.0%
   --------------------------------------------  ------  -------------  --------------  ------------  ----------  ------
   Level                                         21,524          3.780           2.938        0.0277       6.745  100.0%
   ============================================  ======  =============  ==============  ============  ==========  ======

.. table:: Power of psd_top by function, workload at TT

   ============================================  =======  =============  ==============  ============  ==========  ======
   Group                                           Cells  Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)   Share
   ============================================  =======  =============  ==============  ============  ==========  ======
   Clock tree buffers and inverters                  141          0.600           0.746        0.0043       1.350   10.7%
   Clock gates (ICG*)                                  3          0.002           0.000        0.0000       0.002    0.0%
   Register clock pins                                --          1.319           0.000        0.0000       1.319   10.5%
   Spare flip-flops on the tree                       18          0.028           0.000        0.0000       0.028    0.2%
   Equalizer (u_equalizer), registers                165          0.194           0.131        0.0043       0.330    2.6%
   Equalizer (u_equalizer), logic                  3,881          0.979           1.650        0.0054       2.634   20.9%
   Target expansion (u_target), registers            377          0.000           0.000        0.0022       0.003    0.0%
   Target expansion (u_target), logic              2,375          0.000           0.002        0.0011       0.003    0.0%
   Shuffle repeaters, logic                        3,857          0.823           4.368        0.0007       5.192   41.2%
   Pick and output, registers                        642          0.313           0.190        0.0018       0.505    4.0%
   Pick and output, logic                          1,884          0.287           0.693        0.0005       0.981    7.8%
   Control and APB, registers                        370          0.000           0.000        0.0036       0.004    0.0%
   Control and APB, logic                          1,160          0.000           0.001        0.0003       0.001    0.0%
   Spare gates (spare_*), logic                      144          0.000           0.000        0.0002       0.000    0.0%
   Ports and repair, port buffers                    138          0.015           0.038        0.0002       0.053    0.4%
   Ports and repair, hold buffers                    547          0.132           0.029        0.0001       0.161    1.3%
   Ports and repair, logic to output ports only      139          0.009           0.021        0.0003       0.031    0.2%
   Ports and repair, other logic                     258          0.003           0.006        0.0016       0.010    0.1%
   Tiles (own table)                                  16          0.000           0.000        0.0000       0.000    0.0%
   Fill, taps and end caps                       133,499          0.000           0.000        0.0000       0.000    0.0%
   --------------------------------------------  -------  -------------  --------------  ------------  ----------  ------
   Level                                         149,614          4.704           7.875        0.0266      12.606  100.0%
   ============================================  =======  =============  ==============  ============  ==========  ======

4 Worst paths
=============

``make worst-paths`` on the sign-off reports (second release run, the same
layouts) gave the five worst setup paths at SS and hold paths at FF of each
level.

::

   == psd_tile SS/setup
   slack, ps  start                                        end                                          data, ps skew, ps  largest stage
         7.3  sample_first                                 first_d$_SDFF_PP0_                               77.9    -25.8  cell input509 (BUFx4_ASAP7_75t_R) 41.4 ps
         7.6  sample_live                                  live_stage[0]$_SDFF_PP0_                         79.2    -24.3  cell input510 (BUFx4_ASAP7_75t_R) 41.4 ps
         7.7  sample0[2]                                   u_window.window[34]$_SDFF_PP0_                   71.2    -27.5  cell input495 (BUFx4_ASAP7_75t_R) 41.5 ps
         8.2  sample0[3]                                   u_window.window[35]$_SDFF_PP0_                   70.9    -27.3  cell input496 (BUFx4_ASAP7_75t_R) 41.5 ps
         8.4  sample0[4]                                   u_window.window[36]$_SDFF_PP0_                   71.2    -27.1  cell input497 (BUFx4_ASAP7_75t_R) 41.6 ps
   == psd_tile FF/hold
   slack, ps  start                                        end                                          data, ps skew, ps  largest stage
         5.7  sample1[7]                                   u_window.window[47]$_SDFF_PP0_                   30.1    +12.9  cell input508 (BUFx4_ASAP7_75t_R) 16.3 ps
         5.8  sample0[7]                                   u_window.window[39]$_SDFF_PP0_                   30.3    +12.9  cell input500 (BUFx4_ASAP7_75t_R) 16.4 ps
         5.9  sample1[6]                                   u_window.window[46]$_SDFF_PP0_                   30.3    +12.8  cell input507 (BUFx4_ASAP7_75t_R) 16.4 ps
         6.0  sample0[6]                                   u_window.window[38]$_SDFF_PP0_                   30.3    +12.8  cell input499 (BUFx4_ASAP7_75t_R) 16.4 ps
         6.1  sample1[5]                                   u_window.window[45]$_SDFF_PP0_                   30.2    +12.7  cell input506 (BUFx4_ASAP7_75t_R) 16.4 ps
   == psd_top SS/setup
   slack, ps  start                                        end                                          data, ps skew, ps  largest stage
        24.9  u_tile_06                                    u_tile_10                                       480.9    -33.3  cell u_tile_06 (psd_tile) 228.7 ps
        26.3  u_tile_06                                    u_tile_10                                       473.2    -33.3  cell u_tile_06 (psd_tile) 227.0 ps
        28.2  u_tile_07                                    u_tile_14                                       399.7    -24.3  cell u_tile_07 (psd_tile) 223.2 ps
        28.9  u_tile_02                                    u_tile_11                                       387.0    -33.4  cell u_tile_02 (psd_tile) 221.8 ps
        29.5  u_tile_02                                    u_tile_11                                       385.6    -33.4  cell u_tile_02 (psd_tile) 222.9 ps
   == psd_top FF/hold
   slack, ps  start                                        end                                          data, ps skew, ps  largest stage
         7.3  u_control.target_taps[17]$_SDFF_PP0_         u_control.target_taps[35]$_SDFF_PP0_             24.5    +26.3  cell u_control.target_taps[17]$_SDFF_PP0_ (SDFHx4_ASAP7
         8.3  u_target.sum_high[6][0]$_SDFF_PP0_           u_target.sum_high[6][2]$_SDFF_PP0_               25.6    +27.5  cell u_target.sum_high[6][0]$_SDFF_PP0_ (SDFHx4_ASAP7_7
         8.5  u_control.target_taps[18]$_SDFF_PP0_         u_control.target_taps[19]$_SDFF_PP0_             24.9    +26.7  cell u_control.target_taps[18]$_SDFF_PP0_ (SDFHx4_ASAP7
         9.5  u_target.sum_low[2][4]$_SDFF_PP0_            u_target.sum_high[1][4]$_SDFF_PP0_               26.8    +26.8  cell u_target.sum_low[2][4]$_SDFF_PP0_ (SDFHx4_ASAP7_75
         9.7  u_target.sum_high[2][0]$_SDFF_PP0_           u_target.sum_high[4][1]$_SDFF_PP0_               26.0    +27.4  cell u_target.sum_high[2][0]$_SDFF_PP0_ (SDFHx4_ASAP7_7

The tile's worst paths are its sample and flag inputs, which the input
sizing after the tree holds between both margins, and the top's worst setup
paths run from a tile's survivor register through the shuffle to its
successor.

5 DRC windows
=============

Sign-off's DRC of the top, release bars included, judged its draw of 168 of
the die's 840 windows (a grid of 35 by 24, 9.88 by 9.61 um) in run 135 and
found no marker beyond the 15 rules that stock blocks break too.
Six further draws ran on the release layout with ``--seed`` 2 to 7 (runs 140
to 145), each in its own folder with three to five cores, and each passed
with no judged marker. ``scripts/drc_windows.py`` counts the windows that the
draws judged together:

::

   .../rel14c-build/signoff/psd_top/drc: 168 windows, 168 not judged by the runs before it
   .../rel14-drc2/drc: 168 windows, 95 not judged by the runs before it
   .../rel14-drc3/drc: 168 windows, 69 not judged by the runs before it
   .../rel14-drc4/drc: 168 windows, 49 not judged by the runs before it
   .../rel14-drc5/drc: 168 windows, 48 not judged by the runs before it
   .../rel14-drc6/drc: 168 windows, 31 not judged by the runs before it
   .../rel14-drc7/drc: 168 windows, 34 not judged by the runs before it
   together: 494 of 840 windows (58.8%)

.. table:: DRC draws on the release layout

   ===  ====  =======  ===========  ==============  ========
   Run  Seed  Windows  New windows  Markers judged  Time (s)
   ===  ====  =======  ===========  ==============  ========
   135  --    168      168          0               835
   140  2     168      95           0               2,279
   141  3     168      69           0               2,269
   142  4     168      49           0               2,214
   143  5     168      48           0               1,352
   144  6     168      31           0               2,102
   145  7     168      34           0               2,131
   ===  ====  =======  ===========  ==============  ========

The seven draws judged 494 of the 840 windows (58.8%) together, with no
marker; the other 346 were not judged.

6 Metal-only trial
==================

``make eco-metal-top ECO=eco/metal_rev1`` and ``make eco-sources
ECO=eco/metal_rev1`` ran on the routed top of the release layouts (the
record's build, whose final DEF is the release's), and rewired the revision
cells of bit 0:

::

   metal_eco: u_apb.u_revision.g_bit\[0\].u_low/L open, from u_apb.u_revision.g_bit\[0\].low
   metal_eco: u_apb.u_revision.g_bit\[0\].u_high/H to u_apb.u_revision.g_bit\[0\].low
   metal_eco: 2 nets rerouted (2 changed, 0 pushed by the router)
   metal_eco: 0 cells moved

Its own configuration, ``signoff/psd_top_metal.toml`` with ``[frozen]``
against the release 1.4 database, then ran whole with ``--record``, since
the record held release 1.3's trial (run 136):

::

   SIGNOFF PASS psd_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The frozen check found 0 changes of base layers, pins and outline, the rtl
check proved the 53 outputs and 1,554 registers of the patched RTL at metal
revision 1, and setup (+24.9 ps), hold (+7.3 ps) and power (120.5 mW) equal
the release's. The record rows of ``psd_top_metal`` in ``runs/signoff.csv``
are those of this run.

7 CI
====

``.ci/run`` passed 14 of 14 from a fresh clone of ``c117b47`` with an empty
HOME and ``THREADS=5`` (run 137, ``ci: 14 passed, 0 failed``), and again from
a fresh clone of ``c8e214a``, the release commit with its documents (run 139,
``ci: 14 passed, 0 failed``).

8 What was not run
==================

The views were not tried in an SoC flow of their own. Flat hold inside the
tile was read only by ``make flat-timing``.
