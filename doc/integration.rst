==================================
Nooksack-PSD integration notes
==================================

1 Design
========

``psd_top`` is the hard macro of the Nooksack-PSD detector for ASAP7. It takes
two 6-bit ADC samples a cycle of ``clk`` (1.25 GHz), recovers timing and gain
on each of its 16 survivor paths, and delivers two decided bits a cycle with
the decided path's two corrected 8-bit samples. Software configures it through
an APB3 slave on ``pclk`` (100 MHz). The 16 trellis states are copies of the
hardened tile ``psd_tile``, which is delivered with its own views for
reference.

The macro is signed off under sign-off's release bars. The tile passes its
whole sign-off in run 209 with 26 checks, and the top passes its whole
sign-off in run 210 with 29 checks. Both runs come from one build of commit
``625b588`` from a clean checkout with an empty build folder. Every view and
figure of this note is from the layouts of these two runs, which are the
layouts of release 1.6, unless a section names another run. The release
notes give each check with its result.

Release 1.6 mends the configuration copy after a reset of either domain
(sections 4 and 9), and keeps the function, register map, clock, macro pin
list, pin order, sides, layers, outline, supply straps and tile map of
release 1.5. The tile is that of release 1.5, with the same netlist, layout
and views, and its figures in run 209 are those of release 1.5. The top was
laid out again and draws 124.0 mW on the workload at TT against 123.7 mW in
release 1.5 (section 6). ``ID`` reads 0x50534410, as in release 1.5
(interface specification, section 4). Spare cells for metal-only changes
stand at both levels (sections 13 and 14).

2 Hand-off views
================

``make handoff`` builds every view from the committed files into
``build/handoff``, and ``make handoff-check`` reads them back (section 11).
The table lists the views. In the file names, ``slow`` stands for the cell
libraries' SS corner at 0.63 V and 100 C, ``typ`` for TT at 0.70 V and 25 C,
and ``fast`` for FF at 0.77 V and 0 C.

.. table:: Hand-off views

   ===================================  ========================  ==========  ===================================================
   View                                 File                      Corners     Source
   ===================================  ========================  ==========  ===================================================
   Layout of the macro                  ``psd_top.gds``           --          routed top with the 16 tiles and the cells merged
   Abstract of the macro                ``psd_top.lef``           --          routed top database
   Timing view of the macro             ``psd_top_CORNER.lib``    SS, TT, FF  routed top database with the SPEF below, derated
   Netlist of the top                   ``psd_top.v``             --          routed top, tiles as cells
   Parasitics of the top                ``psd_top_CORNER.spef``   SS, TT, FF  final DEF of the top, extracted as sign-off does
   Constraints                          ``psd_top_func.sdc``,     --          committed constraints of the two modes, as applied
                                        ``psd_top_shift.sdc``                 to the final layout
   Abstract of the tile                 ``psd_tile.lef``          --          routed tile database, as the top was built with it
   Timing view of the tile              ``psd_tile_CORNER.lib``   SS, TT, FF  routed tile database, as the top was built with it
   Layout of the tile                   ``psd_tile.gds``          --          routed tile with the cells merged
   Netlist of the tile                  ``psd_tile.v``            --          routed tile
   Parasitics of the tile               ``psd_tile_CORNER.spef``  SS, TT, FF  final DEF of the tile, extracted as sign-off does
   Shuffle report, by pin and by net    ``shuffle.tsv``,          SS          flat timing of both levels (section 10)
                                        ``shuffle_nets.tsv``
   Layouts that the report timed        ``shuffle_stage.txt``     --          flat timing of both levels
   ===================================  ========================  ==========  ===================================================

The parasitics of each level are extracted from its final DEF in OpenROAD
with the platform's RC rules and via resistances, as sign-off extracts them.
These rules hold one process corner, so the three SPEF files of a level carry
the same resistances and capacitances. Each corner's timing view comes from a
router session of its own, which loads only that corner's cell libraries, the
tile's view of the same corner and these parasitics.

The timing views are written from the function mode's constraints without
``set_driving_cell``, because the writer would count the clock port's driver
into every arc, and without the case analysis on ``scan_en``, so that one view
serves both modes. The writer derates the setup and hold arcs by the
constraints' 5% on cells and nets. The delay arcs and the clock tree paths of
the top's views are then derated by the same factors, each early arc by 0.95
and each late arc by 1.05, so that every arc reads as sign-off times the
macro. The tile's views are left as the top was built with them. Exceptions
that end on internal pins are left out of the views. The bound of 800 ps from
the reset pins to their synchronizers is therefore timed as a plain input in
the views, and the multicycle paths into the tiles' static inputs lie inside
the macro.

The constraints are written from a session that applies the committed ones
to the final layout at SS, TT and FF together, and they source no file. Each
port budget counts from the clock arrival at a reference register, the
functional register nearest the mean arrival of its clock's functional
registers at all three corners with the parasitics above. The clock is
stopped at the spare flip-flops while the constraints are applied, so that
no spare cell is counted or chosen, since a metal-only change may take a
spare flip-flop off the tree. ``make handoff-check`` fails on constraints
that name a spare cell as a reference register. Release 1.3's constraints
were written before this rule and counted ``clk`` from
``spare_target_flop1``. Release 1.6's, written from the layout of run 210,
take ``g_column[0].words[4]`` for ``clk`` and ``u_apb.equalizer_taps[2]``
for ``pclk``, where release 1.5's took ``u_equalizer.pair_history[20]`` and
``u_apb.equalizer_taps[70]``. Every exception keeps its reason as a comment.

Timed one corner a session, the outputs read less slack than in sign-off,
which picks a reference register for each corner alone. ``make
handoff-sdc-equiv`` measures the difference. Run on the release 1.4 build
after its release run, it passed and gave outputs 0.7 to 32.2 ps below
sign-off's slack, every port within its budget. Run on the release 1.5
build of ``60c0cb7`` (run 181), it passed: the delivered constraints hold
sign-off's clocks, port delays and exceptions, every port slack is within
0.05 ps of the committed constraints' at the three corners, and the 420
output checks of each mode read 0.5 to 33.5 ps below sign-off's slack, every
port within its budget. Run on the release 1.6 build of ``625b588`` (run
211), it passed with the same three results, and the 420 output checks of
each mode read from 35.4 ps below to 0.4 ps above sign-off's slack.

3 Outline and pins
==================

The macro measures 339.012 x 225.990 um (76,613 um2; release 1.4: 345.870 x
230.580 um). The samples, ``clk`` and
``rst_n`` enter on the west edge, the detector output leaves on the east edge,
and the APB port with ``pclk``, ``presetn`` and ``sector_gate``, and the scan
ports, sit in two groups on the south edge. The north edge carries no pin.
Every pin has a fixed place, which the layout flow sets in the floorplan and
no later stage moves, so the pins stay where this section gives them from one
layout of the macro to the next. Signal pins lie on M4 on the west and east
edges and on M5 on the south edge, each 0.024 um wide and 0.084 um deep, on
the layer's tracks and 0.192 um apart within a group.

The table gives each pin, or each bus whose bits follow each other at one
pitch, with the centres of its first and last pin along the edge, counted from
the south-west corner (y on the west and east edges, x on the south edge).
The first centre belongs to the lowest bit. The table is generated from the
delivered LEF by ``scripts/handoff_pins.py --write``, together with the table
of power pins in section 6, and ``make handoff-check`` fails when either table
differs from the LEF, as it does for a single pin moved by one track. The LEF
gives every pin's own rectangle.

.. begin pin table

.. table:: Signal pins

   ====================  ====  ===  =====  =====  ==========  ==========  =========
   Port                  Bits  Dir  Edge   Layer  First (um)  Pitch (um)  Last (um)
   ====================  ====  ===  =====  =====  ==========  ==========  =========
   ``adc_sample0[0:5]``  6     in   west   M4     68.748      0.192       69.708
   ``rst_n``             1     in   west   M4     70.092      -           70.092
   ``clk``               1     in   west   M4     70.476      -           70.476
   ``adc_sample1[0:5]``  6     in   west   M4     70.860      0.192       71.820
   ``apb_rdata[0:31]``   32    out  south  M5     57.276      0.192       63.228
   ``apb_ready``         1     out  south  M5     63.420      -           63.420
   ``apb_slverr``        1     out  south  M5     63.612      -           63.612
   ``presetn``           1     in   south  M5     63.996      -           63.996
   ``pclk``              1     in   south  M5     64.380      -           64.380
   ``apb_sel``           1     in   south  M5     64.764      -           64.764
   ``apb_enable``        1     in   south  M5     64.956      -           64.956
   ``apb_write``         1     in   south  M5     65.148      -           65.148
   ``apb_addr[0:11]``    12    in   south  M5     65.340      0.192       67.452
   ``apb_wdata[0:31]``   32    in   south  M5     67.644      0.192       73.596
   ``sector_gate``       1     in   south  M5     74.172      -           74.172
   ``scan_en``           1     in   south  M5     98.412      -           98.412
   ``scan_in[0:16]``     17    in   south  M5     98.796      0.192       101.868
   ``scan_out[0:16]``    17    out  south  M5     102.252     0.192       105.324
   ``det_valid``         1     out  east   M4     68.556      -           68.556
   ``det_bits[0:1]``     2     out  east   M4     68.748      0.192       68.940
   ``det_sample0[0:7]``  8     out  east   M4     69.132      0.192       70.476
   ``det_sample1[0:7]``  8     out  east   M4     70.668      0.192       72.012
   ====================  ====  ===  =====  =====  ==========  ==========  =========

.. end pin table

The two bits of ``apb_addr[1:0]`` are not connected inside, since the register
map is word-addressed, and keep their places in the bus.

The tile ``psd_tile`` is delivered with its own abstract for the top's
timing and its metal-only revisions. Its pins have fixed places by the tile
pin plan (detector specification, section 10.2), so the abstract is the same
in every build. The tables below are generated from the tile's LEF by
``scripts/handoff_pins.py --prefix tile --write``, and the tile's views and
``make handoff-check`` fail when the LEF differs from them, as they do for one
survivor input moved by two tracks.

.. begin tile pin table

.. table:: Signal pins

   =========================  ====  ===  =====  =====  ==========  ==========  =========
   Port                       Bits  Dir  Edge   Layer  First (um)  Pitch (um)  Last (um)
   =========================  ====  ===  =====  =====  ==========  ==========  =========
   ``expected[0:31]``         32    in   west   M4     5.964       0.192       11.916
   ``start_phase[0:12]``      13    in   west   M4     12.108      0.192       14.412
   ``start_freq[0:11]``       12    in   west   M4     14.604      0.192       16.716
   ``sample0[0:7]``           8     in   west   M4     16.908      0.192       18.252
   ``sample_live``            1     in   west   M4     18.444      -           18.444
   ``sample_first``           1     in   west   M4     18.636      -           18.636
   ``rst``                    1     in   west   M4     19.020      -           19.020
   ``clk``                    1     in   west   M4     19.404      -           19.404
   ``run``                    1     in   west   M4     19.788      -           19.788
   ``sample1[0:7]``           8     in   west   M4     20.172      0.192       21.516
   ``state_digit[0:1]``       2     in   west   M4     21.708      0.192       21.900
   ``start_gain[0:8]``        9     in   west   M4     22.092      0.192       23.628
   ``loop_shift[0:11]``       12    in   west   M4     23.820      0.192       25.932
   ``expected[32:63]``        32    in   west   M4     26.124      0.192       32.076
   ``branch_3[0:24]``         25    out  south  M5     4.716       0.096       7.020
   ``pred_branch_3[0:24]``    25    in   south  M5     7.308       0.096       9.612
   ``branch_2[0:24]``         25    out  south  M5     22.812      0.096       25.116
   ``pred_branch_2[0:24]``    25    in   south  M5     25.404      0.096       27.708
   ``pred_branch_1[0:24]``    25    in   south  M5     32.988      0.096       35.292
   ``branch_1[0:24]``         25    out  south  M5     35.580      0.096       37.884
   ``pred_branch_0[0:24]``    25    in   south  M5     51.084      0.096       53.388
   ``branch_0[0:24]``         25    out  south  M5     53.724      0.096       56.028
   ``scan_in[1]``             1     in   east   M4     16.716      -           16.716
   ``scan_out[1]``            1     out  east   M4     16.908      -           16.908
   ``corrected0[0:7]``        8     out  east   M4     17.292      0.192       18.636
   ``corrected1[0:7]``        8     out  east   M4     18.828      0.192       20.172
   ``history_tail[0:1]``      2     out  east   M4     20.364      0.192       20.556
   ``scan_en``                1     in   east   M4     20.940      -           20.940
   ``scan_out[0]``            1     out  east   M4     21.132      -           21.132
   ``scan_in[0]``             1     in   east   M4     21.324      -           21.324
   ``pred_survivor_3[73:0]``  74    in   north  M5     2.700       0.096       9.708
   ``pred_survivor_2[73:0]``  74    in   north  M5     19.500      0.096       26.508
   ``survivor[0:73]``         74    out  north  M5     26.892      0.096       33.900
   ``pred_survivor_1[0:73]``  74    in   north  M5     34.284      0.096       41.292
   ``pred_survivor_0[0:73]``  74    in   north  M5     51.084      0.096       58.092
   =========================  ====  ===  =====  =====  ==========  ==========  =========

.. end tile pin table

.. begin tile strap table

.. table:: Power pins

   =======  =====  =========  ==========  =====  ==========  ==========  =========
   Net      Layer  Run        Width (um)  Count  Pitch (um)  First (um)  Last (um)
   =======  =====  =========  ==========  =====  ==========  ==========  =========
   ``VDD``  M6     east-west  0.288       7      5.400       1.437       33.837
   ``VSS``  M6     east-west  0.288       7      5.400       1.053       33.453
   =======  =====  =========  ==========  =====  ==========  ==========  =========

.. end tile strap table

4 Clocks and resets
===================

The macro has two clocks, which are asynchronous to each other. Both are
rising-edge clocks. The table gives them with the uncertainty and derates
that the constraints charge.

.. table:: Clocks

   ========  ======  ===========  ===============================  ===========================================
   Clock     Period  Pin          Uncertainty, setup and hold      Clocks
   ========  ======  ===========  ===============================  ===========================================
   ``clk``   800 ps  west, M4     25 ps, 8 ps                      datapath, tiles, core-side control
   ``pclk``  10 ns   south, M5    25 ps, 8 ps                      APB registers, ``sector_gate`` register
   ========  ======  ===========  ===============================  ===========================================

``clk`` must be the ADC clock divided by two, with the samples launched on its
rising edge. Cell and net delays carry derates of 5% early and late at every
corner.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous at the pin, and each passes a two-stage
synchronizer into its own domain. A domain is in reset from the second rising
edge of its clock after its pin falls to the second rising edge after the pin
rises, so its clock must run during reset. The resets are applied in this
order:

#. Start ``clk`` and ``pclk``.
#. Pull ``rst_n`` and ``presetn`` low, in either order, and hold each for at
   least three rising edges of its own clock.
#. Release both, in either order. An APB access that starts before the
   ``pclk`` domain leaves reset waits with ``apb_ready`` low and completes
   afterwards.
#. Write the configuration over APB, then raise ``sector_gate`` (section 9).

Either reset can be asserted alone at any time. A ``clk`` reset stops a
running sector at once and clears the outputs, and the ``clk`` domain then
copies the configuration again before it accepts a sector. That copy is
granted once the ``clk`` domain has seen four ``pclk`` edges after the reset,
so ``pclk`` must run and its domain be out of reset for it. A ``pclk`` reset
returns the APB registers to their reset values and lowers the registered gate,
so a running sector drains. A copy under way completes, and a copy of the
reset values follows before the next sector. The interface specification,
section 5, gives the edges at which each domain enters and leaves reset, and
the detector specification, section 11, the times to the copy after a
``clk`` reset.

5 Port timing
=============

Every port budget counts from the mean arrival of its clock at the macro's
registers. The SoC must clock the registers that drive or capture a port at
that arrival, so it balances its clock tree to the macro's clock pin plus the
mean insertion delay of the table below. An input budget is the SoC's share of
the cycle, from that clock edge to the pin, and an output budget is the SoC's
share from the pin to the capturing register's setup. The macro meets hold
with a minimum delay of 0 ps at every port.

.. table:: Port budgets in the function mode

   ====================================================  ====  =====  =======  =======
   Ports                                                 Dir   Clock  Max, ps  Min, ps
   ====================================================  ====  =====  =======  =======
   ``adc_sample0``, ``adc_sample1``, ``scan_in[15:0]``   in    clk    320      0
   ``det_bits``, ``det_sample0``, ``det_sample1``,       out   clk    400      0
   ``det_valid``, ``scan_out[15:0]``
   ``apb_sel``, ``apb_enable``, ``apb_write``,           in    pclk   4,500    0
   ``apb_addr``, ``apb_wdata``, ``sector_gate``,
   ``scan_in[16]``
   ``apb_rdata``, ``apb_ready``, ``apb_slverr``,         out   pclk   4,500    0
   ``scan_out[16]``
   ====================================================  ====  =====  =======  =======

The budgets assume that every input is driven by ``BUFx4_ASAP7_75t_R`` and that
every output drives 10 fF. ``rst_n`` and ``presetn`` are bounded to 800 ps
from the pin to the first stage of their synchronizers, and are not timed for
hold. ``scan_en`` is held low in this mode. In the shift mode both clocks run
at 10 ns and every port has 4.5 ns each way. The APB read data, ``apb_ready``
and ``apb_slverr`` also depend combinationally on the APB inputs in the access
phase, and the views carry these arcs.

The mean insertion delays in the table are those of run 210, measured with
the driver above at the clock pin, as the budgets count it. The earliest and
latest insertion are the clock tree paths of the views built from run 210
for a rising edge with no slew at the pin, with the early and late derates.

.. table:: Clock insertion delay

   ======  =====================  ============================  =====================  ============================
   Corner  ``clk`` mean, ps       ``clk`` earliest to latest    ``pclk`` mean, ps      ``pclk`` earliest to latest
   ======  =====================  ============================  =====================  ============================
   SS      278.1                  228.3 to 293.2                64.3                   42.6 to 52.9
   TT      218.8                  179.6 to 231.1                48.8                   34.0 to 42.7
   FF      187.7                  149.9 to 202.9                41.0                   29.7 to 37.6
   ======  =====================  ============================  =====================  ============================

The read-back of section 11 times every port through the timing views of each
corner in both modes, with the budgets above. It clocks the SoC's registers as
sign-off clocks the reference register of each clock, launching with its early
arrival for hold and its late arrival for setup and capturing with the other,
and it derates the drive of each input as sign-off does. The table sets a few
of these arcs in the function mode beside the slack that sign-off gives the
same port in run 210, from the read-back of the release run on the views of
run 210. The arc is the setup or hold time at an input and the delay from the
clock to the pin at an output.

.. table:: Port arcs against sign-off

   ==================  =====  ======  =======  ================  ===================
   Port                Check  Corner  Arc, ps  Slack, views, ps  Slack, sign-off, ps
   ==================  =====  ======  =======  ================  ===================
   ``adc_sample1[3]``  setup  SS      5.9      171.0             170.8
   ``adc_sample1[3]``  setup  TT      39.0     264.9             264.7
   ``adc_sample1[3]``  setup  FF      57.4     316.3             315.9
   ``apb_wdata[17]``   hold   SS      4.8      35.6              50.8
   ``apb_wdata[17]``   hold   TT      10.8     19.4              30.3
   ``apb_wdata[17]``   hold   FF      13.3     11.5              19.4
   ``det_bits[0]``     setup  SS      420.2    200.2             241.9
   ``det_bits[0]``     setup  TT      319.9    250.3             282.4
   ``det_bits[0]``     setup  FF      265.8    278.4             304.5
   ``det_bits[0]``     hold   SS      361.2    64.8              105.3
   ``det_bits[0]``     hold   TT      277.1    41.1              72.7
   ``det_bits[0]``     hold   FF      231.1    27.7              52.9
   ``sector_gate``     hold   FF      14.9     9.9               10.2
   ==================  =====  ======  =======  ================  ===================

Through the views, the worst port slack in the function mode is 105.5 ps
for setup at SS (``scan_out[6]``) and 6.9 ps for hold at FF
(``apb_wdata[2]``). The worst ports in sign-off are ``scan_in[13]`` for
setup at SS with 114.6 ps and ``apb_wdata[2]`` for hold at FF with 7.2 ps.
The table gives the range of the views' slack less sign-off's over all ports
in both modes, from the read-back on the views of run 210. Where the views
read less, sign-off's figure may also be that of the worst path into an
endpoint, which need not be the port's own worst path.

.. table:: Views' slack less sign-off's, run 210

   ======  ================  ================  ================  ================
   Corner  Setup, func, ps   Hold, func, ps    Setup, shift, ps  Hold, shift, ps
   ======  ================  ================  ================  ================
   SS      -64.1 to +0.3     -40.9 to +0.7     -64.1 to +0.3     -40.9 to +0.7
   TT      -88.1 to +0.3     -31.6 to +0.8     -88.1 to +0.3     -31.6 to +0.8
   FF      -28.3 to +0.4     -25.3 to +0.7     -28.3 to +0.4     -25.3 to +0.7
   ======  ================  ================  ================  ================

The port buffers of the scan and APB inputs stand at their pins, so no port
net is long, and no port reads more than 0.8 ps above sign-off in either mode
at any corner.

6 Power
=======

The supply pins are the M8 and M9 straps of the macro's grid, in VDD and VSS
pairs. The table gives them as the LEF does, with the centres of the first and
last strap counted from the west edge for M9 and from the south edge for M8.
It is generated with the pin table of section 3.

.. begin strap table

.. table:: Power pins

   =======  =====  ===========  ==========  =====  ==========  ==========  =========
   Net      Layer  Run          Width (um)  Count  Pitch (um)  First (um)  Last (um)
   =======  =====  ===========  ==========  =====  ==========  ==========  =========
   ``VDD``  M8     east-west    1.600       14     16.512      5.551       220.207
   ``VDD``  M9     north-south  1.600       18     18.072      12.814      320.038
   ``VSS``  M8     east-west    1.600       14     16.512      2.951       217.607
   ``VSS``  M9     north-south  1.600       19     18.072      10.214      335.510
   =======  =====  ===========  ==========  =====  ==========  ==========  =========

.. end strap table

The straps, unchanged since release 1.5, follow that release's smaller tile
pitch. An SoC grid built on release 1.4's straps misses them after a few
straps, so the SoC's M9 and above must be drawn again from the table above.
Release 1.4's straps were the following.

.. table:: Power pins of release 1.4

   =======  =====  ===========  ==========  =====  ==========  ==========  =========
   Net      Layer  Run          Width (um)  Count  Pitch (um)  First (um)  Last (um)
   =======  =====  ===========  ==========  =====  ==========  ==========  =========
   ``VDD``  M8     east-west    1.600       14     16.912      5.226       225.082
   ``VDD``  M9     north-south  1.600       19     18.336      14.248      344.296
   ``VSS``  M8     east-west    1.600       14     16.912      2.626       222.482
   ``VSS``  M9     north-south  1.600       19     18.336      11.648      341.696
   =======  =====  ===========  ==========  =====  ==========  ==========  =========

The SoC's grid connects to every M9 strap from above. Inside, the grid has two
M5 straps of each net in every vertical channel and via stacks down to the
tiles' M6 (detector specification, section 10.3). The static drop of the top
was analysed in run 210 with every M9 strap fed over its whole length at
0.70 V and with the power of the workload below. The worst net drops 0.93%
(6.5 mV), within the top's share of 1% of the 3% allowed to a rail, and the
tile's own drop of 0.58% (4.1 mV, run 209, unchanged from release 1.5) adds
inside each tile. A grid that feeds the straps at fewer points gives a larger
drop.

The power in the table is that of the bench's sustained workload at TT
(2,706.3 ns, 335.5 nJ), from run 210. The 16 tiles count at 16 times the
figure of the tile's own run 209, 6.945 mW each as in release 1.5, which the
tile bench's run ``test=basic`` gives. Release 1.5 drew 123.7 mW in the same
way.

.. table:: Power at TT

   ==========================  =============  ==============  ============  ==========
   Part                        Internal, mW   Switching, mW   Leakage, mW   Total, mW
   ==========================  =============  ==============  ============  ==========
   top's own cells             4.82           8.00            0.03          12.85
   16 tiles                    62.41          48.11           0.61          111.13
   whole macro                 67.23          56.11           0.64          123.97
   ==========================  =============  ==============  ============  ==========

Of the 220,238 placed cells (16 tiles of 12,748 and 16,270 of the top, 2,484
of them spare cells), 20.45% are SLVT (21.56% in each tile and 6.53% among
the top's own cells), within the limit of 25% on the whole macro
(``make vt-share`` on the layouts of runs 209 and 210). The timing views carry
no power data.

7 Routing over the macro
========================

The LEF obstructs M1 to M9 over the whole outline, so the SoC routes no signal
over the macro and reaches every signal pin from outside its edge. Inside, the
tiles route their signals on M2 to M5 under supply straps on M6, and the top
routes its signals on M2 to M7, over the tiles on M6 between the tiles'
straps and on M7. The top's grid uses M5 in the channels and M8 and M9 over the
whole macro.

8 Test
======

``scan_en`` selects shift in every scan flip-flop and opens every clock gate,
and it must be held low in operation. Both clocks shift at 10 ns, and every
port has 4.5 ns each way in the ``shift`` mode. The table lists the chains.
Chains 0 to 15 invert, so a bit shifted into one of them leaves inverted.
Chain 16 does not invert.

.. table:: Scan chains

   =======  =====  ================  ================  ========================================================
   Chain    Clock  Input             Output            Flip-flops
   =======  =====  ================  ================  ========================================================
   0 to 6   clk    ``scan_in[i]``    ``scan_out[i]``   1,103 each: both chains of tile ``i`` (1,016) and 87 of
                                                       the top's ``clk`` flip-flops near it
   7        clk    ``scan_in[7]``    ``scan_out[7]``   1,097: both chains of tile 7 and 81 of the top's
                                                       ``clk`` flip-flops near it
   8 to 15  clk    ``scan_in[i]``    ``scan_out[i]``   1,103 each, as chain 0
   16       pclk   ``scan_in[16]``   ``scan_out[16]``  176: every ``pclk`` flip-flop
   =======  =====  ================  ================  ========================================================

The lengths and the inversion were traced in the routed netlists of run 210,
and a gate-level run in the release run shifted 64 bits through each chain
without error, each at the expected cycle and polarity (``make scan-top``).
No chain ends on the first stage of a synchronizer.

9 Start-up and operation
========================

After both resets, software writes the configuration (equalizer taps, target,
start values and loop shifts, in any order) and then raises ``sector_gate`` for
each sector. A write while a sector runs takes effect at the next sector, and
``STATUS.pending`` shows that a copy is still due. ``STATUS.active`` reads 0
once the detector is idle, that is when a sector has drained, no copy is
under way and, after a ``clk`` reset, the copy that the reset calls for is
over. A gate raised after ``STATUS`` reads 0 starts a sector from idle. The
first word of a sector reaches the east pins 28 cycles after its first pair
was on the west pins (detector specification, section 11), and ``det_valid``
marks every word of a sector. Sign-off's bench
runs measured this latency of 28 cycles in run 91 and again in run 210.

10 Shuffle wires
================

The shuffle report times every wire between the tiles in the flat netlist of
both routed levels at SS, and takes each net's worst sink. Its budgets are
those of the tile's constraints, by bus and bit group (State tile port
budgets, section 3). The table gives its result on the layouts of runs 209
and 210.

.. table:: Shuffle wires at SS

   ============================================  =====  ==========  =========  =========  ===========
   Nets                                          Count  Budget, ps  Worst, ps  Mean, ps   Over budget
   ============================================  =====  ==========  =========  =========  ===========
   survivor, path metric ``pm``, bits [9:0]      160    200         182.2      147.5      0
   survivor, loop values, bits [43:10]           544    300         276.3      178.3      0
   survivor, history ``hist``, bits [73:44]      480    425         348.3      200.9      0
   branch values, bits [24:0]                    1,600  200         180.2      63.6       0
   ============================================  =====  ==========  =========  =========  ===========

Every one of the 2,784 nets meets its budget. The smallest margin is 17.8 ps,
on bit 4 of the path metric from tile 14 to tile 10. The top's ECO stage
times the same connections on the extracted routes and sizes up the
repeaters of any net over its budget. In run 210 it sized up 5 repeaters in
its first round and then found none of the 6,336 connections over its bound.
Flat timing of both levels meets at SS with 23.3 ps on the survivor paths and
70.0 ps on the branch paths, since the tiles take less than their shares.

11 Read-back of the views
=========================

``make handoff-check`` reads each view once in the tool that consumes it and
stops at the first step that finds a fault. The table lists what is read and what is checked.

.. table:: Read-back

   ============================  ==========  =============================================================
   Views                         Tool        Checked
   ============================  ==========  =============================================================
   ``psd_top.gds``,              KLayout     one top cell, no empty cell, geometry in every referenced
   ``psd_tile.gds``                          cell, 16 placed tiles, extent within the outline
   ``psd_top.lef`` and           router      linked in a netlist that places the macro once, with the
   ``psd_top_CORNER.lib``                    outline, every port as a LEF pin with shapes and a Liberty
                                             pin of the same direction, VDD and VSS on M8 and M9,
                                             obstructions on M1 to M9, and every port timed in both modes
                                             at each corner against the budgets of section 5, at most 1 ps
                                             above sign-off's slack
   ``psd_tile.lef`` and          router      linked with ``psd_top.v``, with 16 copies, the outline, the
   ``psd_tile_CORNER.lib``                   pins as above, VDD and VSS on M6 and obstructions on M1 to M5
   ``psd_top.v``,                router      linked with the tile's views, every loaded driver annotated,
   ``psd_top_CORNER.spef``,                  the function mode timed at each corner and the shift mode at
   ``psd_top_func.sdc``,                     SS, each with a finite worst slack
   ``psd_top_shift.sdc``
   ``psd_tile.v``,               router      linked with the cells, every loaded driver annotated
   ``psd_tile_CORNER.spef``
   pin and strap tables          --          equal to those generated from ``psd_top.lef`` and
                                             ``psd_tile.lef``
   spare tables                  --          equal to those read from the final DEF of each level
   ``psd_top_func.sdc``,         --          no ``source`` or ``read_sdc`` of another file, no path
   ``psd_top_shift.sdc``                     outside the hand-off folder, no environment variable
   ============================  ==========  =============================================================

``make handoff-check`` passed in the release run on the views of run 210.
Through the tile's views and the extracted parasitics, the top reads a worst
setup slack of 27.8 ps at SS and a worst hold slack of 7.2 ps at FF in the
function mode, against 28.0 ps and 7.2 ps in sign-off (run 210). In the shift
mode the top reads 392.2 ps of setup and 23.8 ps of hold at SS. 176 drivers
of the top and 138 of the tile have neither load nor parasitics. Most of
them are the open outputs of the spare cells and of the revision field's
high cells (section 13), and the others are unused adder and tie cell
outputs and the unread inputs ``apb_addr[1:0]``.

``make handoff-check-bad`` makes bad inputs and passes only when the
read-back refuses each: a copy of the top's GDS with an empty cell placed in
it, a copy of its LEF without the pin ``det_valid``, a copy with
``adc_sample0[3]`` moved by one M4 track, a copy of the tile's LEF with the
survivor input ``pred_survivor_2[5]`` moved by two M5 tracks, a copy of the
top's final DEF without the spare cluster ``apb``, the delivered
``psd_top_func.sdc`` with a ``source`` of a file that its folder lacks, the
same file with ``spare_target_flop1`` as the reference register of ``clk``,
the committed constraints, which source a file of the sign-off installation,
and the top's SS view as the writer left it, without the derate on its delay
arcs. The GDS fails the cell tree check. The LEF without the pin fails the
pin table and the router's read-back, which names the missing pin. The moved
pin fails the pin table, and the moved tile pin fails the tile's pin table.
The DEF without the cluster fails the top's spare table. The SDC with a
missing file and the committed one fail the scan and the router's
read-back, and the SDC with the spare reference fails the scan. The view
without the derate reads more than 1 ps above sign-off at 39 port checks, by
up to 14.9 ps of setup slack at ``apb_rdata[0]`` at SS. It passed in the
release run on the views of run 210, and refused all 12 bad inputs there.

The read-back does not compare the LEF's pin shapes with the GDS, does not run
DRC or LVS on the GDS (sign-off does), and does not read the shuffle report.
The timing views were not tried in an SoC flow of their own.

12 Status
=========

``make signoff THREADS=12`` ran once from a clean checkout of commit
``625b588`` with an empty build folder, and ended without an error.
Both levels ran under sign-off's release bars (``signoff run --release``),
which compare every figure with the record of the release layouts (run 160
for the tile, run 205 for the top). The run rebuilt the tile to GDS and
signed it off (run 209), rebuilt the top with the tile's views and signed
it off (run 210), ran the own checks and the four-state runs, built the
views with ``make handoff``, read them back with ``make handoff-check``,
tried the bad inputs of ``make handoff-check-bad`` and listed the worst
paths. Sign-off printed these verdicts:

::

   SIGNOFF PASS psd_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS psd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The table gives the results.

.. table:: Release run

   ============================  ===========  ====================================================
   Step                          Result       Figures
   ============================  ===========  ====================================================
   sign-off of ``psd_tile``      PASS         26 checks, setup +5.5 ps (SS), hold +4.9 ps (FF,
                                              ``sample1[7]``), 6.945 mW (TT)
   sign-off of ``psd_top``       PASS         29 checks, setup +28.0 ps (SS), hold +7.2 ps (FF),
                                              124.0 mW (TT), die area 76,613 um2 within
                                              77,500 um2, 0 judged DRC markers
   own checks                    PASS         scan, flat timing, skew, shuffle wires, loop delay,
                                              SLVT share and the four-state runs
   ``make handoff``              built        every view of section 2
   ``make handoff-check``        PASS         every step, pin, strap and spare tables equal to the
                                              layouts, no spare reference, views at most 0.8 ps
                                              above sign-off
   ``make handoff-check-bad``    PASS         all 12 bad inputs refused (section 11)
   ============================  ===========  ====================================================

Sign-off's lock check had nothing to compare in the clone, which lies outside
the project's working folder. Flat timing of both levels meets setup with
23.3 ps at SS and hold with 35.6 ps at FF, and the clock arrivals at the
recursion registers of the 16 tiles spread over 15.3 ps at SS and 15.7 ps
at FF. Sign-off's DRC of the top ran its deck on 157 of the die's 782
windows in the release run and judged no marker there. 31 further draws on
the release 1.6 layout (runs 212 and 216) found no marker either, and the 32
together judged 698 of the 782 windows. The draws of release 1.5 ran on its own
layout. The top's global routing ends 16 tracks over
the adjusted capacity (10 after the flow's repair), and detailed routing
clears it with no marker. The views were not tried in an SoC flow of their
own.

13 Spare cells
==============

Both levels carry clusters of 18 spare cells for metal-only changes (detector
specification, section 10.5), and the top carries the two tie cells of each
metal revision bit. A spare cell is named ``spare_<cluster>_<cell>``, so that
an ECO script finds a cluster's cells by name, and its inputs are tied to the
cluster's tie-low (``spare_<cluster>_low``) and tie-high
(``spare_<cluster>_high``) nets. The spare flip-flops are on the tree of
``clk`` and on no scan chain, and the equivalence checks pass with them in the
netlists, since their outputs are open.

The tables give the lower left corner of each cluster's row, read from the
final layouts by ``scripts/spare_table.py``, and ``make handoff-check``
compares them with the layouts. Every register of the tile lies within 13 um
of a cluster's centre, and every register of the top within 70 um (at most
11.7 um in the tile of run 209 and 59.2 um in the top of run 210). The top's
APB cluster stands at the centre of the APB block's own registers.

.. begin tile spare table

.. table:: Spare clusters of the tile

   ========  ======  ======  =====
   Cluster   x (um)  y (um)  Cells
   ========  ======  ======  =====
   ``x0y0``  3.510   9.720   18
   ``x0y1``  3.510   28.080  18
   ``x1y0``  18.414  9.450   18
   ``x1y1``  18.414  28.350  18
   ``x2y0``  33.372  9.720   18
   ``x2y1``  33.372  28.080  18
   ``x3y0``  48.276  9.720   18
   ``x3y1``  48.276  28.080  18
   ========  ======  ======  =====

.. end tile spare table

.. begin top spare table

.. table:: Spare clusters of the top

   =============  =======  =======  =====
   Cluster        x (um)   y (um)   Cells
   =============  =======  =======  =====
   ``apb``        57.024   7.560    18
   ``equalizer``  7.290    72.360   18
   ``output``     326.160  83.970   18
   ``pick``       168.588  21.330   18
   ``target``     118.152  7.830    18
   ``v1h1``       97.362   70.200   18
   ``v2h1``       169.668  69.930   18
   ``v2h3``       169.668  169.290  18
   ``v3h1``       241.920  70.200   18
   ``v3h3``       241.920  169.020  18
   =============  =======  =======  =====

.. end top spare table

The revision cells ``u_apb.u_revision.g_bit[i].u_high`` and ``u_low`` stand
in one row at (60.912, 7.830) um, in bit order from the west, each bit's
pair abutting with the high cell to the west. The low cells drive the bits of
revision 0, and the high cells' outputs are open.

14 Metal-only changes
=====================

A metal-only change rewires cells that the layout already holds. Every cell,
fill and tap cell, pin and the outline stay where the release put them, and
only the signal wires on M2 to M7 and the vias V1 to V6 change, so the masks
of the base layers, of M1 and of the supply grid are kept. Such a change may
use the spare cells, whose names begin with ``spare_`` (spare tables, section
13), and the tie cells of the metal revision in ``u_apb.u_revision``.

A change is asked for as a change list of each level that it changes,
committed as ``eco/metal_NAME/top.tsv`` or ``eco/metal_NAME/tile.tsv`` with
one row for each pin. The table gives the rows.

.. table:: Rows of a change list

   ==========================  =======================================================
   Row                         Change
   ==========================  =======================================================
   ``INSTANCE PIN NET``        the pin leaves its net and joins ``NET``, which exists
                               or which an earlier row created
   ``INSTANCE PIN +NET``       the open output of a spare or revision cell gets the
                               new net ``NET``
   ``INSTANCE PIN -``          the pin of a spare or revision cell is left open
   ==========================  =======================================================

Names are those of the routed database, with brackets escaped, as in
``u_apb.u_revision.g_bit\[0\].u_high``. A new function is built by giving a
spare gate's inputs existing nets (or, by a row of their own, the cluster's
tie nets), giving its output a new net, and moving the loads that must see
the new function onto that net. ``scripts/metal_changes.py`` reads the list
against the base netlist before the layout is opened and stops at the first
row that cannot be carried by metal alone, with its reason. It refuses a row
that places, moves or sizes a cell, an output pin of a cell other than a
spare or revision cell, a new net started at an input, an input of another
cell left open, a net left with two drivers or with loads and no driver, and
a used spare cell whose input was left on its tie net without a row that
names it. Each of these refusals has a bad list in ``tests/metal_eco``, and
CI runs them. An RTL, model or bench change that goes with the list is a
patch beside it (``rtl.patch``, ``model.patch``, ``bench.patch``), which make
applies to a copy of the sources, so that the committed sources and the
release database stay as they are. When the model or the case generator
changes, the copy's cases are written again by the copy's generator.

A change of the top is made on the release's routed top and signed off with
these commands:

::

   make eco-metal-top ECO=eco/metal_NAME THREADS=4
   make eco-sources ECO=eco/metal_NAME
   signoff run signoff/psd_top_metal.toml -D eco=metal_NAME
   make eco-equiv-top ECO=eco/metal_NAME

The first command checks the list, rewires the pins, takes the wires off each
net that a row joins or leaves, routes those nets again around the wiring
already in place, and writes the database, DEF, netlist, parasitics, GDS and
final reports as the flow variant ``metal_NAME`` beside the release layout.
It prints each changed net with its routed length, the cluster of its spare
cells and its box (``6_0_metal_eco_changed.txt``), the nets rerouted and the
cells moved (``6_0_metal_eco_nets.txt``, ``6_0_metal_eco_cells.txt``), and
the worst setup path at SS and hold path at FF through each changed net
(``6_0_metal_paths_setup.txt``, ``6_0_metal_paths_hold.txt``), timed with the
level's constraints and the specification's derates and uncertainty. A path
that misses is mended with spare buffers or inverters in the same list, never
by moving a cell. The second command writes the patched sources with design
files that name them. The sign-off configuration includes the top's limits,
runs the patched bench on the patched RTL and on the ECO's netlists, and its
frozen check fails if any cell, fill cell or pin, or the outline, differs from
the release's routed database. The last command proves the ECO's netlist
equivalent to the patched RTL.

A change of the tile is made on the release's routed tile, and then the top
is built with 16 tiles of the changed master, changing the top's own layers
only at the revision cells of its own list:

::

   make eco-metal-tile eco-sources ECO=eco/metal_NAME THREADS=4
   signoff run signoff/psd_tile_metal.toml -D eco=metal_NAME --out build/signoff/psd_tile_metal_NAME
   make eco-equiv-tile eco-views-tile eco-tile-top eco-checks-tile-top ECO=eco/metal_NAME THREADS=4
   signoff run signoff/psd_top_metal.toml -D eco=metal_NAME -D views=build/top/views_metal_NAME \
       -D tile_layout=build/tile/layout/results/asap7/psd_tile/metal_NAME \
       -D tile_report=build/signoff/psd_tile_metal_NAME/report.json

``eco-views-tile`` writes the changed tile's abstract and timing views one
corner a session, as for the release, and compares the tile's pins with the
pin table (section 3). ``eco-tile-top`` runs the top's list with those views
and the changed tile's GDS and proves the top's netlist equivalent, and
``eco-checks-tile-top`` runs the flat timing across the boundary, the skew
across tiles and the shuffle report on the result. The top's gate simulation
runs the tiles from their RTL, so the tile's own sign-off is the one that
simulates the changed tile's netlist. A sign-off configuration whose figures
are not yet in ``runs/signoff.csv`` fails its record check until a run with
``--record`` has written them.

The table gives the hand-off views that a metal-only change replaces. The
abstracts and the pins are never among them.

.. table:: Views replaced by a metal-only change

   ===========================================  =================  ===================
   View                                         Change of the top  Change of the tile
   ===========================================  =================  ===================
   ``psd_top.gds``                              new                new (tile merged)
   ``psd_top.v``, ``psd_top_CORNER.spef``       new                new
   ``psd_top_CORNER.lib``                       new                new
   ``psd_tile.gds``, ``psd_tile.v``             --                 new
   ``psd_tile_CORNER.lib``, ``_CORNER.spef``    --                 new
   ``psd_top.lef``, ``psd_tile.lef``, pins      unchanged          unchanged
   ===========================================  =================  ===================

A row ``INSTANCE location X Y`` once moved a cell, and the frozen check
refused that layout (run record 31). The list check now refuses the row
before the layout is opened.

The trials below ran this flow, as it stands at commit ``01742d1``, on the
release 1.5 layouts, and no metal-only trial has run on release 1.6.

Each bit of the metal revision (``ID[3:0]``) is read from the net of its low
cell, ``u_apb.u_revision.g_bit\[i\].low``. A bit is set to 1 by leaving the
pin ``L`` of its low cell open and joining the pin ``H`` of its high cell to
that net. ``eco/metal_rev1`` does so for bit 0, so that ``ID`` reads
0x50534411, and sets the metal revision to 1 in the RTL and the bench. Its
trial on the release 1.4 layout rerouted 2 nets, moved no cell and gave
SIGNOFF PASS under ``signoff/psd_top_metal.toml`` with 30 checks, ``frozen``
(base layers, pins and outline against the release 1.4 database) among them
(run 136, run record 37), as its trial on release 1.3 had (run 96). On the
release 1.5 layout it rerouted the same 2 nets, moved no cell and gave
SIGNOFF PASS with 30 checks, ``frozen`` against the release 1.5 database
among them (run 182, run record 38). Its layout is not part of the
hand-off.

Two functional changes were built from spare cells on the release 1.5
layouts (run record 39). ``eco/metal_dibit`` maps the decided dibit at
``det_bits`` (bit 0 the XOR of both bits) with an XOR2 and an INVx3 of the
top's output cluster and sets the metal revision to 2. ``eco/metal_clip``
clips each lane of the tile's delayed corrected pair to -127 with five gates
a lane of the tile's clusters ``x3y0`` and ``x3y1`` and sets the metal
revision to 3. Both passed their sign-off with ``frozen`` against the
release, and neither layout is part of the hand-off. The table gives the
spare cells that each trial uses. Every other spare cell of both levels
stayed on its tie nets, so the spare tables of release 1.5 still held for
the cells that remained.

.. table:: Spare cells used by the trials

   ===================  =====  ==========  ==================================================
   Trial                Level  Cluster     Cells used (left in the cluster)
   ===================  =====  ==========  ==================================================
   ``eco/metal_dibit``  top    ``output``  ``xor2``, ``inv3`` (12 logic cells, 2 flip-flops)
   ``eco/metal_clip``   tile   ``x3y0``    ``and3``, ``nand3``, ``nor2``, ``nand2``, ``and2``
                                           (9 logic cells, 2 flip-flops)
   ``eco/metal_clip``   tile   ``x3y1``    ``and3``, ``nand3``, ``nor2``, ``nand2``, ``and2``
                                           (9 logic cells, 2 flip-flops)
   ===================  =====  ==========  ==================================================
