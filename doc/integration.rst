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
The top's files come from the database of the ECO on release 1.5's routed
top (section 1.2), and the tile's are unchanged since release 1.3.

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

Release 1.8 (commit 4566bb6) is release 1.5 with one ECO on its routed top, which holds the
SRAM enable gates of release 1.6 (section 7.1) and the command crossing's
new ring end (interface specification, sections 8.1 and 8.2). ``make``
rebuilds release 1.5's databases byte for byte and then the ECO. The ECO
adds 24 cells, removes two, moves none and reroutes 43 nets, every other
wire and the clock tree of ``clk`` are release 1.5's, and its figures equal
release 1.6's except those given in the run record "Release 1.8 build".
Release 1.6 (commit d6c6efa) was release 1.5 with the SRAM enable ECO alone,
whose figures equal release 1.5's except those given in the run record
"SRAM enable ECO on release 1.5's routed top", section 4 (top and flat setup
at SS +30.7 ps in place of +30.9 ps, flat setup at FF +283.9 ps, hold at SS
+25.7 ps, ten more cells). Release 1.7 (commit 2e0df07), a new run of every
level, is no longer built.
The figures below that do not name the ECO are therefore release 1.5's.

The figures in these notes are those of release 1.5 (commit 970dd8f). Its
build (record "Release 1.5 build: make signoff") reproduced the databases
of the release 1.5 candidate (top attempt 13 on the tile of release 1.3,
run record "Clock distribution of both levels for release 1.2", section
15.2) byte for byte, the SPEFs and GDS headers but for their dates, so a
figure read on either stands for both. Most figures were read from the
candidate's build folder, which holds the top's whole run under
``--record``, the tile's whole run of release 1.3, the sign-off command's
power and IR checks at SS and FF, the project checks, the stage reports and
the hand-off. The tile's figures read there equal those of release 1.3. A
figure from any other run names that run beside it.
The runs are listed in the following table.

=====================================================  ============================================================
Run                                                    Contents
=====================================================  ============================================================
release 1.8 build                                      ``make -j4 signoff`` in a clean clone of commit 4566bb6:
                                                       release 1.5's levels, the ECO, the hand-off from the ECO's
                                                       top, the three whole runs with ``--release`` (``SIGNOFF
                                                       PASS``: 28, 30 and 31 checks) and every project check on
                                                       the ECO's top, all passed but ``check-skew`` (run record
                                                       "Release 1.8 build", section 6)
release 1.6 build                                      ``make -j3 signoff`` in a clean clone of commit d6c6efa:
                                                       release 1.5's levels, the ECO, the hand-off from the ECO's
                                                       top, the three whole runs with ``--release`` and every
                                                       project check on the ECO's top (record "Release 1.6
                                                       build: make signoff")
ECO candidate                                          the ECO on release 1.5's top, its whole run under
                                                       ``--record``, the project checks and the SRAM checks on
                                                       its top, and the shift power runs (run record "SRAM
                                                       enable ECO on release 1.5's routed top")
release 1.5 build                                      ``make -j3 signoff`` in a clean clone of commit 970dd8f:
                                                       both levels to GDS, the hand-off, the whole runs with
                                                       ``--release`` (``SIGNOFF PASS``, 28 checks for the tile
                                                       and 30 for the top) and every project check (record
                                                       "Release 1.5 build: make signoff")
release 1.5 candidate (top attempt 13)                 the top built again in a folder of its own on the tile of
                                                       release 1.3, the hand-off, the top's whole run under
                                                       ``--record`` (``SIGNOFF PASS``, 29 checks) and every
                                                       project check (run record "Clock distribution of both
                                                       levels for release 1.2", section 15.2)
release 1.3 (tile build 3)                             the tile's databases, hand-off files and whole run, which
                                                       the candidate takes unchanged. The run under ``--record``
                                                       (27 checks) and the release 1.3 build's run with
                                                       ``--release`` (28 checks) give the same figures (record
                                                       "Release 1.3 build: make signoff")
power corners                                          the command's power and IR checks alone at SS and FF on
                                                       the candidate's databases, with the commands of
                                                       ``make power-corners``. All four runs passed both checks.
third closure build                                    release 1.1, for the clock slew at the top's ``clk`` pin
                                                       (section 9) and the start points of the SRAM enables
                                                       (section 7), which were not measured again (run record
                                                       "Third closure build: make signoff")
top attempt 1 of release 1.2                           the worst hop pairs from which the neighbour skew is
                                                       derived (section 5.3, run record "Clock distribution of
                                                       both levels for release 1.2", sections 5 and 6)
=====================================================  ============================================================

The releases, the builds that made them and their figures are given in
Tuna-WGE release notes, sections 1 to 12.

2 Outline and abstract
======================

2.1 Outline
-----------

The top is the bounding rectangle of an L. The notch at its northwest corner
is left to the tensor DMA and takes a quarter of the width and a third of the
height. The tiles are placed R0 in three rows of four, row 0 beside the notch,
on a grid of 0.432 um in x and 2.16 um in y. The outlines are listed in the
following table, as the whole runs of the release 1.5 candidate (top attempt
13, on the tile of release 1.3) measured them.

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
this, and passes on the candidate's LEF. The kit's technology LEF has no
``OVERLAP`` layer, so OpenROAD warns (ODB-0176) when it reads that line,
which stands last in the ``OBS`` block for that reason.

2.3 Pins
--------

Pins sit on every fourth track, 0.192 um apart, with shapes 0.192 um deep.
Positions in the following table run along the edge from the south or west
corner, and tracks count the layer's tracks across that edge from the
block's first track, from the pin order that ``make handoff`` wrote for the
candidate, which lists 410 top pins in ``wge_top.pins`` and 217 tile pins in
``wge_tile.pins``. Both files and both LEF abstracts equal those of release
1.3.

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
from the LEF abstracts of the candidate's hand-off.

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
The drop at TT (0.70 V) on the workload power is listed in the following
table, from the whole runs of the release 1.5 candidate (top attempt 13, on
the tile of release 1.3).

==============  ================  ================  ==================
Level           VDD               VSS               Fed at
==============  ================  ================  ==================
tile            0.29% (2.04 mV)   0.29% (2.02 mV)   48 M6 shapes a net
top (estimate)  1.33% (9.30 mV)   1.52% (10.7 mV)   23 M9 shapes a net
==============  ================  ================  ==================

The two levels add to at most 1.62% on VDD and 1.81% on VSS at TT. The
``[power]`` table of the top's limits (``signoff/wge_top.limits.toml``)
names no sources, so the run holds all 23 M9 pin shapes of each net at the
ideal supply. The chip grid must therefore connect all M9 straps of both
nets and hold them at the supply. In the analysis of the top each tile draws
the power of the tile run at its M6 pins, and each SRAM its Liberty power
plus 3.0 mW. The SRAMs' views are typical only, so the top's figures are
estimates.

The same two checks of the sign-off command were run alone at SS (0.63 V)
and FF (0.77 V) on the candidate's databases (the power corners), each tile
counted at its own power at that corner. The drop at each corner is listed
in the following table, with the sum of both levels on the worse rail.

==============================  ===============  ===============  ===============
Drop                            SS               TT               FF
==============================  ===============  ===============  ===============
tile, VDD / VSS                 0.29% / 0.28%    0.29% / 0.29%    0.31% / 0.31%
top, VDD / VSS (estimate)       1.55% / 1.50%    1.33% / 1.52%    1.30% / 1.63%
both levels, worse rail         1.83% (VDD)      1.81% (VSS)      1.94% (VSS)
==============================  ===============  ===============  ===============

At FF the top's power is 1.26 times that at TT. The worst sum, 1.94% on VSS
at FF, is within the 3% budget.

4 Clocks
========

4.1 Core clock
--------------

The arrivals from the ``clk`` pin are listed in the following table, in ps,
each register taken midway between its early and late arrival, timed flat
with both levels' netlists and extracted wires, by ``make check-skew`` on the
release 1.5 candidate (top attempt 13, on the tile of release 1.3). The
check on release 1.8's top gives the same figures, since the ECO changes no
``clk`` net.

======================================  ================  ================
Figure                                  SS                FF
======================================  ================  ================
top registers (5,670)                   512.2 to 560.7    320.3 to 376.6
mean over the top registers             544.1             350.4
spread over the top registers           48.6              56.3
spread, top registers and tile means    54.1              56.3
tile registers (12 x 3,484)             526.8 to 585.6    315.2 to 372.2
mean over the tile registers            553.4             341.2
tile mean less top mean                 +9.2              -9.2
spread within one tile (worst)          32.7              20.3
spread over top and tile registers      73.4 (max 100)    61.3 (max 100)
tile ``clk`` pins                       322.2 to 345.5    200.0 to 227.4
slew at the tile ``clk`` pins           18.7 to 98.4      14.5 to 96.0
SRAM ``clk`` pins                       479.5 to 538.0    296.9 to 353.2
======================================  ================  ================

The top's tree drives six tile ``clk`` pins, those of rows 0 and 1 in columns
1 to 3, with more than the specification's 40 ps of slew (43.4 to 98.4 ps at
SS). Their tiles' mean insertion is 222.0 to 232.3 ps at SS, against 215.1
to 218.5 ps for the other six. ``make check-skew`` holds this slew to 40 ps
at SS and FF and fails on it. The check reads it at the first cell input
behind the pin, past about 0.56 kohm of the tile's own wire. Timed on the
tile's view, whose ``clk`` pin is one lumped load of 7.6 fF, the slew at the
pin itself is about 7 ps lower (32.8 to 91.2 ps on the six pins). Rerouting
the six nets on M6 left 76.4 ps. On timing copies, only a clock repeater in
every tile feeding its inner neighbour, with the tile's first clock buffers
at its pin, came within 40 ps; it needs a tile change and a rebuild of
every level (run record "Tile clock edges: trials on release 1.6's top").

The SRAM clock pins are meant to lead the top registers' mean by 50 ps, the
hold constraint of the SRAMs' view. Their lead in the candidate is listed in
the following table in ps, where a negative lead is a pin that comes after
the mean. Paths at the SRAMs rest on their typical-only views and are
estimates.

==============  ======  ======
SRAM            SS      FF
==============  ======  ======
``u_linebuf0``  64.4    46.9
``u_linebuf1``  64.4    40.3
``u_store0``    6.1     -2.8
``u_store1``    23.5    13.6
``u_store2``    64.6    53.5
==============  ======  ======

The port budgets count from the clock edge at a reference register, the
register nearest the mean register arrival of its clock, so the chip
balances its registers that face the block to the top registers' mean
arrival. That arrival differs by corner. Each hand-off SDC names its
reference register and gives the mean arrival at its own corner (section
5.2). In the candidate the mean is 544.1 ps after the ``clk`` pin at SS and
350.4 ps at FF, and the skew over all ``clk`` registers of both levels is
73.4 ps at SS and 61.3 ps at FF, within the specification's 100 ps. The
clock trees of chip and block scale differently between SS, where setup is
closed, and FF, where the hold budgets are 0 ps, and the offset must be
checked at both. The clock insertion of the top's timing views is written
from the same database (section 9).

4.2 Ring clock
--------------

``ring_clk`` runs at 100 MHz and is asynchronous to ``clk``. Commands and
status cross by toggle handshakes with held data. The SDC bounds each
crossing path to 1111 ps without clock latency and sets no hold check on it,
so the chip needs no phase relation between the clocks. The 135 ``ring_clk``
registers arrive 165.3 to 179.4 ps after the pin at SS (mean 173.8) and 96.4
to 106.4 ps at FF (mean 102.4), by ``make check-skew`` on release 1.8. The
ECO's three ``ring_clk`` flops hang on the leaf of the command crossing's
request flop.

5 Port timing
=============

The budgets are the part of the cycle outside the block, counted from the
clock edge at the mean register arrival. An input budget runs from that edge
to the pin, and an output budget from the pin to the capture in the chip.

5.1 Top ports
-------------

The budgets of mode ``func``, from section 8.3 of the specification and the
functional SDC, are listed in the following table in ps, with the worst slack
of each interface in the top's own timing of the release 1.5 candidate (top
attempt 13, on the tile of release 1.3). The slacks are those of the "own"
step of ``make check-model-compare`` (the functional SDC with its derates,
extracted wires and the tiles' views), setup at SS and hold at FF.

==================  ========  ======  ======  =======  =======  ========  =======  =========  ========
Ports               Clock     In max  In min  Out max  Out min  In setup  In hold  Out setup  Out hold
==================  ========  ======  ======  =======  =======  ========  =======  =========  ========
activation          clk       445     0       445      0        +341.0    +19.3    +325.5     +102.5
gradient            clk       500     0       500      0        +176.3    +21.0    +158.7     +172.1
readout             clk       555     0       555      0        +57.0     +27.8    +212.4     +61.2
scan, all chains    clk,      555     0       555      0        +180.3    +22.5    +134.9     +51.8
                    ring_clk
ring, ``ring_id``   ring_clk  4000    0       4000     0        +5,285.7  +17.9    +5,745.5   +60.2
==================  ========  ======  ======  =======  =======  ========  =======  =========  ========

Every interface has less hold slack at FF than at SS. The worst hold of the
top's whole run, +15.5 ps at FF, lies between two registers of the gradient
entry (``u_grad_entry.entry_data[104]_reg`` to
``u_grad_entry.skew[2].u_data.stage[0].value[8]_reg``). Flat timing of both
levels (``make check-flat``) reads its worst hold at FF, +8.72 ps, on a scan
link inside ``u_tile_r0_c2``, from
``kernel[1].lanes[2].element.multiplier.product[15]_reg`` to
``kernel[1].lanes[2].element.adder.level_0[18]_reg``. The same link reads
between +8.84 and +9.05 ps in the other three innermost tiles
(``u_tile_r0_c1``, ``u_tile_r1_c1`` and ``u_tile_r1_c2``), whose ``clk``
pins see the slowest edges (section 4.1). The worst flat hold of a path that
ends at a register of the top is +10.96 ps, from ``act_tdata[8]``.

In mode ``shift`` all ports have 4000 ps and 0 ps. ``rst_n`` and
``ring_rst_n`` are bounded to 1000 ps from the pin to their first
synchronizer stages, with no hold check (+866.7 ps and +880.7 ps of slack
at SS in the candidate). ``scan_en`` is a constant in both modes and is not
timed. All inputs are driven by ``BUFx4_ASAP7_75t_R`` and all outputs carry
10 fF. A weaker driver or a heavier load in the chip lies outside what was
timed.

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
folder to check. In the release 1.5 candidate (top attempt 13, on the tile of
release 1.3) all twelve files pass, and at every interface the hand-off SDC
reads the same setup and hold slack as the project SDC to within 0.01 ps.
The mean register arrivals that the files of mode ``func`` carry are listed
in the following table in ps. The files of mode ``shift`` carry arrivals
measured in that mode.

=====  ============  ======  ======  ======
Level  Clock         SS      TT      FF
=====  ============  ======  ======  ======
top    ``clk``       544.15  421.68  350.40
top    ``ring_clk``  173.55  128.07  102.21
tile   ``clk``       253.00  180.73  139.74
=====  ============  ======  ======  ======

5.3 Tile hops
-------------

The tile's hop ports carry the budgets of section 8.1 of the design
specification. They rest on a neighbour skew of 80 ps at SS and TT and
70 ps at FF, the worst hop pair of release 1.2's top attempt 1 (69.2 ps at
SS and 57.8 ps at FF) with 10 ps for drift between rebuilds, rounded up to a
multiple of 10 ps. The inputs are
``act_w_*``, ``grad_n_*``, ``sum_w_*``, ``rst_n`` and ``scan_in*``, and the
outputs ``act_e_*``, ``grad_s_*``, ``sum_e_*`` and ``scan_out*``. Their
budgets are listed in the following table in ps, against the mean clock
arrival at the tile's registers. Only the input ``-min`` depends on the
corner, and the hand-off SDCs of each corner carry its figure.

======  ======  ================  =======  =======
Mode    In max  In min (SS / FF)  Out max  Out min
======  ======  ================  =======  =======
func    676     -60 / -50         676      -20
shift   4000    -60 / -50         4000     -20
======  ======  ================  =======  =======

Release 1.1's tile was closed with 90 ps at SS and TT and 70 ps at FF, so
the hand-off SDCs of release 1.1 carry an input ``-min`` of -70 ps at SS and
TT and -50 ps at FF.

``make check-skew`` holds every hop pair to the neighbour skew of its
corner, at SS and FF. The pairs are the top's edge registers against the
tile registers that they face, and each tile register behind a hop output
against the registers that it feeds in the neighbouring tile. In the release
1.5 candidate (top attempt 13, on the tile of release 1.3) the 403 edge
pairs reach 43.1 ps at SS and 35.1 ps at FF, and the 911 tile-to-tile pairs
20.4 ps and 23.0 ps, so no pair exceeds the neighbour skew. The plan's
30 ps is missed by 46 edge pairs at SS and by two at FF. The two at FF are
reset hops from a regional copy of ``rst_n`` in the top to the
``local_reset_reg`` of a tile, the worse of them (35.1 ps) from
``u_core_reset.regional.copy[3].region_reg`` to that of ``u_tile_r0_c1``.
The check counts these pairs beside its verdict.

6 Resets
========

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each is sampled
by two flip-flops in its own domain and used as a synchronous reset, so a
reset acts only while its clock runs. A pulse must last at least three
``ring_clk`` cycles (30 ns). Either clock may be stopped, but both must run
while either reset is low, because a reset of one domain with the other
domain's clock stopped can start the last command again. Either reset resets
both ends of the command and status crossings, each end through a
synchronizer in its domain. The sequence is given in section 8 of the
interface specification.

==============  ======================================  ======================================
Reset           Enters reset after the fall, by         Leaves reset after the rise, at
==============  ======================================  ======================================
``rst_n``       the fourth rising ``clk`` edge          the fourth rising ``clk`` edge
``ring_rst_n``  the third rising ``ring_clk`` edge      the third rising ``ring_clk`` edge
==============  ======================================  ======================================

A core reset alone holds ``act_tready``, ``grad_tready`` and ``rd_tvalid``
low, abandons the current pass, its fold and any readout, drops a command that
was waiting when ``rst_n`` fell and clears the status counts and flags. The
stream masters are reset with ``rst_n`` and hold ``tvalid`` low while it is
low. A ``CMD`` write that the ring answers with 1 at the first or second
rising ``ring_clk`` edge after ``rst_n`` falls is kept, and the core runs it
once it leaves reset (interface specification, section 8.1). A ring reset,
alone or with ``rst_n``, drops such a write. The store keeps its contents,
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
* After ``rst_n`` rises, a ``CMD`` write is refused (response data 0) up to
  the second rising ``ring_clk`` edge and accepted from the third on, or the
  fourth with synchronizer uncertainty, so the master repeats a refused
  write. A kept command holds the crossing until the core takes it. No
  stream beat is accepted before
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
with both clocks at 100 MHz. The chains of release 1.8 are listed below
(``build/wge_top_eco/scan_chains.txt`` and ``build/wge_tile/scan_chains.txt``).
They are the chains of release 1.5, except that the ECO puts the command
crossing's three new flops (``u_cmd_cdc.load_last_reg``,
``u_cmd_cdc.leaving_reg`` and ``u_cmd_cdc.keep_reg``) into chain 15 at
positions 19 to 21, behind ``u_cmd_cdc.request_reg``.

===========  ========  ======================================================  ======
Chains       Clock     Contents                                                Length
===========  ========  ======================================================  ======
0 to 11      clk       stage flop, tile chain ``k`` through the four tiles of  3,486
                       row ``r`` (chain ``4r + k``), stage flop
12 to 14     clk       ``clk`` registers of the top, three bands west to east  1,882
15           ring_clk  ``ring_clk`` registers of the top                       135
tile 0 to 3  clk       registers of one tile, west edge to east edge           871
===========  ========  ======================================================  ======

``scan_in[k]`` feeds position 0. Each flop passes ``QN`` to the next, so a
chain inverts at each link except at the stage flops, whose output passes an
inverter. A full load of chains 0 to 11 takes 3,486 shift cycles, 34.86 us at
100 MHz. The top's chains 12 to 15 are ordered by clock leaf once the tree is
built, and each keeps its registers and its ends. ``make check-scan-tile``
and ``make check-scan-top`` shift through every chain and pass on release
1.8.

``scan_en`` enters at the south edge. A buffer at the south margin beside
the port drives two spines, one up the feed channel and one up the east
strip, and each tile has its own buffer at the end of its row channel on one
of them (specification, section 7.2), so no ``scan_en`` net crosses the tile
array. ``scan_en`` is a constant in both modes, so its change between shift
and functional operation is not timed.

The clock gates are ICG cells of the kit with the test enable on ``scan_en``,
so all gates are open in shift. The candidate's top has 74, its 32 gate
copies among them, and each tile 29. The chains hold the reset synchronizers
and the crossing toggles, so functional operation after scan starts with a
reset of both domains. No capture mode is defined.

7.1 SRAMs in shift
------------------

Release 1.6 holds the chip enable of each of the five SRAMs at 0 while
``scan_en`` is 1. An AND gate in front of each macro's ``ce_in`` takes the
enable and an inverted copy of ``scan_en`` (run record "SRAM enable ECO on
release 1.5's routed top"). A scan load therefore neither reads nor writes
the line buffers or the gradient store, and the shift checks of section 6 of
that record see ``ce_in`` at 0 at every shift edge. The write enables are
not gated, because a macro does nothing without its chip enable. In
functional mode ``scan_en`` is 0, the gates pass the enables unchanged, and
the gated enables meet setup with the margin of release 1.5 (the command's
equivalence check compares the netlist with ``scan_en`` held at 0). In
release 1.5 and earlier, every SRAM was read and written at random
addresses during a load, and once more at the last shift edge.

Each enable still comes from one flop of chain 12 or 14. A capture edge is
a functional edge, so an enable loaded with 1 accesses its SRAM at that
edge, and a second capture pulse can load an enable from the random state of
the design. The enable flops are listed in the following table.

===================  =====  ========  ==========================  ==============
Flop in the netlist  Chain  Position  RTL signal                  SRAM
===================  =====  ========  ==========================  ==============
``linebuf0_ce_reg``  12     1,589     ``u_seq`` ``slot_ce``       ``u_linebuf0``
``line0_ce_reg``     12     1,521     ``u_line0`` ``out_ce``      ``u_linebuf1``
``u_store0.ce_reg``  14     649       ``u_fold`` ``store_ce[0]``  ``u_store0``
``u_store1.ce_reg``  14     764       ``u_fold`` ``store_ce[1]``  ``u_store1``
``u_store2.ce_reg``  14     1,700     ``u_fold`` ``store_ce[2]``  ``u_store2``
===================  =====  ========  ==========================  ==============

Each macro's ``ce_in`` is the flop's stored value, so a 0 loaded into the
flop keeps its SRAM idle. A test that must keep the contents of the store
and the line buffers follows three rules.

* Every load that a capture follows, the last load included, holds the five
  enable flops at 0. The first edge after ``scan_en`` falls samples the
  loaded enables before any reset acts, and with the enables loaded active
  every SRAM is accessed at that edge.
* Each capture is a single ``clk`` pulse, so that no enable is loaded from
  the random state of the design and then acts.
* The test ends with a load that also puts the reset synchronizers and
  their copies in the reset state, with ``rst_n`` held low from before
  ``scan_en`` falls. The reset registers are listed in the next table.

==============================================  =====  ==============  =================================
Flop in the netlist                             Chain  Position        Role, value in reset
==============================================  =====  ==============  =================================
``u_core_reset.sample_reg``                     12     1,714           core synchronizer, first stage, 0
``u_core_reset.value_reg``                      12     1,713           core synchronizer, second stage, 0
``u_act_in.rst_n_reg``                          12     1,799           west copy, 0
``north_rst_n_reg``                             12     1,798           north copy, 0
``east_rst_n_reg``                              13     180             east copy, 0
``u_core_reset.regional.copy[3].region_reg``    12     4               tile row 0 copy, 0
``u_core_reset.regional.copy[4].region_reg``    12     2               tile row 1 copy, 0
``u_core_reset.regional.copy[5].region_reg``    12     1,832           tile row 2 copy, 0
``u_crossing_core_reset.sample_reg``            12     1,715           crossing, core side, first stage, 0
``u_crossing_core_reset.rst_n_reg``             12     1,716           crossing, core side, second stage, 0
``u_crossing_ring_reset.sample_reg``            15     37              crossing, ring side, first stage, 0
``u_crossing_ring_reset.rst_n_reg``             15     23              crossing, ring side, second stage, 0
``u_ring_reset.sample_reg``                     15     100             ring synchronizer, first stage, 0
``u_ring_reset.rst_n_reg``                      15     101             ring synchronizer, second stage, 0
``local_reset_reg`` of each tile                0, 4,  229, 1,100,     tile copy, 1
                                                8      1,971, 2,842
==============================================  =====  ==============  =================================

Chain ``4r`` holds the tile copies of tile row ``r``, at the given positions
for columns 0 to 3 (position 228 of tile chain 0, after the stage flop). The
flop named ``u_act_in.rst_n_reg`` is the west copy of the core reset, named
after the port that it drives, and not a register of ``u_act_in``. The
crossing and ring synchronizers have no copies.

The gate-level retention check measured the reset's delay on the routed
netlists. The six copies of ``u_core_reset`` enter and leave reset three
``clk`` edges after ``rst_n``, the second synchronizer stage two edges after
it, and each tile's ``local_reset_reg`` four edges after it, so a tile's
logic sees the reset from the fifth edge. Tiles drive no SRAM enable, and
the fold stays in reset while ``rst_n`` is low, so the tile copies matter to
the first functional cycles and not to the SRAMs' contents.

Shift power with the gates is given in the run record of the ECO, section 7.
The SRAMs' timing and power views charge the same energy at every clock
edge whatever ``ce_in`` does, so the SRAMs' share of shift power is not
modelled there.

8 Power
=======

Power is measured at TT on the bench run ``workload`` (four 56 by 56 passes
and a readout, 14.6 us) in mode ``func``. The SRAMs have typical-only views,
so each figure that includes them is an estimate. The figures of the release
1.5 candidate (top attempt 13, on the tile of release 1.3) are listed in the
following table. Clock cells and hold buffers are counted by instance name
in the top's power report.

=======================================  ==========  ====================
Figure                                   Power (mW)  Run
=======================================  ==========  ====================
one tile                                 11.59       tile whole run
standard cells of the top                11.46       top whole run
of these, clock cells (994)              3.98        top whole run
of these, hold buffers (2,883)           0.47        top whole run
five SRAMs, Liberty (estimate)           12.77       top whole run
top with its tiles (estimate)            178.3       top whole run
=======================================  ==========  ====================

At SS and FF the sign-off command's power check, run alone on the same
databases and workload (the power corners), reads the figures of the
following table, with each tile counted at its own power at that corner.
The ECO's top reads the same figures to 0.0003 mW (run record of the ECO,
section 8).
The SRAMs' views are typical only, so their share is the same at every
corner and the top's figures are estimates.

====================================  ==========  ==========  ==========
Figure (mW)                           SS          TT          FF
====================================  ==========  ==========  ==========
one tile                              9.21        11.59       15.19
standard cells of the top             9.19        11.46       14.90
top with its tiles (estimate)         147.5       178.3       224.9
====================================  ==========  ==========  ==========

In the top's analysis each tile draws the tile run's power at its pins, and
each SRAM its Liberty power plus 3.0 mW. The tile figure comes from one
instance (``u_tile_r0_c0``) in the workload of the top. Power in mode
``shift`` with all clock gates open, dynamic drop and current density were
not run. The kit's technology LEF gives no current density limit (no
``DCCURRENTDENSITY``) to check the command's segment currents against.

9 Timing views and their limits
===============================

``make handoff`` writes two Liberty views of the top at each corner:
``wge_top_<corner>.lib`` (late) and ``wge_top_<corner>_early.lib`` (early),
for SS, FF and TT. Read the late view for max analysis and the early view for
min analysis (OpenSTA: ``read_liberty -max`` and ``read_liberty -min``), and
set a cell derate of 1.0 on ``wge_top`` (``set_timing_derate -early 1.0
-cell_delay`` and ``-late 1.0`` on both views' cells), because the arcs carry
the block's own derates of 5% on cells and nets, which are those of the
block's functional SDC. Record "Top timing views: late and early, with the
block's derates" gives the method and release 1.1's figures. The measured
figures below are those of the views of the release 1.5 candidate (top
attempt 13, on the tile of release 1.3), except the clock slew, which is
marked.

* The views carry mode ``func`` only (``scan_en`` at 0), with no shift
  arcs. The tile's views carry the scan arcs as well, because the top's
  shift mode needs them.
* Each view is written in a session with one corner loaded, from the
  functional SDC without its port delays and ``set_load``.
  ``write_timing_model`` gives the structure (ports, arcs, load axes and
  output slews). Every delay and check value is then written again from the
  top's own timing. The late view's clock-to-output comes from the latest
  arrival and the early view's from the earliest, each with the derates, and
  the setup and hold checks at the inputs carry the derates in both views.
  Before it writes, the script measures the same values as the tool does,
  without derates, and stops unless every arc agrees with the tool's within
  0.05 ps. In the candidate all 1,112 checks and 258 clock-to-output arcs
  agree within 0.000 ps at all three corners.
* Clock pins: the arcs count from the view's pin, at the clock slew that
  ``BUFx4_ASAP7_75t_R`` gives there (19.7 ps at SS in release 1.1's views,
  third closure build, not measured again), since the block was closed with
  that driving cell. The timer puts that cell's delay on the port's wires,
  and the delay that it shows into the view's pin is taken out of the arcs,
  because the chip counts its own driver. A much slower clock at the pin
  lies outside what the views describe.
* Resets: ``rst_n`` and ``ring_rst_n`` carry a setup arc against their
  clocks that holds the data delay and the setup time of the first
  synchronizer stage without the clock's latency, so that a bound of
  1000 ps without clock latency, as in the block's SDC, reads the block's
  own slack. The SDC sets no hold check on them.
* Clock insertion: the clock tree path arcs take the latencies of the top's
  own extracted timing, without derates, from the pin. At SS the ``clk``
  arcs give 467.3 ps (minimum) to 580.4 ps (maximum) at rise, over 5,687
  sinks (the 5,670 registers and 17 macro clock pins), at FF 290.5 to
  380.8 ps and at TT 356.3 to 447.7 ps. The ``ring_clk`` arcs give 155.5 to
  178.2 ps at SS. ``make check-view-insertion`` finds every view within
  2 ps of the arrivals that it reads from the database, at both levels and
  at SS, FF and TT (0.0 ps in the candidate). These arrivals are each
  level's own, and the flat timing of section 4.1 gives others.
* No arc of the top's views meets an SRAM. No path runs from an input port
  to an SRAM input, or from an SRAM clock to an output port, so the SDC's
  10% derate of the SRAMs has no arc to reach.
* ``make check-model-compare`` times the views in a wrapper, with the
  functional SDC's budgets moved by the reference register's arrival, and
  sets each interface's worst setup and hold slack beside the top's own
  timing at SS and FF. In the candidate every interface agrees within
  0.6 ps (tolerance 5 ps). The outputs' 0.6 ps is the output net, which the
  top's own timing loads with its wire beside the SDC's 10 fF.
* Output slews are ``write_timing_model``'s, without derates. The TT views
  are not compared at their interfaces.
* The tile's views, which the top's flow and sign-off read and which the
  hand-off carries beside the tile's layout, are still
  ``write_timing_model``'s, with one clock-to-output table for early and
  late, written from the late arrival, and check arcs without derates. Their
  interfaces were not compared with the tile's own timing, and their clock
  insertion passes ``make check-view-insertion``. Inside the top, the hop
  between tile and top is judged by flat timing of both netlists at SS and
  FF (section 5.3), which does not read these views.

10 Open items
=============

Release 1.8 is not signed off, because ``make check-skew`` fails on it;
every other check of its sign-off run passed (record "Release 1.8 build",
section 6). Six tile ``clk`` pins take 43.4 to 98.4 ps
of slew at SS and 40.2 to 96.0 ps at FF, against the 40 ps of the
specification, section 8.2 (section 4.1). That miss stands in
``signoff/pending``. The ECO leaves the clock tree of ``clk`` as release 1.5 built
it, so the clock figures are release 1.5's. They are set against the clock
targets of the job that redesigned both trees (Tuna-WGE release notes,
section 5) in the following table.

====================================  ====================  ==============================  ======
Target                                Limit                 Release 1.5 candidate           Result
====================================  ====================  ==============================  ======
top registers with the tile means,    40 ps                 54.1 / 56.3 ps (the top's       missed
SS / FF                                                     registers alone 48.6 / 56.3)
hop pairs, SS / FF                    the plan's 30 ps      edge pairs 43.1 / 35.1 ps       missed
                                                            (46 / 2 of 403 beyond),
                                                            tile-to-tile 20.4 / 23.0 ps
hold buffers of the tile              700                   808                             missed
flat hold at FF                       +10 ps                +8.72 ps                        missed
skew over both levels, SS / FF        80 ps                 73.4 / 61.3 ps                  met
tile mean less top mean, SS / FF      within 10 ps          +9.2 / -9.2 ps                  met
hold buffers of the top               3,000                 2,883                           met
clock cells of the top at TT          4.0 mW                994 cells, 3.98 mW              met
====================================  ====================  ==============================  ======

Only four flat paths at FF have less than +10 ps of hold. They are the scan
link of section 5.1, one in each of the four innermost tiles, and lie
inside the tiles, where the top's hold repair does not reach.

The items below are the project's own limits, beside those of the views in
section 9.

==================  ======================================================================
Item                State
==================  ======================================================================
tile views          ``write_timing_model``'s form, read by the top's flow and sign-off
                    (section 9), and flat timing covers the hop
tile ``clk`` slew   six tile ``clk`` pins take 43.4 to 98.4 ps of slew at SS, beyond the
                    specification's 40 ps, and ``make check-skew`` fails on it (section 4.1)
SRAM power          each SRAM counts at its Liberty power plus 3.0 mW (estimate), and its
                    typical view is read at SS and FF too
scan capture        no capture mode, and ``scan_en`` is not timed
not run             on release 1.8: shift power (release 1.6's in the run record of its ECO,
                    section 7); on every release: dynamic drop, current density
==================  ======================================================================

The flow's own grid analysis of the candidate's top, with the timer's
default activity, reads a worst drop on VDD of 5.19% at SS and 5.36% at FF
(0.11% and 0.12% on average). Sign-off judges the workload power, at TT in
the whole run and at SS and FF in the power corners (section 3).
