.. ===========================================================================
.. wge_top_place.rst  Top floorplan, placement and first clock tree
.. ===========================================================================

=====================================
wge_top floorplan and placement
=====================================

1 Design
========

The top was placed from its own synthesized netlist (18,773 cells, 2,790 um²)
with the twelve tiles as macros. The tile views were written from the routed
tile (``6_final`` with its extracted parasitics). The tile is 73.008 by 88.56
um, and its SS view gives a clock insertion of 250 to 323 ps (287 ps mean). All figures
that depend on the SRAMs rest on their typical-only views and are estimates.
Figures that depend on the tiles rest on those abstract views, not on the
routed tile.

.. image:: wge_top_place.png

2 Outline and regions
=====================

The die follows from the tile size. The array is 4 × 73.008 + 3 × 5.184 =
307.584 um wide and 3 × 88.56 + 2 × 4.32 = 274.32 um tall. The notch takes a
quarter of the width, so the width is four thirds of the feed channel (10
um), the array and the east strip (50.4 um), 490.645 um, rounded up to a
multiple of 1.728 um (four grid steps) so that the notch edge stays on the
grid. The height is the south margin (6.48 um), the array and the north strip
(10.8 um), 291.6 um, which is a multiple of 6.48 um. The regions are listed in
the following table.

=============  ======================================  ======================================
Region         Place (um)                              Contents
=============  ======================================  ======================================
die            490.752 x 291.600                       bounding rectangle of the L
notch          x < 122.688, y > 194.400                nothing (blockage, M1 to M9 obstructed)
tile array     x 133.056 to 440.640, y 6.48 to 280.80  12 tiles, R0, row 0 north
feed channel   x 122.688 to 133.056                    row 0 feed
west strip     x 0 to 122.688, y 0 to 194.4            line buffers (MY at x 0, y 101.52 and
                                                       149.04), sequencer, ring, crossings
north strip    y 280.8 to 291.6, east of the notch     gradient entry
east strip     x 440.640 to 490.752                    fold, readout, store macros R0 at
                                                       x 469.584 (y 213.84, 120.96, 28.08)
south margin   y 0 to 6.48                             ring, scan, clock and reset pins
=============  ======================================  ======================================

3 Placement results
===================

The stage figures are listed in the following table. Utilisation counts the
top's standard cells against its rows. Timing before the tree uses ideal
clocks, which also leaves the tiles' internal insertion out of their arcs.

=======================  ===========  ============
Figure                   2_floorplan  3_place
=======================  ===========  ============
cells (with 7,527 taps)  26,300       27,066
scan flops               5,777        5,777
standard cell area       3,427 um²    3,563 um²
utilisation (rows)       8.6%         8.9%
setup WNS / TNS, SS      +277.6 / 0   +12.7 / 0 ps
hold WNS, FF             -52.5 ps     -50.4 ps
=======================  ===========  ============

The worst setup path at SS runs from a tile's scan output to its port::

    0.00    0.00 ^ u_tile_r0_c3/clk (wge_tile)
  122.40  122.40 ^ u_tile_r0_c3/scan_out[2] (wge_tile)
  122.30  446.62 ^ wire128/Y (BUFx16f_ASAP7_75t_R)
   61.34  507.96 ^ output3906/Y (BUFx2_ASAP7_75t_R)
 -555.00  521.00   output external delay
           12.68   slack (MET)

The worst hold path at FF is a drain capture. The tile's arc is negative
because its insertion is ideal before the tree::

  -43.48  -43.48 v u_tile_r0_c3/sum_e_data[2] (wge_tile)
   -0.82    7.18   library hold time
          -50.45   slack (VIOLATED)

The scan chains of the top were stitched by the flow: 1,881, 1,882 and 1,882
clk flops in chains 12 to 14 and 132 ring_clk flops in chain 15.

4 Floorplan check
=================

``scripts/check_top_floorplan.tcl`` passed all 77 checks on ``3_place``. On a
scratch copy with ``u_tile_r1_c2`` moved 0.096 um east it failed 5 checks
(origin off the grid, two vertical hops out of line, 52 south pins off track
on each side), with exit status 1.

5 Earlier runs
==============

The first placement (on a 60.048 by 73.44 um tile) ordered each top chain by
nearest neighbour from its scan input, with all the top's chain pins under
the west strip. Chain 14 then ended in the east strip::

  413.96  556.19 v wire3412/Y (BUFx12f_ASAP7_75t_L)
 -148.22   slack (VIOLATED)        scan_out[14]

The chains now grow from both of their pins, and the pins of chains 12 to 14
sit under the three bands of flops. The same run then reached -19.3 ps, and
the present RTL +12.7 ps.

The stock tree builder put the tiles and all 36 clock gates on one macro tree
and inserted 98 delay buffers at the root. The top's flops came out between
790 and 1,069 ps at SS, and hold repair started from -227 ps. The tree is now
built per strip from a root buffer of its own, and every strip, clock gate,
tile and SRAM is delayed or moved up its tree to one register target.

6 Clock tree
============

The balanced tree is compared with the stock one in the following table,
at SS after repair. The stock tree was built on the earlier 60.048 by 73.44 um
tile. The balanced one was built on the present tile size with the views of
the tile's clock tree database.

=====================================  ==================  ==================
Figure                                 stock tree          strips, balanced
=====================================  ==================  ==================
top flops, ungated                     790 to 1,069 ps     564 to 671 ps
top flops behind clock gates           826 to 954 ps       507 to 773 ps
tile registers against top mean        -110 ps             -29 to +115 ps
setup WNS / TNS, SS                    -407 ps (before     -54.7 / -71.2 ps
                                       repair)
hold WNS, FF                           -159 ps (before     +9.7 ps
                                       repair)
hold buffers                           stopped at 4,869    9,009
cells without taps                     n/a                 29,902
=====================================  ==================  ==================

The worst setup path after that tree is again a tile scan output (scan_out[3],
-54.7 ps). The tile's clock-to-output is 492 ps with its insertion, so the
555 ps port budget leaves about 30 ps of wire from row 0 to the south edge.

The same stage on the routed tile's views stopped in hold repair::

    setup_wns_ps    -624.1        (before repair)
    hold_wns_ps     -269.4        (before repair)
    [INFO RSZ-0032] Inserted 11364 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold paths run into the gradient input buffer (u_grad_in), whose
five clock gates each drive 192 flops along the north strip. Their gated
trees arrive about 250 ps after the other registers, and no ungated tree net
within reach arrives early enough to move the gates up. The stage therefore
has no database for the present views.

7 Open items
============

- The clock stage fails on the routed tile's views (section 6). The gradient
  input gates need either a gate for each column near its flops or a tap of
  their own from the root.
- On the earlier views, tiles in row 0 and in column 1 were clocked up to
  115 ps after the top's registers, against 30 ps planned for neighbours.
  Their pins sit on the root net inside the array, where no cell can stand.
- Hold repair needs 9,000 or more buffers, which brings the top to the limit
  of 30,000 cells without taps.
- The tile-row scan outputs (scan_out[0] to [11]) leave the tiles without a
  register in the top, so their functional port budget fails once the tiles'
  insertion counts.
- ``rst_n`` and ``ring_rst_n`` carry only their bound and no input delay, and
  the top's registers behind clock gates are unconstrained before the tree.
  Sign-off was not run on the top, so neither is judged yet.
- Nothing was routed.
