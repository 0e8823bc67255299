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
pins to the survivor update (specification, 6). Test names are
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
   ====  ========  ======================================================  ==========================================================  ==========================================
