.. ===========================================================================
.. design_review.rst  Findings of the plan reviews and their cover
.. ===========================================================================

=========================
Tuna-WGE design review
=========================

1 Review of the plan
====================

The plan was reviewed before any design work by reviewers who had no part in
it and who read only the requirements and the plan. Each worked concrete cases
through it (ordinary operation, limits, errors and mode changes, and the
budgets) and reported only faults that could be shown with a failing case. The
findings and the fix in the plan are listed in the following table, with the
bench run (``+test=``) or project run that covers each.

=====  ===========================================  ========  =============================================  ================================
ID     Failing case                                 Severity  Fix                                            Cover
=====  ===========================================  ========  =============================================  ================================
R1     Identical tiles that drain a fixed time      serious   Column 0 drains first. Each tile forwards its  every run compares every readout
       after their own end make columns 2 and 3               west stream and appends its six results after  word; ``stalls`` stalls the last
       meet in one register, and a result is lost             its last word. The top sends column 0 an       row
                                                              empty stream.
R2     The kit's SRAM models OR each write into     serious   Own models with the same ports, in which a     ``modes``: accumulate, then
       the old word (1.0 over 2.0 gives +Inf)                 write replaces the word. A store word is       overwrite on one channel
                                                              undefined until an overwrite pass writes it.
R3     Nothing stops the drain or the fold. A       serious   The last position of a pass is issued only     ``small`` and ``backpressure``
       readout holds the fold for 576 cycles and              when the previous pass has folded and no       (readout held for 1,000 cycles
       a 4 by 4 pass takes 20                                 earlier readout is waiting or running.         between small passes)
R4     A fold runs under the next pass's command    serious   A fold command register, loaded when a pass    ``modes``: back-to-back passes,
       (channel 5 accumulate lands on channel 6               issues its last position.                      other channel and mode
       overwrite)
R5     The combine's use of the loop adder meets    serious   The first gradient position of a pass waits    ``small``: 7 by 7 and 1 by 1
       the next pass's first product for every                16 cycles after the last position of the       back to back
       width up to 7                                          previous pass.
R6     A reset of one domain alone starts a         serious   Either reset resets both ends of every         ``core_reset``, ``ring_reset``
       cleared command or replays the last one                crossing, each through its own synchronizer.   in mid-handshake and mid-pass
                                                              Held data has no reset. Reset pulses last at
                                                              least three ring cycles.
R7     An odd width needs W + 1 line buffer         serious   The odd last pixel of each row is kept in a    ``wide``: widths 1, 7, 511;
       accesses in W cycles                                   register beside each buffer.                   ``small``: 7 by 7
R8     A registered ``rd_tready`` repeats a word    minor     ``rd_tready`` drives only the load enables     ``backpressure``: toggling every
       after a long stall                                     of the output register and a one-word skid     cycle and after a long stall
                                                              register.
R9     The tile had no room for scan, clock tree    serious   The tile is sized from its scan netlist with   floorplan check at placement
       and repair (77% at routing)                            10% growth. First estimate 72.144 by 86.4 um.  (utilization)
R10    Hold fails at the array edges with 100 ps    serious   The top's edge registers are clocked within    flat timing at FF, skew script
       of skew (about 330 bits by about 60 ps)                30 ps of the tile registers that they face.    on the edge pairs
R11    The tile pitch was off the routing grid      minor     Sizes, channels and origin on 0.432 um in x    top floorplan check
                                                              and 2.16 um in y.                              (pin alignment)
R12    The cells limit is twice the plan            minor     No change: the limit is a ceiling on an        first synthesis count in the
                                                              estimate. Area is bound by utilization and     run table
                                                              the outline.
=====  ===========================================  ========  =============================================  ================================

2 Second review of the plan
===========================

A second reading of the plan and the requirements found four further cases.
They are listed in the following table with their outcome.

=====  ===========================================  ========  ==============================================  ================================
ID     Failing case                                 Severity  Fix                                             Cover
=====  ===========================================  ========  ==============================================  ================================
S1     The top's IR-drop analysis carries no        serious   Each tile instance is loaded with the power     ``wge_top`` sign-off, check ir
       current for the twelve tiles, because a                of the tile's own workload run, drawn at its    (after the tile's whole run)
       timing view has no power data                          M6 supply pins. This is the sign-off
                                                              command's default for a hardened block.
S2     A command written while another waits is     serious   One command can wait. A ``CMD`` write is        ``commands``, ``core_reset``
       lost or overwrites it, yet is answered;                answered with an accepted bit, and is refused
       a write just after ``rst_n`` rises is lost             while the crossing is full or in reset. A
                                                              refused write changes nothing.
S3     A ring reset just after a completion         serious   Completion is a count. The core sends its       ``ring_reset``: a reset within a
       cancels the status transfer, and the                   full status after every reset of the crossing   few ns of a pass completing
       completion is never seen                               and whenever it differs from the last
                                                              acknowledged copy.
S4     A packet sent just after ``ring_rst_n``      serious   The ring master must present the first packet   ``ring_reset``: first packet at
       rises is dropped without a response                    no earlier than the fourth rising ``ring_clk``  the fourth edge
                                                              edge after the reset rises. This is an
                                                              integration requirement.
=====  ===========================================  ========  ==============================================  ================================
