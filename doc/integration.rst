.. ===========================================================================
.. integration.rst  Chip integration notes for Tuna-WGE
.. ===========================================================================

==========================
Tuna-WGE integration
==========================

1 Block
=======

Tuna-WGE is integrated as one hard macro, ``wge_top``, an L-shaped block on
ASAP7 that holds twelve hardened ``wge_tile`` instances and five SRAMs. The
core clock ``clk`` runs at 900 MHz and the register ring at 100 MHz on
``ring_clk``. Ports and behaviour are given in the interface specification,
and structure and budgets in the design specification.

1.1 Hand-off
------------

``make handoff`` writes the files of the following table for each level into
``build/handoff/<level>/``, where ``<level>`` is ``wge_tile`` or ``wge_top``.

================================================  ==============================================================
File                                              Contents
================================================  ==============================================================
``<level>.gds``                                   layout, the top's with the tiles' layout and empty SRAM cells
                                                  (the kit has no SRAM layout)
``<level>.lef``                                   abstract (section 2.2)
``<level>_ss.lib``, ``_ff.lib``, ``_tt.lib``      timing views, one corner each, the top's in late form
                                                  (section 9)
``wge_top_ss_early.lib``, ``_ff_early.lib``,      the top's early views, for min analysis (section 9)
``_tt_early.lib``
``<level>.v``, ``<level>.spef``                   routed netlist and extracted parasitics
``<level>_<mode>_<corner>.sdc``                   constraints, one file for each mode (``func``, ``shift``) and
                                                  corner (``ss``, ``ff``, ``tt``), six for each level and 12 in
                                                  all, from ``wge_tile_func_ss.sdc`` to ``wge_top_shift_tt.sdc``
                                                  (section 5.2)
``<level>.pins``                                  pin order with edge, layer, position and track (section 2.3)
================================================  ==============================================================

The SDCs are written by ``scripts/handoff_sdc.tcl`` from the project SDCs,
with the clock arrivals that the budgets count from written in as numbers,
so they need no file outside the hand-off. Release 1.1's hand-off held the
project SDCs themselves (``<level>_func.sdc`` and ``<level>_shift.sdc``),
which source the sign-off command's own Tcl file and cannot be read without
it.

1.2 Builds
----------

The figures in these notes are those of release 1.1, whose build is the
third closure build (record "Third closure build: make signoff"). Its whole
runs give ``SIGNOFF PASS`` at both levels with ``--release``, and every
project check of that commit passes. Its databases equal those of the second
closure build (record "Second closure build: make signoff") byte for byte,
the SPEFs but for their date line, so a figure read on either stands for
both. Every figure below is from these two builds unless its row or sentence
names another run. Release 1.2 redesigns the clock distribution of both
levels (Tuna-WGE release notes, section 5), so the current commit builds
other databases than release 1.1. Its candidate's figures are given where a
sentence or table names release 1.2: the core clock (section 4.1), the hop
budgets (section 5.3), the hand-off SDCs, which carry its own arrivals
(section 5.2), and the open items (section 10). The other figures, among
them the top's port slacks (section 5.1), the IR drop (section 3) and power
(section 8), are release 1.1's and were not written again for release 1.2;
the run record "Clock distribution of both levels for release 1.2", section
8, gives the candidate's power, IR drop and slacks. The runs are listed in
the following table.

======================  ===================================================  ====================================
Run                     Contents                                             Record
======================  ===================================================  ====================================
release 1.2 candidate   tile build 2 and top attempt 5: the whole runs with  Clock distribution of both levels
                        ``--record``, power corners and every project check  for release 1.2
third closure build     ``make signoff`` from a clean checkout: both levels  Third closure build: make signoff
                        to GDS, the hand-off, the whole runs with
                        ``--release`` and the project checks; the top's
                        timing views in late and early form (section 9);
                        release 1.1
second closure build    the same at the commit before the views changed;     Second closure build: make signoff
                        the figures of sections 4, 5 and 8 were read on it
tile run                whole sign-off run of the tile with ``--release``,   Third closure build: make signoff;
                        ``SIGNOFF PASS``, in the third closure build         tile verdict lines
power corners           the command's power and IR checks alone at SS and    Power and static IR drop at SS and FF
                        FF on the same databases (sections 3 and 8)
first closure build     ``make signoff`` with the new scan stitch and the    Closure build: make signoff
                        tile's hop budgets
release build           release 1.0                                          Release build: make signoff
clean build             the first ``make signoff`` from a clean checkout     Clean build: make signoff
third pass              third routed top of the first full pass and its      wge_top third pass and whole sign-off
                        whole sign-off run
======================  ===================================================  ====================================

The first closure build took two changes after release 1.0. The top's scan
stitch lets each chain end first take the flop nearest to its own pin, and
the tile's hop budgets take a neighbour skew for each corner, which release
1.1 keeps (section 5.3). The second closure build also estimates the top's
clock wires with M7's figures while the top's tree is built and trimmed, and
the third changed only how the top's timing views are written. In all three
the tile's stage figures equal those of the clean build, and the top was
built again from placement. The main figures of the earlier builds are
compared below.

==================================  ================  ================  ================
Figure                              clean build       closure build     second and third
                                                                        closure builds
==================================  ================  ================  ================
flat setup at SS / FF (ps)          -20.0 / +171.9    +4.7 / +272.6     +4.8 / +280.0
flat hold at SS / FF (ps)           +11.8 / +4.0      +15.8 / +3.5      +28.4 / +4.0
skew over all ``clk`` registers,    110.4 / 63.4      117.0 / 62.8      95.7 / 89.5
SS / FF (ps)
top registers at SS (ps)            528.3 to 610.6,   520.5 to 610.2,   554.4 to 606.6,
                                    mean 561.8        mean 559.0        mean 580.3
top registers at FF (ps)            336.0 to 376.6,   338.0 to 375.4,   345.9 to 401.8,
                                    mean 359.7        mean 356.3        mean 370.0
edge pairs, worst at SS / FF (ps)   78.2 / 29.9       77.3 / 29.0       59.6 / 54.5
top's own setup / hold (ps)         +11.2 / +6.1      +21.6 / +9.2      +4.8 / +8.9
top's static drop, VDD / VSS        1.28% / 1.19%     1.42% (worst)     1.48% / 1.45%
                                    (third pass)
power at TT, top with its tiles     190.0 mW (third   192.8 mW          192.9 mW
(estimate)                          pass)
==================================  ================  ================  ================

2 Outline and abstract
======================

2.1 Outline
-----------

The top is the bounding rectangle of an L. The notch at its northwest corner
is left to the tensor DMA and takes a quarter of the width and a third of the
height. The tiles are placed R0 in three rows of four, row 0 beside the notch,
on a grid of 0.432 um in x and 2.16 um in y.

======  ======================================
Figure  Outline (um)
======  ======================================
tile    73.008 x 86.4 (6,307.9 um2)
top     490.752 x 285.12 (139,923 um2)
notch   x below 122.688 and y above 190.08
======  ======================================

In the layout the notch is empty. The rows stop at its edge, and it carries a
hard placement blockage and an obstruction on M1 to M9, so no cell, supply
strap, wire or pin lies in it. The signal pins lie on the edges of the bounding
rectangle outside the notch.

2.2 Abstract
------------

The abstract LEF of each level is written by ``write_abstract_lef
-bloat_occupied_layers``, class ``BLOCK``. The tile's obstructs its whole
rectangle on M1 to M6. The top's has the bounding rectangle as its size, and
each of its obstructions (M1 to M9, the threshold-voltage layers and
``OVERLAP``) is cut to the two rectangles of the L: x 0 to 490.752 and y 0
to 190.08, and x 122.688 to 490.752 and y 190.08 to 285.12 um. The notch
therefore carries no obstruction on any layer, and the chip can place cells
and route wires there. ``make check-abstract`` checks the LEF for exactly
this. The kit's technology LEF has no ``OVERLAP`` layer, so OpenROAD warns
(ODB-0176) when it reads that line, which stands last in the ``OBS`` block
for that reason.

2.3 Pins
--------

Pins sit on every fourth track, 0.192 um apart, with shapes 0.192 um deep.
Positions in the following table run along the edge from the south or west
corner, and tracks count the layer's tracks across that edge from the
block's first track, from the pin order that ``make handoff`` wrote in the
third closure build (``wge_top.pins``: 410 top pins; ``wge_tile.pins``: 217
tile pins).

================================================  =====  =====  ====================  ============
Pins                                              Edge   Layer  Position (um)         Tracks
================================================  =====  =====  ====================  ============
``act_*`` (19)                                    west   M4     y 50.124 to 53.580    1044 to 1116
``grad_tvalid``, ``grad_tready``, ``grad_tlast``  north  M5     x 127.692 to 128.076  2660 to 2668
``grad_tdata`` (192)                              north  M5     x 165.084 to 408.684  3439 to 8514
``rd_*`` (67)                                     east   M4     y 134.076 to 146.748  2793 to 3057
``ring_*`` (94)                                   south  M5     x 33.660 to 52.716    701 to 1098
``rst_n``, chain 15                               south  M5     x 91.836 to 92.604    1913 to 1929
chain 12                                          south  M5     x 110.364 to 110.556  2299 to 2303
``scan_in[11:0]``                                 south  M5     x 168.540 to 170.652  3511 to 3555
``clk``, ``scan_en``, chain 13                    south  M5     x 286.188 to 287.148  5962 to 5982
``scan_out[11:0]``                                south  M5     x 403.116 to 405.228  8398 to 8442
chain 14                                          south  M5     x 465.612 to 465.804  9700 to 9704
================================================  =====  =====  ====================  ============

The 48 gradient bits of each tile column lie above that column, bit 0
westmost.

2.4 Layers and supply pins
--------------------------

The top routes signals on M1 to M7 and keeps M8 and M9 for the supply. The
tile routes M1 to M6. The supply pins are listed in the following table,
from the LEF abstracts of the third closure build's hand-off.

=====  =====  ====================================================================
Level  Layer  Supply pins
=====  =====  ====================================================================
tile   M6     horizontal straps of each net, 0.288 um wide at a 5.4 um pitch
top    M9     23 vertical straps of each net, 1.6 um wide at a 21.6 um pitch, from
              y 0.261 to 284.859 um, the six west of the notch ending at y 189.08
              um. VSS straps start at x 3.52 um and VDD straps at x 6.72 um.
=====  =====  ====================================================================

The M7 straps of the top cross the M6 pins of the tiles. The LEF of the top
also lists the ends of its rails and straps at the west and east edges (M1,
M2, M6 and M8) as supply pin shapes. They are the cut ends of the grid, and
sign-off fed only the M9 shapes.

3 Static IR drop
================

The static drop limit of 3% per rail is divided as 1% in the tile and 2% in
the top (specification, section 7.3), so the block takes the whole 3% from
its M9 pins down to the cells, and any drop in the chip grid comes on top.
The drop at TT (0.70 V) on the workload power is listed below.

=====  ================  ================  ==================  ==========
Level  VDD               VSS               Fed at              Run
=====  ================  ================  ==================  ==========
tile   0.31% (2.15 mV)   0.31% (2.16 mV)   48 M6 shapes a net  third
                                                               closure
                                                               build
top    1.48% (10.4 mV)   1.45% (10.1 mV)   23 M9 shapes a net  third
                                                               closure
                                                               build
=====  ================  ================  ==================  ==========

The two levels add to at most 1.79% on VDD and 1.76% on VSS at TT. The
``[power]`` table of ``signoff/wge_top.toml`` names no sources, so the run
holds all 23 M9 pin shapes of each net at the ideal supply. The chip grid
must therefore connect all M9 straps of both nets and hold them at the
supply. In the analysis of the top each tile draws the power of the tile run
at its M6 pins, and each SRAM its Liberty power plus 3.0 mW.

The same checks of the sign-off command, run at SS and FF (``make
power-corners``, record "Power and static IR drop at SS and FF"), read
1.55% on VDD in the top at SS (0.63 V) and 1.60% at FF (0.77 V), where the
power is 1.26 times that at TT. With the tile's 0.33% the two levels add to
at most 1.93% at FF, within the 3% budget. These figures rest on the SRAMs'
typical-only views and are estimates.

4 Clocks
========

4.1 Core clock
--------------

The arrivals from the ``clk`` pin are listed in the following table, in ps,
each register taken midway between its early and late arrival, timed flat
with both levels' netlists and extracted wires (``make check-skew``), for
release 1.1 (second closure build) and for the release 1.2 candidate (top
attempt 5 with tile build 2, run record "Clock distribution of both levels
for release 1.2", section 8).

===================================  ================  ================  ================  ================
Figure                               1.1, SS           1.1, FF           1.2, SS           1.2, FF
===================================  ================  ================  ================  ================
top registers (5,670)                554.4 to 606.6    345.9 to 401.8    486.7 to 557.4    303.0 to 380.0
mean over the top registers          580.3             370.0             535.9             348.2
spread over the top registers        52.2              55.9              70.7              77.1
tile registers (12 x 3,484)          546.9 to 642.6    312.2 to 383.8    480.7 to 569.6    304.4 to 356.4
mean over the tile registers         587.8             350.1             524.3             325.1
spread within one tile (worst)       61.6              32.5              34.2              19.0
spread over top and tile registers   95.7 (max 100)    89.5 (max 100)    89.0 (max 100)    77.1 (max 100)
tile clk pins                        269.6 to 311.2    173.4 to 201.3    260.5 to 332.9    178.4 to 216.1
SRAM clk pins                        .                 .                 478.4 to 569.8    303.1 to 365.4
===================================  ================  ================  ================  ================

In release 1.2 the SRAM clock pins are meant to lead the register mean by
50 ps, the SRAMs' hold constraint; two of the five reach a lead, and
``u_store0`` comes 33.9 ps after the mean at SS (run record "Clock
distribution of both levels for release 1.2", section 8).

The port budgets count from the clock edge at a reference register, the
register nearest the mean register arrival of its clock, so the chip
balances its registers that face the block to the top registers' mean
arrival. That arrival differs by corner. Each hand-off SDC names its
reference register and gives the mean arrival at its own corner (section
5.2). In release 1.1 it was 580.3 ps after the ``clk`` pin at SS and
370.0 ps at FF, and release 1.1 holds a skew of 95.7 ps at SS and 89.5 ps
at FF over all its ``clk`` registers, within the specification's 100 ps; in
the release 1.2 candidate it is 535.9 and 348.2 ps, with a skew of 89.0
and 77.1 ps.
The clock trees of chip and block scale differently between SS, where setup
is closed, and FF, where the hold budgets are 0 ps, and the offset must be
checked at both. The clock insertion of the top's timing views is written
from the same database (section 9).

4.2 Ring clock
--------------

``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. Commands and
status cross by toggle handshakes with held data. The SDC bounds each
crossing path to 1111 ps without clock latency and sets no hold check on it,
so the chip needs no phase relation between the clocks. The 132 ``ring_clk``
registers arrive 152.8 to 169.5 ps after the pin at SS (mean 158.5) and 90.1
to 99.3 ps at FF (mean 93.3), in the flat timing of the second closure
build (152.8 to 169.5 ps and 90.0 to 99.3 ps in the clean build).

5 Port timing
=============

The budgets are the part of the cycle outside the block, counted from the
clock edge at the mean register arrival. An input budget runs from that edge
to the pin, and an output budget from the pin to the capture in the chip.

5.1 Top ports
-------------

The budgets of mode ``func``, from section 8.3 of the specification and the
functional SDC, are listed in the following table in ps, with the worst slack
of each interface in the top's own timing of release 1.1 (second closure
build, the functional SDC with its derates, extracted wires, the tiles'
views, the "own" step of ``make check-model-compare``): setup at SS and hold
at FF.

==================  ========  ======  ======  =======  =======  ========  =======  =========  ========
Ports               Clock     In max  In min  Out max  Out min  In setup  In hold  Out setup  Out hold
==================  ========  ======  ======  =======  =======  ========  =======  =========  ========
activation          clk       445     0       445      0        +333.4    +31.5    +377.7     +81.9
gradient            clk       500     0       500      0        +81.2     +37.9    +143.5     +185.1
readout             clk       555     0       555      0        +55.1     +27.5    +214.9     +66.2
scan, all chains    clk,      555     0       555      0        +191.8    +21.3    +150.7     +61.8
                    ring_clk
ring, ``ring_id``   ring_clk  4000    0       4000     0        +5,278.6  +13.6    +5,755.2   +57.2
==================  ========  ======  ======  =======  =======  ========  =======  =========  ========

In the clean build the worst scan input was the first link of chain 13,
which crossed the tile array (+11.2 ps here, -20.0 ps in flat timing). The
stitch of the closure builds runs both ends of that chain along the south
edge, and flat timing of both levels passes.

In mode ``shift`` all ports have 4000 ps and 0 ps. ``rst_n`` and
``ring_rst_n`` are bounded to 1000 ps from the pin to their first
synchronizer stages, with no hold check (+868.7 ps of slack at SS in release
1.1). ``scan_en`` is a constant in both modes and is not timed. All inputs
are driven by ``BUFx4_ASAP7_75t_R`` and all outputs carry 10 fF. A weaker
driver or a heavier load in the chip lies outside what was timed.

5.2 Hand-off constraints
------------------------

Each hand-off SDC is the project SDC of its level and mode as the sign-off
command reads it at the file's corner, with the terms of the following table
written out. The reference register's early and late arrivals are measured
on the routed database at that corner alone. Both are written because
OpenSTA counts a budget from the late arrival in max analysis and from the
early arrival in min analysis. In the table, ``core`` stands for each
clock's reference (``core`` for ``clk`` and ``ring`` for ``ring_clk`` in the
top, ``outside`` in the tile) and B for a budget.

===========================================  ================================================================
Project SDC                                  Hand-off SDC
===========================================  ================================================================
``source /opt/signoff/sdc.tcl``              ``set_propagated_clock [all_clocks]``
``set core [at_mean_arrival clk]``           a comment with the reference register and the mean register
                                             arrival, then ``set core {-clock clk}`` and the arrivals in ps
                                             as ``core_late`` and ``core_early``
input delay ``-max`` B, ``-min`` B           ``-max`` B + ``core_late``, ``-min`` B + ``core_early``
output delay ``-max`` B, ``-min`` B          ``-max`` B - ``core_late``, ``-min`` B - ``core_early``
``SIGNOFF_CORNER`` and ``SIGNOFF_MODE``      the file's corner and mode
===========================================  ================================================================

The header of each file names ``scripts/handoff_sdc.tcl``, the project SDC
and the database that it was written from. A change of constraints is made
in the project SDC and the file written again by ``make handoff``.

Each file serves only the corner in its name. An SDC delay has no corner
option, and the mean arrival differs by corner (section 4.1), so a session
with several corners loaded must time each corner as its own scenario with
its own file. The arrivals belong to the netlist and parasitics of the same
hand-off, and files of different builds must not be mixed. The files set
their clocks propagated and source no other file. To time the block alone
at one corner, read the kit's libraries of that corner, for the top also the
tile's view of that corner and the SRAMs' views, then the netlist, the SPEF
and the file.

``make check-handoff-sdc``, one of the project checks of ``make signoff``,
times each of the 12 files at its own corner in a fresh session without the
sign-off command's Tcl, beside the project SDC as sign-off reads it. It
holds every interface's worst setup and hold slack within 1 ps of the
project SDC's, and it fails a file that sources another file, leaves a clock
ideal or draws a timer warning. The slacks are written to
``build/checks/handoff_sdc.txt``, and ``SDC_DIR`` names another hand-off
folder to check. The check is newer than release 1.1, and no run record
gives its figures yet.

5.3 Tile hops
-------------

The tile's hop ports carry the budgets of section 8.1 of the design
specification. They rest on a neighbour skew of 80 ps at SS and TT and
70 ps at FF: the worst hop pair of the best top tree (69.2 ps at SS and
57.8 ps at FF) and 10 ps for drift between rebuilds. The inputs are
``act_w_*``, ``grad_n_*``, ``sum_w_*``, ``rst_n`` and ``scan_in*``, and the
outputs ``act_e_*``, ``grad_s_*``, ``sum_e_*`` and ``scan_out*``. Their
budgets are listed in the following table in ps, against the mean clock
arrival at the tile's registers. Only the input ``-min`` depends on the
corner; the hand-off SDCs of each corner carry its figure.

======  ======  ================  =======  =======
Mode    In max  In min (SS / FF)  Out max  Out min
======  ======  ================  =======  =======
func    676     -60 / -50         676      -20
shift   4000    -60 / -50         4000     -20
======  ======  ================  =======  =======

Release 1.1's tile was closed with 90 ps at SS and TT and 70 ps at FF. Its
input ``-min`` is therefore -70 ps at SS and TT and -50 ps at FF.

``make check-skew`` holds every hop pair to the neighbour skew of its
corner, at SS and FF. The pairs are the top's edge registers against the
tile registers that they face, and each tile register behind a hop output
against the registers that it feeds in the neighbouring tile. The plan's
30 ps is not held: the pairs beyond it are counted beside the check's
verdict.

6 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is sampled
by two flip-flops in its own domain and used as a synchronous reset, so a
reset acts only while its clock runs. A pulse must last at least three
``ring_clk`` cycles (30 ns). Either reset resets both ends of the command and
status crossings, each end through a synchronizer in its domain. The sequence
is given in section 8 of the interface specification.

==============  ======================================  ======================================
Reset           Enters reset after the fall, by         Leaves reset after the rise, at
==============  ======================================  ======================================
``rst_n``       the fourth rising ``clk`` edge          the fourth rising ``clk`` edge
``ring_rst_n``  the third rising ``ring_clk`` edge      the third rising ``ring_clk`` edge
==============  ======================================  ======================================

A core reset alone holds ``act_tready``, ``grad_tready`` and ``rd_tvalid``
low, abandons the current pass, its fold and any readout, drops a waiting
command and clears the status counts and flags. The store keeps its contents,
except the words of a fold that was cut short. The ring keeps forwarding and
answering packets.

A ring reset alone holds ``ring_out_valid`` low and drops arriving packets
without a response. A waiting command is dropped and never starts. Work that
the core has started runs to its end, and the core sends its full status
again after the reset, so no completion is lost.

The first transfers permitted are the following.

* After ``ring_rst_n`` rises, the master presents the first packet no earlier
  than the fourth rising ``ring_clk`` edge, and that packet is answered
  (finding S4 of the design review, bench run ``ring_reset``). The rule
  assumes that ``ring_rst_n`` rises at all four nodes together.
* After ``rst_n`` rises, a ``CMD`` write is refused (response data 0) for up
  to three ``ring_clk`` cycles and accepted from the fourth rising edge on,
  so the master repeats a refused write. No stream beat is accepted before
  the core takes the first command.

The four engines of the chip share one ring. The obligations of the ring
master are the following.

* Each engine has a different ``ring_id`` (0 to 3), held constant while
  ``ring_rst_n`` is high.
* Each node registers a packet for one ``ring_clk`` cycle and forwards all
  responses and all requests for other nodes unchanged. A packet therefore
  returns to the master four cycles after it enters the first node, and the
  master takes it off the ring. A request to an absent node returns with bit
  43 still 0.
* A hop from ``ring_out_*`` of one node to ``ring_in_*`` of the next has
  0 ps hold budgets at both ends, so ``ring_clk`` is balanced between
  adjacent nodes.

7 Scan
======

All flip-flops are scan flip-flops. Mode ``shift`` holds ``scan_en`` at 1
with both clocks at 100 MHz. The chains are listed below
(``build/wge_top/scan_chains.txt`` and ``build/wge_tile/scan_chains.txt``).

===========  ========  ======================================================  ======
Chains       Clock     Contents                                                Length
===========  ========  ======================================================  ======
0 to 11      clk       stage flop, tile chain ``k`` through the four tiles of  3,486
                       row ``r`` (chain ``4r + k``), stage flop
12 to 14     clk       ``clk`` registers of the top, three bands west to east  1,882
15           ring_clk  ``ring_clk`` registers of the top                       132
tile 0 to 3  clk       registers of one tile, west edge to east edge           871
===========  ========  ======================================================  ======

``scan_in[k]`` feeds position 0. Each flop passes ``QN`` to the next, so a
chain inverts at each link except at the stage flops, whose output passes an
inverter. A full load of chains 0 to 11 takes 3,486 shift cycles, 34.86 us at
100 MHz. ``make check-scan-tile`` and ``make check-scan-top`` shift through
every chain and pass in the third closure build.

``scan_en`` enters at the south edge. A buffer at the south margin beside
the port drives two spines, one up the feed channel and one up the east
strip, and each tile has its own buffer at the end of its row channel on one
of them (specification, section 7.2), so no ``scan_en`` net crosses the tile
array. ``scan_en`` is a constant in both modes, so its change between shift
and functional operation is not timed.

The clock gates are ICG cells of the kit with the test enable on ``scan_en``,
so all gates are open in shift. The top has 74, its 32 gate copies among
them, and each tile 29. The
chains hold the reset synchronizers and the crossing toggles, so functional
operation after scan starts with a reset of both domains. No capture mode is
defined.

The chip enable and write enable of each of the five SRAMs are driven
straight by one flop of chain 12 or 14, without ``scan_en`` in their cone
(``scripts/sram_enables.tcl``, run by hand on the third closure build's
routed top). In shift they follow the scan data, so the SRAMs are read and
written at random addresses while the chains load. After scan the store and the line buffers are therefore undefined, as
after power-up, and the first pass of each input channel must be an overwrite
pass (interface specification, section 3.1).

8 Power
=======

Power is measured at TT on the bench run ``workload`` (four 56 by 56 passes
and a readout, 14.6 us) in mode ``func``. The SRAMs have typical-only views,
so each figure that includes them is an estimate.

====================================  ==========  ====================================
Figure                                Power (mW)  Run
====================================  ==========  ====================================
one tile                              12.64       tile run
standard cells of the top             13.45       third closure build, whole run
five SRAMs, Liberty (estimate)        12.77       third closure build, whole run
top with its tiles                    192.9       third closure build, whole run
====================================  ==========  ====================================

At SS and FF the sign-off command's power check, run alone on the same
databases and workload (``make power-corners``, record "Power and static IR
drop at SS and FF"), reads the following, with each tile counted at its own
power at that corner. The SRAMs' views are typical only, so their share is
the same at every corner and the top's figures are estimates.

====================================  ==========  ==========  ==========
Figure (mW)                           SS          TT          FF
====================================  ==========  ==========  ==========
one tile                              9.995       12.64       16.53
standard cells of the top             10.81       13.45       17.62
top with its tiles (estimate)         158.5       192.9       243.8
====================================  ==========  ==========  ==========

In the top's analysis each tile draws the tile run's power at its pins, and
each SRAM its Liberty power plus 3.0 mW. The tile figure comes from one
instance (``u_tile_r0_c0``) in the workload
of the top. Power in mode ``shift`` with all clock gates open, dynamic drop
and current density were not run; the kit's technology LEF gives no current
density limit (no ``DCCURRENTDENSITY``) to check the command's segment
currents against.

9 Timing views and their limits
===============================

``make handoff`` writes two Liberty views of the top at each corner:
``wge_top_<corner>.lib`` (late) and ``wge_top_<corner>_early.lib`` (early),
for SS, FF and TT. Read the late view for max analysis and the early view for
min analysis (OpenSTA: ``read_liberty -max`` and ``read_liberty -min``), and
set a cell derate of 1.0 on ``wge_top`` (``set_timing_derate -early 1.0
-cell_delay`` and ``-late 1.0`` on both views' cells): the arcs carry the
block's own derates of 5% on cells and nets, which are those of the block's
functional SDC. Record "Top timing views: late and early, with the block's
derates" gives the method and its figures. The measured figures below are
those of release 1.1's views.

* The views carry mode ``func`` only (``scan_en`` at 0), with no shift
  arcs. The tile's views carry the scan arcs as well, because the top's
  shift mode needs them.
* Each view is written in a session with one corner loaded, from the
  functional SDC without its port delays and ``set_load``.
  ``write_timing_model`` gives the structure: ports, arcs, load axes and
  output slews. Every delay and check value is then written again from the
  top's own timing: the late view's clock-to-output from the latest arrival
  and the early view's from the earliest, each with the derates; the setup
  and hold checks at the inputs with the derates, in both views. Before it
  writes, the script measures the same values as the tool does, without
  derates, and stops unless every arc agrees with the tool's within
  0.05 ps (0.000 ps at all three corners).
* Clock pins: the arcs count from the view's pin, at the clock slew that
  ``BUFx4_ASAP7_75t_R`` gives there (19.7 ps at SS), since the block was
  closed with that driving cell. The timer puts that cell's delay on the
  port's wires; the delay that it shows into the view's pin is taken out of
  the arcs, because the chip counts its own driver. A much slower clock at
  the pin lies outside what the views describe.
* Resets: ``rst_n`` and ``ring_rst_n`` carry a setup arc against their
  clocks that holds the data delay and the setup time of the first
  synchronizer stage without the clock's latency, so that a bound of
  1000 ps without clock latency, as in the block's SDC, reads the block's
  own slack. The SDC sets no hold check on them.
* Clock insertion: the clock tree path arcs take the latencies of the top's
  own extracted timing, without derates, from the pin. At SS the ``clk``
  arcs give 505.3 ps (minimum) to 631.7 ps (maximum) at rise, over 5,687
  sinks (the 5,670 registers and 17 macro clock pins), at FF 302.7 to
  405.5 ps and at TT 382.3 to 482.0 ps; ``ring_clk`` 143.4 to 168.7 ps at
  SS. ``make check-view-insertion`` finds every view within 2 ps of the
  arrivals that it reads from the database, at both levels and at SS, FF
  and TT. These arrivals are each level's own: in the flat timing the
  tiles' registers arrive later (section 4.1).
* No arc of the top's views meets an SRAM: no path runs from an input port
  to an SRAM input, or from an SRAM clock to an output port, so the SDC's
  10% derate of the SRAMs has no arc to reach.
* ``make check-model-compare`` times the views in a wrapper, with the
  functional SDC's budgets moved by the reference register's arrival, and
  sets each interface's worst setup and hold slack beside the top's own
  timing at SS and FF: every interface agrees within 0.6 ps (tolerance
  5 ps). The outputs' 0.6 ps is the output net, which the top's own timing
  loads with its wire beside the SDC's 10 fF.
* Output slews are ``write_timing_model``'s, without derates. The TT views
  are not compared at their interfaces.
* The tile's views, which the top's flow and sign-off read and which the
  hand-off carries beside the tile's layout, are still
  ``write_timing_model``'s: one clock-to-output table for early and late,
  written from the late arrival, and check arcs without derates. Their
  interfaces were not compared with the tile's own timing; their clock
  insertion passes ``make check-view-insertion``. Inside the top, the hop
  between tile and top is judged by flat timing of both netlists at SS and
  FF (section 1.2), which does not read these views.

10 Open items
=============

The tile's and the top's whole runs give ``SIGNOFF PASS`` with ``--release``
in release 1.1 (third closure build, section 1.2), and every project check
of that commit passes. The release 1.2 candidate signs off and passes every
project check too (run record "Clock distribution of both levels for
release 1.2", section 8); its misses against the clock targets of release
1.2 are listed in the README and in Tuna-WGE release notes, section 5. Its
worst hold, in the top and in flat timing at FF, is +2.9 ps at the
``ce_in`` input of ``u_linebuf0``. ``signoff/pending`` is empty. The items
below are the project's own limits, beside those of the views in section 9.
The edge pairs of the release 1.2 candidate reach 58.5 ps at SS and 49.4 ps
at FF, within its neighbour skew of 80 and 70 ps (section 5.3), not within
the plan's 30 ps.

==================  ======================================================================
Item                State
==================  ======================================================================
tile views          ``write_timing_model``'s form, read by the top's flow and sign-off
                    (section 9); flat timing covers the hop
SRAM power          each SRAM counts at its Liberty power plus 3.0 mW (estimate), and its
                    typical view is read at SS and FF too
scan capture        no capture mode, and ``scan_en`` is not timed
not run             shift power, dynamic drop, current density
==================  ======================================================================

The flow's own grid analysis of the clean build, with the timer's default
activity at SS, reads a worst drop of 3.26% on VDD at one point (0.12% on
average); sign-off judges the workload power at TT only (section 3).
