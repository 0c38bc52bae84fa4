.. ===========================================================================
.. specification.rst  Tuna-WGE design specification
.. ===========================================================================

===========================
Tuna-WGE specification
===========================

1 Design
========

Tuna-WGE is the weight-gradient convolution engine of an on-device training
NPU. It forms the 108 weight gradients of a 3x3, stride-1 convolution for
one input channel against twelve output channels, directly from the
activation plane and the twelve gradient planes of a layer. The block is a hierarchical
hard macro on ASAP7, closed at 900 MHz, with twelve identical hardened tiles
(``wge_tile``), a top (``wge_top``) and five SRAMs. The NPU carries four of
them on one register ring.

Its ports, registers, arithmetic and observable behaviour are specified in
the interface specification, which is the reference for verification. This
document gives the structure, the pipeline, the clocks, the floorplan and the
budgets behind it.

The levels are listed in the following table. The sizes are the measured
ones: the tile's placed cells of its routed database without fill, taps
included, and the top's own cells at synthesis (the run record "Clean build: make
signoff"). The first estimate was 26,000 cells for the tile
and 15,000 for the top's own.

=========  ============  =========  =============================  ==================
Level      Module        Instances  Cells                          Size limit (cells)
=========  ============  =========  =============================  ==================
tile       ``wge_tile``  12         28,703 placed                  52,000
top        ``wge_top``   1          18,872 own, at synthesis       30,000
=========  ============  =========  =============================  ==================

In the third closure build the twelve tiles hold 344,436 placed cells and the
top 34,634 of its own (27,277 logic, buffer and clock cells and 7,357 taps,
without fill), 379,070 in all, against the 327,000 of the first estimate.

2 Arithmetic
============

The arithmetic is defined in section 3 of the interface specification and is
bit-exact. The reference model (``model/wge_model.sv``) implements it with
integer operations and is tested against hand-worked cases and against
numpy's float32 arithmetic with the flush rules applied.

Each element keeps four partial sums, indexed by the count of valid positions
in the pass modulo four. The accumulation loop is exactly four cycles: the
four-stage FP32 adder feeds its result back to its own input, and the loop
advances only when a valid product arrives. The four pipeline registers
therefore hold the four partial sums in flight, and the index follows the
position count whatever the stalls. For the first four products of a pass the
fed-back operand is replaced by +0.0. At the end of a pass the loop advances on
every cycle, the four sums are captured by index, and the same adder forms
``(s0 + s1) + (s2 + s3)``.

3 Data flow and pipeline
========================

3.1 Array
---------

The tiles form three rows by four columns. Tile row ``r`` (0 north) holds
kernel row ``ky = r``, and tile column ``c`` (0 west) holds output channels
``3c`` to ``3c + 2``, one per lane. Each tile holds a three-tap window shift
register and nine elements, one per kernel column and lane.

Activation enters each tile row at the west of column 0 and moves east one
tile per cycle. Gradients enter each column at the north of row 0 and move
south one tile per cycle. The top delays row ``r``'s activation by ``r``
cycles and column ``c``'s gradient by ``c`` cycles, so every tile sees
matching operands. Finished sums drain east along each tile row.

3.2 Slots
---------

The sequencer issues one slot per cycle while both streams supply data. A pass
of W by H takes ``H * W + W + 1`` slots. Slot ``k`` carries activation pixel
``k`` of the plane (+0.0 once ``k`` reaches ``H * W``) and gradient position
``q = k - W - 1`` when ``0 <= q < H * W``. The incoming activation row is
therefore one row ahead of the gradient row, and one pixel ahead within it.
Tile row 2 takes the incoming row, and the two line buffers supply the two rows
before it to tile rows 1 and 0. Rows outside the plane are replaced by +0.0,
and the window masks the outer tap at the first and last column. Every slot carries a valid activation pixel, and a slot
without a gradient position only shifts the windows.

3.3 Line buffers
----------------

Each line buffer is a 256x32 SRAM holding two pixels a word, enough for rows
of 512 pixels. In every pair of slots each buffer makes one read (the older
row, for the tiles) and one write (the newer row, shifted down from the buffer
above or from the input). When W is odd a row period of W cycles would need
W + 1 accesses, so the last pixel of each odd row is kept in a 16-bit register
beside each buffer and the macro holds only whole pairs. A word is always read
before it is overwritten in the same row period.

3.4 Fold and store
------------------

Each tile row drains its 36 results east as one 32-bit stream. Column 0
drains first, and each tile forwards its west neighbour's stream and appends
its own nine results after that stream's last word. The fold unit has one FP32
adder for each store macro, and macro ``r`` holds kernel row ``r``. Two
consecutive results of the row stream form one 64-bit word, which is read,
added and written back (18 reads and 18 writes a macro per pass). The fold takes its input channel
and mode from a fold command register that is loaded when the pass issues its
last position, because the next pass's command is taken before the fold ends.

3.5 Ordering rules
------------------

The drain and the fold cannot stall, so the sequencer guards them at the input.
It issues the last position of a pass only when the previous pass has folded
and no earlier readout is waiting or running. It issues the first gradient
position of a pass no earlier than 16 cycles after the last position of the
previous one, so that the combine has finished with the loop's adder. A
readout starts only after every earlier pass has folded. A 56 by 56 workload
never waits on either rule. A readout between two passes delays the second by
the time its command takes to cross, about 40 ``clk`` cycles, because that
command can enter the crossing only once the readout has been taken.

3.6 Fill and drain budget
-------------------------

The cycles beyond the slots of a pass are estimated in the following table.
The requirement is under 100 cycles beyond ``H * W + W``.

=================================================  ===========
Step                                               Cycles
=================================================  ===========
input registers, line buffer read, padding         4
row and column skew, hops to tile (2, 3)           5
feed pipeline from the strips to the array edge    3
window, multiply, loop flush, combine              18
drain of 36 results through four tiles             44
fold read, add, write                              8
total                                              82
=================================================  ===========

The testbench measures the pass time of a 56 by 56 plane as the cycles from
the first accepted activation beat to the first word of a readout queued
behind the pass. The limit is 3,291 cycles (3,136 + 56 + 99).

4 Sizing
========

``LANES`` is a parameter of the tile (1 to 3, planned 2), and a tile holds
``3 * LANES`` elements. The value nearest 26,000 cells per tile is kept. The
first synthesis counted 8,792, 17,121 and 25,701 cells at 1, 2 and 3 lanes
(26,515 placed at three lanes), so
the tile has three lanes, and the rest of this document is written for
``LANES = 3``. The gradient stream is then 192 bits wide, a pass covers twelve
output channels (108 multiply-accumulates per cycle), and the store map takes
18 words per input channel in each macro, so the store holds 14 input
channels.

5 Memories
==========

The five SRAMs are listed in the following table. Each sits behind a wrapper
module.

==============================  ===================  ============  ========================================
Instance                        Macro                Size (um)     Contents
==============================  ===================  ============  ========================================
``u_linebuf0``, ``u_linebuf1``  ``fakeram7_256x32``  8.36 x 42.0   rows y and y-1, two pixels a word
``u_store0`` to ``u_store2``    ``fakeram_256x64``   16.72 x 42.0  kernel row ky, address c * 18 + w
==============================  ===================  ============  ========================================

The macros have typical timing only, so they are derated by 10%, and every
figure that depends on them is an estimate. The kit's simulation models OR
each write into the old word, so the project carries its own models
(``models/``), with the same ports, in which a write replaces the word. Read
data is valid in the cycle after an access with ``ce_in`` high. All pins are
on the west edge on M4 and need about 50 ps of hold at every corner.

6 Clocks, resets and modes
==========================

The clocks are listed in the following table. Uncertainty is 35 ps for setup
and 8 ps for hold, and OCV is 5% early and late. The constraints are in ps and
fF.

============  ============  ===============  ================  ====================================
Clock         Port          Period (func)    Period (shift)    Contents
============  ============  ===============  ================  ====================================
``clk``       ``clk``       1111 ps          10000 ps          tiles, sequencer, line buffers, fold,
                                                               store, readout
``ring_clk``  ``ring_clk``  10000 ps         10000 ps          register ring and registers
============  ============  ===============  ================  ====================================

The two clocks are asynchronous. Commands cross from the ring domain to the
core by a toggle handshake with held data, and status returns the same way.
A reset of either domain resets both ends of every crossing, each end through
its own synchronizer, and the held data has no reset, so a reset of one side
alone can neither start nor replay a command while both clocks run. Either
clock may be stopped, but both must run while either reset is low. On a core
reset alone the command crossing's ring end keeps a command that it accepted
after ``rst_n`` fell, before its synchronizer had seen the reset, and the core
runs it once out of reset. A ring reset drops such a command. The status crossing sends the
core's full status after every reset of the crossing and whenever it differs
from the last acknowledged copy, and completion is kept as a count, so no
completion is lost to a reset. ``rst_n`` and ``ring_rst_n`` are each
synchronized by two flip-flops in their own domain and used as synchronous
resets (the core's reset is copied once more into each region, one cycle
later), so every flip-flop can be a scan flip-flop without reset (ASAP7 has no
scan flip-flop with an asynchronous reset). The tile's ``rst_n`` is
synchronous. What a reset of each domain alone does is given in section 8 of
the interface specification.

Mode ``func`` holds ``scan_en`` at 0. Mode ``shift`` holds it at 1, with both
clocks at 100 MHz. Every flip-flop is a scan flip-flop. Each tile has four
chains, entering on its west edge and leaving on its east edge, and the top
joins them through each tile row. A stage register of the top stands beside
each end of a tile-row chain (``scan_in_stage`` and the ``scan_out``
registers), because the chain's wire along its row does not fit the port
budgets. The top's own flip-flops form separate chains, one clock domain
each. Clock gates are the kit's ICG cells behind a
wrapper, with the test enable on ``scan_en``.

7 Floorplan
===========

7.1 Tile
--------

The tile is sized from its scan netlist at 60% utilization, with the growth
measured in the first full pass for the clock tree, repair and hold buffers
(7.4%, from 3,478.7 um2 of scan netlist cells to 3,736.7 um2 routed), and a
height of 1.18 times its width. Sizes, channels and the array origin lie on a
grid of 0.432 um in x (nine M5 pitches, eight placement sites) and 2.16 um in
y (45 M4 pitches, eight rows). The outline is 73.008 by 86.4 um (6,307.9 um2),
with channels of 5.184 um between columns and 4.32 um between rows. Each east
pin sits at the same y as its west partner, on M4, and each south pin at the
same x as its north partner, on M5. All tiles are placed R0, so every hop
crosses its channel straight on one track. The tile routes M1 to M6. Its grid has M1 and M2 rails and M5 and M6
straps, with its supply pins on M6.

7.2 Top
-------

The top's outline is an L. The tensor DMA takes the northwest corner, a
quarter of the width and a third of the height, and nothing of the block lies
there: the notch carries placement and routing blockages on every layer, and
the abstract leaves it free. The outline is 490.752 by 285.12 um, the
bounding box of the L around the tile array and strips, with the notch at x
below 122.688 and y above 190.08. The regions are listed in the following
table.

=============  ===========================================  ==================================================
Region         Place (um)                                   Contents
=============  ===========================================  ==================================================
tile array     x 133.056 to 440.64, y 6.48 to 274.32        12 tiles, row 0 beside the notch
feed channel   x 122.688 to 133.056                         activation feed of row 0 from the line buffers
west strip     x 0 to 122.688, y 0 to 190.08                activation entry, sequencer, line buffers, ring,
                                                            registers, crossings, reset synchronizers
north strip    y 274.32 to 285.12, east of the notch        gradient entry registers and column skew
east strip     x 440.64 to 490.752                          fold adders, store macros beside their tile rows,
                                                            pins facing west, readout
south margin   y 0 to 6.48, under the array                 tile-row scan stages, clock and scan_en spines
south edge     y 0                                          ring, scan, clocks and resets
=============  ===========================================  ==================================================

The tiles' scan_en pins lie in the row channels, where no cell stands. Each
tile has its own scan_en buffer at the end of its channel, in the feed
channel or the east strip, fed by a spine in each from a buffer at the south
margin beside the port, as the clock trunk is. No M5 strap of the top ends
within 12 um of a tile's M5 pin in that pin's column.

The top routes M1 to M7 and keeps M8 and M9 for power. Its M7 straps cross the
tiles' M6 pins, and its M8 and M9 straps carry the supply to its own pins on
M9.

7.3 Power
---------

The static IR-drop limit of 3% per rail is shared as 1% in the tile and 2% in
the top, because the drops of the two levels add. Each SRAM is counted at its
Liberty power plus 3 mW, so the drop errs high. The five SRAMs' Liberty power
on the workload is 12.77 mW, and since their views are typical only, every
figure that includes them is an estimate. The top's analysis loads each tile
with the power of the tile's own workload run, drawn at the tile's M6 supply
pins, so the current of the twelve tiles flows through the top's straps in
the analysis.

8 Budgets and timing
====================

8.1 Tile hops
-------------

Every tile-to-tile hop is one cycle, register to register across the channel.
The hop budgets rest on one neighbour-skew figure for each corner: 80 ps at SS
and TT, 70 ps at FF. The flow's own session, which repairs hold at FF, takes
the FF figure.

The figure was first set, before the tile was closed again for release 1.2,
at 40 ps at every corner: the plan's 30 ps, which the clock trees of both
levels were to hold on every hop pair, and 10 ps for drift between rebuilds.
The hop pairs are the top's edge registers against the tile registers that
they face, and each tile register that drives a hop output against the
registers that it feeds in the neighbouring tile. Three attempts on the
top's tree did not hold 40 ps (run record "Clock distribution of both levels
for release 1.2", sections 5 and 6). The figure was therefore derived, as
for release 1.1, from the best of them, top attempt 1: its worst hop pair
is 69.2 ps at SS and 57.8 ps at FF, and 10 ps for drift, rounded up to a
multiple of 10 ps, gives 80 and 70 ps. TT is not measured and takes the SS
figure. The tile was then closed against it. For scale, the worst edge pair
at SS moved from 69.3 ps on the third routed top to 78.2 ps on the release
1.0 build and 59.6 ps on the third closure build. ``make check-skew`` holds
every hop pair to the figure at SS and FF and counts those beyond the plan's
30 ps beside it.

A hop has ``1111 - 35 - 40 = 1036`` ps at SS after the setup uncertainty and
a neighbour skew of 40 ps. Each tile keeps 400 ps inside (clock to output and
output buffer in the launching tile, input buffer, hold delay and setup in
the receiving one), which leaves 236 ps for the channel. Seen from either
tile, the outside of the hop is therefore ``400 + 236 + 40 = 676`` ps, and
that is the tile's input and output delay (``-max``) against the mean clock
arrival at its registers. The skew enters both the channel and the outside,
so the ``-max`` budgets do not depend on it: at 80 ps the channel keeps
196 ps.

For hold, the launching tile guarantees at least 20 ps from its clock to its
output pin at every corner (output ``-min`` of -20 ps). With a neighbour skew
of S the data can reach the receiving tile's input S less 20 ps before its
mean clock edge: input ``-min`` of -60 ps at SS and TT and -50 ps at FF. The
receiving tile's flow adds the hold delay on its inputs. Shift mode keeps the same hold budgets. Flat timing
across the hierarchy, with 5% OCV on every hop, checks both at SS and FF.

8.2 Skew
--------

Skew is at most 100 ps across tiles and top, over every clk register of the
top and of the twelve tiles, each taken midway between its early and late
arrival and timed flat with both levels' extracted wires. The 100 ps is split
into 60 ps for the tile's tree, over the registers of one tile, and 40 ps for
the top's tree, over the top's registers together with the mean register
arrival of each tile. The top's tree sets each tile clk pin's arrival so that
the tile registers' mean lands on the top registers' mean, and it drives each
tile clk pin with a slew of at most 40 ps, because the tile's mean insertion
grows with that slew (284 ps at 19 ps and 310 ps at 101 ps, at SS). Neighbouring
tiles are planned within 30 ps, and so are the top's registers at the array
edges (the feeds of column 0 and row 0, the drain capture and the scan joins)
and the tile registers that they face. The top's clock tree is balanced to
the tile's mean insertion, which the tile's view stage writes beside the view.

The top's tree is built and trimmed on estimated wires, and its clock routes
run on M4 to M7, mostly high and long; the top's flow therefore estimates
clock wires with M7's figures, whose estimate of the routed arrivals came
within 2 to 26 ps by region where the kit's M5 setting was 31 to 88 ps slow.
With it the second closure build measured 95.7 ps at SS and 89.5 ps at FF
over all clk registers, the top's registers 52.2 ps at SS and each tile
61.6 ps (run record "Second closure build: make signoff", section 4). The
split of 60 and 40 ps is the plan's: the tile's tree takes 1.6 ps over its
share and the top's 12.2 ps, while the sum is met.

8.3 Top ports
-------------

The port budgets of the top are those of the following table, against the mean
clock arrival at the port registers.

==================  ============  ============  =======================
Interface           Input (ps)    Output (ps)   Reason
==================  ============  ============  =======================
activation          445           445           tensor DMA adjacent
gradient            500           500
readout             555           555           optimizer farther off
register ring       4000          4000          100 MHz ring
scan (shift mode)   4000          4000
==================  ============  ============  =======================

The top's long feeds (row 0 around the notch, the gradient entry, the drain
into the fold) carry pipeline registers whose latency the sequencer
compensates.

9 Verification
==============

The self-checking top-level testbench (``tb/wge_top_tb.sv``) is written from
the interface specification and compares every readout word with the
reference model. Its runs are listed in the design review record together with
the findings that each covers. The project's own scripts cover scan shift
through every chain, the four-state check after reset, flat timing,
utilization, skew, SLVT share (at most 25%), channel width (at most 10 um), pin
alignment and pin edges.
