=============================
Nooksack-PSD design review
=============================

1 Scope
=======

The architecture was reviewed against the requirements before design work
started. Each finding below gives a failing case that was worked through the
plan, its severity, the fix or the reason for none, and the test or run that
covers it. Findings R1 to R11 come from the first review of the plan, and S1
to S4 from a second review of the plan and the requirements. Test names are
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
   R9    high      The delay was counted from the most advanced phase,     Equalizer in two stages; branch sums, shuffle wire and      model check of the pins-to-update delay;
                   which hid a cycle, and a one-cycle equalizer missed     pairwise differences share one cycle (specification, 6)     placed timing of the cross-tile path
                   the clock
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
   ====  ========  ======================================================  ==========================================================  ==========================================
