=============================
Nooksack-PSD design review
=============================

1 Scope
=======

The architecture was reviewed against the requirements before design work
started. Each finding below gives a failing case that was worked through the
plan, its severity, the fix or the reason for none, and the test or run that
covers it. Findings R1 to R11 come from the first review of the plan, S1
to S4 from a second review of the plan and the requirements, and T1 to T6
from a review of the change that took one cycle out of the path from the west
pins to the survivor update (specification, 6). D1 to D5 come from a review
of the release 1.5 job plan (a tile sized for its netlist with fixed pins and
the smaller outline that follows), and V1 to V4 from the design review of
the floorplan of release 1.5 (specification, section 10) by one reviewer who
was given only the requirements and the plan. Test names are
runs of the top-level testbench (``+test=NAME``) unless stated otherwise.

2 Findings
==========

The table lists every finding.

.. table:: Review findings

   ====  ========  ======================================================  ==========================================================  ==========================================
   ID    Severity  Failing case                                            Fix or reason                                               Covered by
   ====  ========  ======================================================  ==========================================================  ==========================================
   R1    high      8-bit branch metrics let path metrics spread by 510     Branch metric saturates at 127 (specification, 4.5), so     RTL assertion in ``psd_acs``; model
                   and candidates by 765, so after a defect burst the      metrics spread by at most 254 and candidates by 381,        check; ``defect``
                   10-bit modulo compare picks the wrong predecessor       both below 512. The branch bus is 25 nets
   R2    high      The output word took the bits of the final best path    Each tile delays its corrected pair; the output selects     ``noisy`` (bit-exact samples, with the
                   and the samples of the state that was best at the       the tile named by the decided path's own history (see S4)   count of off-path pairs above zero)
                   pair, so the two came from different survivors
   R3    high      Closed tile clock gates kept the synchronous reset      Every clock gate's enable includes its domain's             four-state reset simulation; ``reset_clk``;
                   from the survivor registers, and a new sector started   synchronized reset. Start values load before the first      two sectors with different start values
                   on the last sector's phase and gain                     pair reaches F1; updates wait until it reaches A            in ``config_mid``
   R4    high      One loop delay does not describe the RTL, because the   The model names the read point of each survivor value       bit-exact runs; model test with one read
                   phase, gain and history are read at different stages    (specification, 4.8)                                        point moved by a pair
   R5    high      With the sign of ``c_i - c_j``, a tie went to the       Slot ``b > a`` wins only when strictly smaller              ``ties``; tile bench with exact ties
                   higher slot                                             (specification, 4.6)
   R6    medium    A one-cycle gate gap cleared histories before the last  A start waits until the detector is idle; ``det_valid``     ``gate_gap``
                   words of the previous sector left, and the detector     marks the words from the actual start
                   never went idle for a copy
   R7    medium    A copy decided in ``clk`` could tear a 32-bit APB       Pending flag, request and hold acknowledge; writes wait     ``apb``, ``reset_pclk``
                   write; a stall for a whole sector would hang the bus    only during the copy (specification, 9.4)
   R8    medium    The pin-to-start delay moves with the clock phase,      Valid is defined against the synchronized gate, and the     ``phases``; every run matches each sector
                   so "valid for samples taken while the gate was high"    range is stated (specification, section 11)                 to one start candidate
                   cannot hold at the pin
   R9    high      The delay was counted from the most advanced phase,     The older pairs' equalizer products are summed in the       ``make loop-delay`` from the oldest sample
                   which hid a cycle, and a one-cycle equalizer missed     port cycle; branch sums, shuffle wire and pairwise          read at both phase extremes; placed timing
                   the clock                                               differences share one cycle (specification, 6)              of the equalizer and the cross-tile path
   R10   high      The middle north-south cut carries about 1,400 nets,    Five free east-west channels, no static bus in them         top placement congestion and global-route
                   more than three channels between rows can take                                                                      overflow map
   R11   low       A cell ceiling of twice the estimate passes a level     No change: the ceiling allows for synthesis settings. The   cell counts in the runs table
                   at three times the estimate                             sizing decision uses the project's own count
   S1    high      A timing error across pairs needs the fifth-oldest      Fixed before the RTL: the timing error is formed inside     bit-exact runs; model test of a zero timing
                   path bit, which the tile does not hold yet at B1        the pair from the source state and the branch digit         error at the correct phase without noise
                                                                           (specification, 4.5)
   S2    high      After a gap shorter than the drain, ``pclk`` missed     Fixed before the RTL: the pending flag is synchronized      ``gate_gap``, with a write during the first
                   the one-cycle idle and the next sector ran with the     into ``clk``, which grants the copy before a waiting        sector
                   old configuration                                       start and never during a sector (specification, 9.4)
   S3    medium    With ``clk`` on the west edge the east outputs were     Not a fault: the port budgets count from the mean clock     timing sign-off of ``det_*`` ports and
                   said to miss their 400 ps output delay                  arrival at the registers, so the clock's way across the     port-register skew
                                                                           die is not part of the output budget. The clock tree
                                                                           holds the output registers near the mean
   S4    high      The samples of a word were chosen by the bits already   Fixed before the RTL: the output word is word 13 of the     ``noisy``
                   sent, which can belong to another survivor after the    best state's history, and its samples come from the tile
                   best state changes                                      named by words 15 and 14 of the same history
                                                                           (specification, 4.9)
   T1    high      The path metric and branch buses keep 200 ps of wire    Not a fault: the groups' routes differ. Run 28 measured     ``make shuffle-report`` by bit group;
                   although the loop values' routes between the same       180.8 ps for the path metric, 185.6 ps for the branch       ``make flat-timing`` and ``make tile-skew``
                   tiles take up to 260 ps, and tile skew comes on top     values and 259.2 ps for the loop values. Skew between
                                                                           tiles (17.3 ps) is timed in the flat run, which meets
   T2    medium    When ``sample_live`` falls in the drain was not         ``sample_live`` is high exactly for pairs ``j0`` to         ``gate_gap`` and ``gate_short``, bit-exact
                   stated: too early loses the last 13 words, too late     ``L + 13``, and the tile runs on until no live pair is in   to the last word of each sector
                   leaves live pairs in the stopped tile                   its pipeline (specification, 5.3)
   T3    low       The cycle of ``run`` at the tile at a start was not     ``run`` is high at every tile's port from cycle ``t + 2``   ``phases``, first words bit-exact at every
                   given, and one more register stage would lose pair      (specification, section 11)                                 start phase
                   ``j0 - 1`` from the window
   T4    low       The F1 row named only the window and the Farrow         ``u`` and ``p(0)`` travel with the terms through F1 and     ``loops``, bit-exact with the phase moving
                   terms, so ``u`` could be read later from the survivor   F2 (specification, 6)                                       on every pair
   T5    low       The text said that E adds two or three products; it     Text corrected: one product for ``x(2j)``, two for          every top run bit-exact; equalizer timing
                   adds one or two                                         ``x(2j+1)`` (specification, 6)                              in the top's sign-off
   T6    low       A word was said to depend on pairs up to 13 after its   Text corrected to 14; the drain of 28 cycles covers it      ``gate_gap``, ``gate_short``
                   own, but pair ``L + 13`` reads a sample of ``L + 14``   (specification, 5.3)
   D1    high      At 1.5:1 the die is limited by its width. A tile of     The tile's shape is chosen for the die: 1,106 sites by 137  floorplan's outline report; sign-off's
                   the old width (61.884 um) with 135 rows gives a die of  rows (60.804 x 38.070 um), giving 339.012 x 225.990 um      goal on ``die_area_um2`` in the release
                   341.98 x 228.15 um (78,023 um2), and the height saved   (76,613 um2) under the locked 77,500 um2 (specification,    run
                   only deepens the south strip                            10.1)
   D2    medium    The 62.9% figure came from an earlier netlist; sized    The tile is sized from the release netlist's cells and      tile floorplan's start utilization, 68%
                   from it the tile gets 131 rows and starts at 70.1%.     taps after the scan swap (1,507.6 um2), and the row script  within half a point, in the release run
                   The floorplan counted cells without taps and the row    checks the same measure and fails off 68% by more than a
                   script with taps, 0.4 points apart                      point (specification, 10.1)
   D3    medium    Fixed tile pins alone will not clear the global route:  Channels kept at about 11.5 um (11.484 and 11.466 um);      global route overflow map of the 1.5 top
                   in run 69, 15 of 21 overflowing edges were M7 under     survivor and branch input groups 2.5 um clear of the M9     before detailed routing, with its run
                   the M9 pairs over the tiles, whose via stacks leave 1   pairs, checked by the grid script; fewer cut columns in     record
                   to 3 tracks a gcell                                     the M9 to M6 stacks as a further attempt (specification,
                                                                           10.2 and 10.3)
   D4    medium    One tile master cannot face every tile's successors:    Slot and digit groups 2 and 3 stand toward the west end     shuffle report of the 1.5 top with every
                   columns 0 and 1 send east and columns 2 and 3 west,     and 0 and 1 toward the east end, which holds in every       net within its budget
                   so half the tiles sent their outputs some 60 um the     column, and the survivor output is centred on its edge;
                   wrong way against a worst shuffle margin of 13.1 ps     the longest connection of every group is shorter than in
                                                                           release 1.4, so the budgets stand (specification, 10.2
                                                                           and 10.7)
   D5    low       With the new tile pitch the M9 pitch falls from 18.336  The integration and release notes carry the supply pin      ``make handoff-check`` in the release run
                   to 18.072 um and the M8 pitch from 16.912 to 16.512     table against release 1.4's, and the hand-off check
                   um, so an SoC grid built on release 1.4's straps        compares it with the LEF
                   misses them after a few straps
   V1    medium    The plan's pitches (48 nm grid) did not match the die   Geometry rule changed to the 48 nm track grid; die,         floorplan's printed die, pitches and
                   it stated, which came from site and row rounding:       strips, pin centres and drop figures of the plan corrected  channels; sign-off's die area goal
                   72.252 x 49.410 um and a die of 337.770 x 225.180 um    (339.012 x 225.990 um, strips 22.75 and 13.44 um, APB and
                   where the rule gives 339.012 x 225.990 um               scan centres 65.7 and 101.9 um)
   V2    low       The plan credited the lower channel demand to every     Reason corrected (each group in the half of its edge that   top global route overflow per channel in
                   slot bus entering within 7 um of its edge's end, which  faces its sender); the model's remaining spans over its      the run record
                   holds for slots 0 and 3 only; the model still puts      limit, up to 516 wires, stated as the share that the top's
                   every channel over 420 wires somewhere                  M6 over the tiles must take
   V3    low       The strip text counted 33 west, 27 east and 85 south    Counts corrected; the groups fit (APB 16.90 um at 57.3 to   ``make handoff-check`` pin table against
                   pins, where the top has 14, 19 and 119                  74.2 um, scan 6.72 um at 98.5 to 105.2 um)                  the LEF
   V4    low       The static inputs' farthest pin is about 332 um from    Distances restated; the static share holds by the           flat timing of the static pins with the
                   the expected values, beyond one cycle's 150 ps share,   two-cycle exception of the top's constraints, not by        exception listed; flat timing of the
                   and the samples' farthest pin about 377 um from the     distance; the samples keep their 600 ps share               samples to the tile in row 3 of column 3
                   input register, not 354 um
   ====  ========  ======================================================  ==========================================================  ==========================================
