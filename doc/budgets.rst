================================
State tile port budgets
================================

1 Timing model
==============

The state tile ``psd_tile`` is hardened once and placed 16 times, so every
path that leaves or enters a tile is shared between the tile and the top. Each
such path fits in one period of ``clk`` (800 ps). The launching side, the top's
wire and the capturing side add up to 775 ps, and the setup uncertainty of
25 ps is charged once, at the capturing register.

A port delay of the tile counts from the mean clock arrival at the tile's
registers, at the slow corner (SS, 0.63 V, 100 C) with 5% derates on cells and
nets. An input delay is the launching side plus the wire. An output delay is
the wire plus the capturing side. The tile then meets its share whenever its
own timing closes with the uncertainty of the constraints. Skew between the
clock trees of two tiles is taken from the wire's share.

The shuffle report compares each net's wire and repeater delay with the wire
share of its group, read from the table in the tile's constraints. The skew
between two tiles' trees is not in that delay, and flat timing of the whole
array, which includes it, must meet as well.

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
The minimum delay of every port is 0 ps, so that the tile alone meets hold
with the hold uncertainty of 8 ps against any neighbour.

2 Port budgets
==============

The table lists the maximum port delays of the function mode and the share of
the period that each leaves inside the tile.

.. table:: Port budgets in function mode

   ============================================  ===  =========  ==========
   Ports                                         Dir  Delay, ps  Tile, ps
   ============================================  ===  =========  ==========
   ``pred_survivor_0`` to ``_3``, bits [9:0]     in   300        475
   ``pred_survivor_0`` to ``_3``, bits [43:10]   in   400        375
   ``pred_survivor_0`` to ``_3``, bits [73:44]   in   525        250
   ``survivor``                                  out  675        100
   ``pred_branch_0`` to ``_3``                   in   525        250
   ``branch_0`` to ``_3``                        out  450        325
   ``sample0``, ``sample1``, ``sample_live``,    in   650        125
   ``sample_first``, ``rst``, ``run``
   ``state_digit``, ``expected``,                in   200        575
   ``start_phase``, ``start_freq``,
   ``start_gain``, ``loop_shift``,
   ``scan_en``, ``scan_in``
   ``corrected0``, ``corrected1``,               out  675        100
   ``history_tail``, ``scan_out``
   ============================================  ===  =========  ==========

In the shift mode ``clk`` has a period of 10 ns and every port has 4.5 ns
each way. ``scan_en`` is held at 0 in the function mode and at 1 in the shift
mode.

3 Derivation
============

The shares follow from the paths at the top, which the table below adds up.
For an input the tile's share is the capture column, and for an output the
launch column. Each row sums to 775 ps.

.. table:: Paths at the top

   ================================  ==========  ==========  ===========
   Path                              Launch, ps  Wire, ps    Capture, ps
   ================================  ==========  ==========  ===========
   Metric recursion, ``pm``          100         200         475
   Loop values, ``tau theta g``      100         300         375
   History, ``hist``                 100         425         250
   Branch values                     325         200         250
   Samples, flags, reset and run     50          600         125
   Static configuration              50          150         575
   Corrected pair and history tail   100         675         --
   ================================  ==========  ==========  ===========

The survivor bus leaves the survivor registers of the source, whose 100 ps
hold the clock to output of a scan flip-flop and the output buffer. Its bits
feed three kinds of logic in the destination, so the bus is split into three
groups with the same launch share and a capture share that each group's logic
needs.

The path metric feeds the compare. The metric recursion therefore keeps only
200 ps of top wire for three tile pitches, and its 475 ps at the destination
hold the input buffer, the six candidate differences and their signs, the tie
decode, the select of the 74 survivor bits, the setup of the survivor register
and the derate.

The phase, frequency and gain feed their own slot's update, which is formed
beside the compare and selected by its result. Their 375 ps hold the input
buffer, the three-input phase sum with the frequency shifted into it, the
saturation, the select and the setup. They give 100 ps to the wire, because
the group's longest routes in the routed top (259.2 ps in run 28) cross two
columns. In the same run the path metric's longest route took 180.8 ps and the
branch values' 185.6 ps.

The history passes only the select. Its 250 ps hold the input buffer, the
select, which waits for the compare, and the setup, so that 425 ps remain for
the wire. Every bit of the bus, the history among them, goes to the four
successors of its tile, up to two columns away.

The branch values are combinational from the B1 registers of the source. The
source needs the larger part, a 17-bit difference or sum of two products
before a shift and a saturation, while the destination forms a 7-bit
difference and registers it.

The samples, flags, reset and run leave a top register and cross the array
in a full cycle of repeated wire, so the tile registers them at once. Its
125 ps hold the input buffer, the synchronous reset gate and the setup of a
scan flip-flop.

The static configuration is quasi-static but timed as any other input. Its
150 ps of wire reach the farthest tile from the south strip. Inside the tile
it feeds the branch products (``expected``) and the loop shifts
(``loop_shift``), which need most of the cycle.

The corrected pair and the history tail leave tile registers, and the top has
the rest of the cycle for its wire and for the output and pick stages.
