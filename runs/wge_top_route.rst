.. ===========================================================================
.. wge_top_route.rst  Top clock tree, routing and first sign-off run
.. ===========================================================================

=========================================
wge_top clock tree, routing and sign-off
=========================================

1 Run
=====

The top was synthesized again from the present RTL with ``make top-synth``
(18,802 cells, 15 s), which has 192 gradient bits and a reset copy for each
region. Make wanted to synthesize and build the tile again from the stage
``build/synth/wge_tile.v`` on, because the RTL is newer than the tile
netlist. The top's stages were therefore run directly, each with the command
of its recipe in ``flow/wge_top/top.mk``, pinned to four cores. The tile was
not rebuilt. Its routed views (``build/wge_tile/views``) and its GDS were read
as they stood.

The flow was run twice from the floorplan. The first pass ran the new clock
stage, routing and finish on the old floorplan and stitch. Its sign-off run
found the faults of section 5, which the second pass fixes. The figures in
this record are from the second pass unless a table says otherwise. Its steps
took the times listed below on the shared machine.

========================================================  ==========
Step                                                      Time (s)
========================================================  ==========
Floorplan                                                 28
Placement and scan stitching                              322
Floorplan check                                           3
Clock tree, balancing and repair                          195
ECO stage (reports only)                                  22
========================================================  ==========

Placement took 322 s because a sign-off run shared its four cores. Alone it
took 149 s.

2 Clock tree
============

2.1 Fault
---------

The clock stage of the previous run stopped in hold repair on the routed
tile's views::

    [INFO FLW-0145] Register targets (ps): clk 567.4781294896973 ring_clk 112.2861460291017, tile insertion 286.81253000000004
    [WARNING FLW-0144] No tree net within reach of u_grad_in.entry[0].u_gate.gate/CLK for 370.14477461688045 ps
    setup_wns_ps    -624.1
    hold_wns_ps     -269.4
    [INFO RSZ-0046] Found 2460 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11364 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The late branches had four causes.

- The five gradient input gates, the gradient entry gate and the port gate of
  ``u_grad_in`` each drive 192 flops spread over 330 um of the north strip,
  from a gate at its west end. Their gated trees came out about 250 ps after
  the other registers. The gates sat on the leaves of the north tree, and no
  ungated net within 80 um arrived early enough to move them up.
- The tiles' clock pins sat on the root net, which the port's driving cell
  and a few repair buffers carried across the die. The tiles of row 0 and
  column 1 were up to 115 ps late against the 30 ps neighbour plan.
- The west and east regions took every register west or east of the array,
  the flops of the feed channel and of both ends of the north strip among
  them, so one tree spanned up to 280 um.
- An SRAM clock pin (25 fF) on a leaf net of the register tree made the
  flops of that leaf 80 ps late. This was seen in the first pass.

2.2 Structure
-------------

The clock script (``flow/wge_top/clock.tcl``) now builds the tree as
follows.

- A trunk of BUFx16f buffers starts at the pin and climbs the feed channel
  and the east strip, with a stop at the south margin, at each row channel
  and at the north strip. Every tap hangs on its nearest stop.
- Each tile has a driver of its own at the end of its row channel (in the
  south margin for row 2), which takes the channel's wire alone.
- The registers form nine regions for ``clk``: the north strip, the feed
  channel, the west strip in two bands and the east strip in three, cut at
  the tile rows, and the south margin west and east of the middle. Each region
  has a register root and a gate root, and the tree builder works on each
  root's net alone. The clock gates are clocked from the gate root, ahead of
  the registers by the depth of their gated trees.
- A gate whose registers spread over more than 80 um is copied, one copy for
  each equal band of the spread. This gave 33 copies, for the seven north
  strip gates and three sequencer gates whose registers lie at both ends of
  the die.
- Every branch is delayed by chains of BUFx4 cells to one target. Regions and
  gates are balanced on the mean of their SS and FF arrivals, because delay
  cells scale more between the corners than wire does. The tiles are balanced
  at SS to the register mean less the SS view insertion (286.8 ps), because
  their own trees scale more between the corners than the top's, and SS
  carries setup across the tile edges.
- Each SRAM pin joins the latest register tree net within 80 um that meets
  the target, through a BUFx12f at the pin.

The clock network of the second pass contains the cells listed below.

========================================  =======
Cells                                     Count
========================================  =======
trunk stops and port buffers (BUFx16f)   9
tile drivers (BUFx12f)                    12
region and gate roots (BUFx12f)           18
tree buffers of the tree builder          766
dummy loads of the tree builder           493
delay cells (BUFx4, BUFx12f at SRAMs)     298
clock gate copies                         33
========================================  =======

2.3 Result
----------

The clock stage is compared with the previous run in the following table, at
placement parasitics after repair. The previous run ended in RSZ-0060, so its
repair figures are those at the stop.

=========================================  =================  =================
Figure                                     previous run       second pass
=========================================  =================  =================
register target, SS                        567 ps             632 ps (mean)
top registers, SS                          n/a                600 to 655 ps
top registers, FF                          n/a                384 to 435 ps
skew over top and tile registers, SS       n/a                95.4 ps
skew over top and tile registers, FF       n/a                88.4 ps
tile registers against facing registers    -29 to +115 ps     -25 to +8 ps (SS),
                                                              -14 to +26 ps (FF)
endpoints with hold violations             2,460              1,947
hold buffers                               11,364 (stopped)   4,755
setup WNS / TNS, SS                        -133.0 ps at stop  -17.6 / -31.9 ps
hold WNS, FF                               -100.3 ps at stop  +9.4 ps
=========================================  =================  =================

The skew counts the earliest and latest register of the top and of every
tile, a tile's from its clock pin plus the view's earliest and latest
insertion (250.2 to 323.4 ps at SS, 136.4 to 174.1 ps at FF). The offset is
the mean arrival of the top flops that meet a tile's data pins through
buffers, less the tile's mean register arrival. The arrivals of each tile are
listed below, at the clock stage.

================  ========  ==========  ===========  ========  ==========  ===========
Tile              pin, SS   offset, SS  facing flops pin, FF   offset, FF  facing flops
================  ========  ==========  ===========  ========  ==========  ===========
u_tile_r0_c0      347.1     -11.6       75           233.7     +23.1       75
u_tile_r0_c1      336.2     -10.0       53           241.8     +18.2       53
u_tile_r0_c2      339.7     -9.5        53           253.9     +8.9        53
u_tile_r0_c3      342.7     +3.3        89           236.0     +26.3       89
u_tile_r1_c0      347.6     -8.3        23           221.6     +17.5       23
u_tile_r1_c1      336.3     -4.1        1            229.6     +9.5        1
u_tile_r1_c2      357.1     -24.9       1            253.3     -14.2       1
u_tile_r1_c3      355.3     -5.3        37           232.9     +8.9        37
u_tile_r2_c0      353.5     -7.8        23           219.8     +22.9       23
u_tile_r2_c1      352.0     +8.0        1            212.5     +23.7       1
u_tile_r2_c2      358.4     +1.5        1            210.0     +26.2       1
u_tile_r2_c3      338.9     +7.5        37           212.8     +20.2       37
================  ========  ==========  ===========  ========  ==========  ===========

Pins are in ps. The SRAM pins arrived at 633 to 689 ps at SS against the
632 ps target. ``u_linebuf1`` found no tree net within reach that meets the
target and joined one 31 um away (FLW-0141), and ``u_store0`` came out 57 ps
late.

3 First routed pass and its sign-off
====================================

The first pass routed the old floorplan and stitch (``3_place.odb`` of
15:51) with the new clock stage. Global routing read -18.0 ps of setup at SS
and +9.7 ps of hold at FF, and detailed routing converged to zero violations.
The GDS was streamed with the routed tile merged. The sign-off command was
then run on it with ``--only timing,layout`` (``build/signoff/wge_top_layout``),
which judged placement, macros, routing, antenna, power, corners, parasitics,
sdc, constrained and exceptions clean. Its failing items were these::

    grid        connected/VSS: 542 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_352/VSS, FILLER_0_2/VSS, ...
    ir          drop/VSS: VSS is not in one piece; see the check grid
    slack       setup/func/SS: -0.027818 ns, scan_in[1] to u_tile_r0_c0/scan_in[1]; 1 of 13131 endpoints miss
    slack       hold/func/SS: -0.013478 ns, scan_in[14] to store_write_data[152]_reg/SI; 4 of 13076 endpoints miss
    slack       hold/func/FF: -0.011671 ns, scan_in[14] to store_write_data[152]_reg/SI; 9 of 13076 endpoints miss
    clocks      slew/func/TT: 74.045 ps (at most 60), u_core_reset.copy[5].value_reg/CLK; 2 of 5777 pins over
    electrical  slew/func/SS: 2 pins over; worst wire4278/A 0.441 ns (at most 0.32)

The run's figures: power 189.7 mW at TT (176.7 mW of it the twelve tiles and
five SRAMs as macros), clock skew 93.1 ps, port skew 52.3 ps, 169,748 um of
signal wire, setup slack at TT +52.4 ps and at FF +98.2 ps.

The second pass, with the clock structure of section 2, was being routed when
this record was written, so its routing and sign-off figures are not part of
it. Not run on any top database: drc, lvs, the function and logic groups at
the top, and flat timing with the top's extracted parasitics.
