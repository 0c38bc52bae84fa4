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
       cleared command or replays the last one                crossing, each through its own synchronizer.   in mid-handshake and mid-pass;
                                                              Held data has no reset. Reset pulses last at   bench ``wge_reset_cmd_tb``
                                                              least three ring cycles. Both clocks run       (``ring_short``): writes at the
                                                              while either reset is low. A command kept      first and second ring edges after
                                                              through a core reset reaches the request       ``ring_rst_n`` falls, resets of
                                                              toggle only at the ring end's first edge out   30 to 40 ns, alone and with
                                                              of reset, after the ring node's reset has      ``rst_n``; (``ring_skew``): the
                                                              cleared it on a ring reset.                    same with either synchronizer
                                                                                                             a cycle late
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
S2     A command written while another waits is     serious   One command can wait. A ``CMD`` write is        ``commands``, ``core_reset``;
       lost or overwrites it, yet is answered;                answered with an accepted bit, and is refused   bench ``wge_reset_cmd_tb``
       a write just after ``rst_n`` rises is lost;            while the crossing is full or in reset. A       (``edges``): writes at the first,
       a write at the first or second ring edge               refused write changes nothing. On a core        second and third ring edges
       after ``rst_n`` falls is answered 1 with               reset alone the ring end keeps a command that   after ``rst_n`` falls
       the core in reset, then dropped                        it answered after the reset fell, and the
                                                              core runs it once out of reset.
S3     A ring reset just after a completion         serious   Completion is a count. The core sends its       ``ring_reset``: a reset within a
       cancels the status transfer, and the                   full status after every reset of the crossing   few ns of a pass completing
       completion is never seen                               and whenever it differs from the last
                                                              acknowledged copy.
S4     A packet sent just after ``ring_rst_n``      serious   The ring master must present the first packet   ``ring_reset``: first packet at
       rises is dropped without a response                    no earlier than the fourth rising ``ring_clk``  the fourth edge
                                                              edge after the reset rises. This is an
                                                              integration requirement.
=====  ===========================================  ========  ==============================================  ================================

3 Review of the release 1.2 clock distribution plan
===================================================

The review of the release 1.2 clock distribution plan found five cases.
They are listed in the following table with the fix in the plan and the
check or target that covers each.

=====  ===========================================  ========  ==============================================  ================================
ID     Failing case                                 Severity  Fix                                             Cover
=====  ===========================================  ========  ==============================================  ================================
C1     The hop budgets rested on pairs that leave   serious   The skew check also pairs the registers at      ``make check-skew``
       out the 17 tile-to-tile hops (nine east and            each tile-to-tile hop, and flat hold with 5%    (tile-to-tile pairs) and
       eight south). The skew check paired only               OCV on every hop judges the budget.             ``make check-flat`` (hold at SS
       the top's edge registers with the tile                                                                 and FF)
       registers that they face.
C2     Budgets derived again after a build, with    serious   The neighbour skew is set first, at the 30 ps   ``make check-skew`` holds every
       no margin, force the tile to be closed                 that the trees are designed to hold plus 10 ps  hop pair to the neighbour skew
       twice, and the pairs move with each rebuild            for drift. That gives 40 ps at SS and FF, and   of specification, section 8.1.
       (78.2 ps at SS in release 1.0, 77.3 and                it is never below 30 ps. The tile is closed
       59.6 ps in the closure builds).                        once against it.
C3     A power change of more than 2% fails the     serious   The record is renewed by a whole run with       the release 1.2 clean build
       sign-off command's record check against                ``--record`` on the candidate build's           (``make -j3 signoff``, whole
       release 1.1's rows in ``runs/signoff.csv``,            databases and committed. The clean build is     runs with ``--release``)
       so the planned clean release build would               then run at that commit.
       fail.
C4     One hand-off SDC cannot be right at two      minor     One file per level, mode and corner, with the   ``make handoff`` and the
       corners. The top registers' mean arrival is            arrivals as numbers read from the routed        hand-off SDC comparison, which
       580.3 ps at SS and 370.0 ps at FF, and an              database. Each file names its generator.        times each file at its own
       SDC delay has no corner option.                                                                        corner without the sign-off
                                                                                                              command's Tcl, beside the
                                                                                                              project SDC
C5     Two targets had no figure, the top's clock   minor     Both are taken from the power report of         the sign-off command's power
       power and the total power.                             release 1.1's build. The 1,543 buffers and      report at TT on the workload
                                                              inverters of the top's clock tree take
                                                              5.39 mW. The target for the top with its tiles
                                                              is 184 mW at TT (an estimate, because the
                                                              SRAMs' views are typical only).
=====  ===========================================  ========  ==============================================  ================================

The covers were run on the release 1.2 work (run record "Clock distribution
of both levels for release 1.2"). ``make check-skew`` now pairs the 911
registers at the tile-to-tile hops (C1). It failed at 40 ps on the first
three top attempts, so the neighbour skew was derived from the best of them
(80 ps at SS, 70 ps at FF) and the tile was closed a second time, which is
the case that C2 names; on the candidate the check passes and ``make
check-flat`` passes at SS and FF. The record was renewed from the
candidate's whole runs before its clean build (C3). The hand-off SDC
comparison passes for all twelve files (C4). The top's clock cells and the
total power were measured again there (C5: 5.25 mW, and 181.5 mW as an
estimate).

The edge pairs of C2 were measured by ``make check-skew`` in the release
build and in the closure builds (run records "Release build: make signoff",
"Closure build: make signoff" and "Second closure build: make signoff"). The
arrivals of C4 and the power of C5 come from the third closure build, the
build of release 1.1 (run record "Third closure build: make signoff"). C5's
figures are from the top's whole run at TT on the workload, and the top's 74
clock gates are not counted among its clock cells.

Note that the worst flat hold of the third closure build lies inside a tile
and not on a hop. It is a scan link in ``u_tile_r1_c2``, from
``kernel[1].lanes[2].element.adder.sign_3_reg`` to ``grad_s_data[14]_reg``,
whose capture clock arrives at 393.3 ps against 343.3 ps at its launch
(``make check-flat`` at FF, +4.0 ps of slack).

4 Review of the release 1.6 plan
================================

Release 1.6 is an ECO on the routed top of release 1.5 that holds each SRAM's
chip enable low while ``scan_en`` is high. The review of its plan found five
cases. They are listed in the following table with the fix in the plan and
the stage, check or run that covers each. The ECO's stages and sign-off run
at commit e3d298b, since release 1.7 builds the gates from its RTL.

=====  ===========================================  ========  ==============================================  ================================
ID     Failing case                                 Severity  Fix                                             Cover
=====  ===========================================  ========  ==============================================  ================================
E1     The plan's in-place route of the touched     serious   The new and changed nets are routed with the    the ECO stages (``make
       nets cannot keep the hold goal. On this                wiring of every other net held, and             eco-route``); ECO sign-off,
       database it left broken nets, and a full               ``nets_rerouted`` is bounded by the touched     check frozen and the timing
       reroute moved hold by up to 8 ps through               nets. A hold repair round runs only if that     checks
       clock wires and by 6 ps on ``grad_tdata``              route fails, and its buffers are counted
       paths.                                                 apart.
E2     The reset rule covered only the last scan    serious   A test that must keep the memories holds the    gate-level retention test
       load, so a capture still wrote the store. A            five enable flops at 0 in every load that a     (``make check-sram-retention``)
       second capture pulse reloads ``store_ce``              capture follows, and captures with one pulse.
       from random state, and a retention run with            The retention run makes at least two random
       one load would pass anyway.                            loads, each with its capture, before the last
                                                              load.
E3     Fill listed under ``except`` fails the       minor     Fill is not listed.                             ECO sign-off, check frozen
       frozen check. Its placement item compares
       only cells with signal pins, so removed
       fill is never reported, and an exception
       that matches no change fails.
E4     The ``scan_en`` spine nets are marked        minor     The ECO script lifts the mark for the           the ECO stage (``make
       do-not-touch, and connecting a gate to one             connection and restores it afterwards.          eco-edit``)
       stops with ODB-0373.
E5     Shift power cannot show the SRAM accesses    minor     Power in shift is compared on the standard      shift power measurement in the
       that the ECO removes. The kit's SRAM views             cells alone, and the SRAMs' share is stated as  ECO's run record
       charge the same clock pin energy at every              not modelled.
       edge whatever ``ce_in`` does, and the power
       table adds 3.0 mW to each SRAM.
=====  ===========================================  ========  ==============================================  ================================

5 Review of the release 1.7 plan
================================

A first plan for release 1.7 mended the wires of the six long tile clock
nets as a clock ECO on the routed top of release 1.6, to bring the slew at every tile
``clk`` pin within the specification's 40 ps. Its review found five cases,
listed in the following table. The plan's first trial stopped the attempt
before its balance stage was written, so F2 and F3 have no run (run record
"Tile clock edges: trials on release 1.6's top"). The trials run at commit
e3d298b. Release 1.7 became the fix of the command crossing instead.

=====  ===========================================  ========  ==============================================  ================================
ID     Failing case                                 Severity  Fix                                             Cover
=====  ===========================================  ========  ==============================================  ================================
F1     The kit's extraction rules hold one width a  serious   The plan relies on the layer (M6) and on        trial ``wide`` of ``make
       layer, so a wider wire is extracted at the             0.288 um of spacing, which the rules see. A     clock-trials``: the same net at
       default width's resistance, and tied                   trial reads the six nets and one net built      0.16 um read the same
       parallel runs add capacitance. A wide run              the new way before anything else is built.      resistance and capacitance as at
       would leave slew, hold and balance as                                                                  default width
       before.
F2     Delay cells cannot give back wire delay at   serious   Each moved tile takes its delay back as wire    trial ``six``: with no cell the
       both corners: a cell's delay is about 1.7              ahead of its driver, and the trial must hold    offset went from -9.2 to -13.6
       times longer at SS than at FF, a wire's is             the tile-mean offset and the hop pairs at       ps at FF; the fix was not
       not, and the tile-mean offset had 0.8 ps               both corners.                                   reached, since the trial missed
       left.                                                                                                  40 ps
F3     The top's clock cells take 3.98 mW of the    serious   The 4.0 mW target is among the ECO's targets.   not reached (no cell was added)
       4.0 mW target, and eight BUFx4 delay cells
       would break it.
F4     Rerouting the six short tile clock nets      minor     Only nets whose driver lies over 40 um from     the edit stage of the trials
       gains nothing and moves their tiles, and a             the pin are rerouted, and added cells go        (``eco_clock_edges.tcl``): six
       cell on a trunk stop net would reroute                 between a tile's delay chain and its driver.    nets of 63 to 141 um, the short
       other branches.                                                                                        ones 3.9 to 24.5 um
F5     The held-net scripts wrote into release      minor     The route and splice scripts take the build     release 1.6's ECO rebuilt with
       1.6's build folder, so reused unchanged                folder as ``ECO_BUILD`` and default to the
       they would read its edit files and make                SRAM ECO's.                                     the changed scripts: held,
       would rebuild release 1.6.                                                                             spliced and final databases,
                                                                                                              DEF and netlist equal byte for
                                                                                                              byte
=====  ===========================================  ========  ==============================================  ================================
