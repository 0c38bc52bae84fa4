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
found the faults of section 3, which the second pass fixes. The figures in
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
Global route, repair and detailed route                   3,044
Fill, final views, extraction and IR analysis             212
GDS stream                                                9
Sign-off of timing and layout (``-j 4``)                  618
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

==========================================  =======
Cells                                       Count
==========================================  =======
trunk stops and port buffers (BUFx16f)      9
tile drivers (BUFx12f)                      12
region and gate roots (BUFx12f)             18
tree buffers of the tree builder            766
dummy loads of the tree builder             493
delay cells (BUFx4, BUFx12f at SRAMs)       298
clock gate copies                           33
==========================================  =======

2.3 Result
----------

The clock stage is compared with the previous run in the following table, at
placement parasitics after repair. The previous run ended in RSZ-0060, so its
repair figures are those at the stop, and its tile offsets come from an
earlier run on the views of the tile's clock tree database.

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

================  ========  ==========  ============  ========  ==========
Tile              pin, SS   offset, SS  facing flops  pin, FF   offset, FF
================  ========  ==========  ============  ========  ==========
u_tile_r0_c0      347.1     -11.6       75            233.7     +23.1
u_tile_r0_c1      336.2     -10.0       53            241.8     +18.2
u_tile_r0_c2      339.7     -9.5        53            253.9     +8.9
u_tile_r0_c3      342.7     +3.3        89            236.0     +26.3
u_tile_r1_c0      347.6     -8.3        23            221.6     +17.5
u_tile_r1_c1      336.3     -4.1        1             229.6     +9.5
u_tile_r1_c2      357.1     -24.9       1             253.3     -14.2
u_tile_r1_c3      355.3     -5.3        37            232.9     +8.9
u_tile_r2_c0      353.5     -7.8        23            219.8     +22.9
u_tile_r2_c1      352.0     +8.0        1             212.5     +23.7
u_tile_r2_c2      358.4     +1.5        1             210.0     +26.2
u_tile_r2_c3      338.9     +7.5        37            212.8     +20.2
================  ========  ==========  ============  ========  ==========

Pins are in ps. The SRAM pins arrived at 633 to 689 ps at SS against the
632 ps target. ``u_linebuf1`` found no tree net within reach that meets the
target and joined one 31 um away (FLW-0141), and ``u_store0`` came out 57 ps
late.

3 Floorplan and scan changes
============================

The first pass's sign-off found VSS in two pieces::

    fail connected/VSS: 542 pins and shapes are cut off: PHY_EDGE_ROW_0_Left_352/VSS, ...
    error drop/VSS: VSS is not in one piece; see the check grid

The core filled the die, so the VSS rail of the south row lay half outside
it, and pdngen drops the vias of such a rail. The core now stops one row
(0.27 um) short of the south and north edges, as in the tile. The floorplan
check has a 78th check for this, which fails on the first pass's database
(exit status 1) and passes on the second pass's.

The first pass also missed the functional port budget of 555 ps on the
tile-row chains once extracted. The flow read -10.4 ps at ``scan_out[3]``,
-8.7 ps at ``scan_out[0]`` and -3.7 ps from ``scan_in[1]`` into
``u_tile_r0_c0``, and sign-off read -27.8 ps on the last. Each of these
chains runs about 250 um from its south pins to the far end of its tile row.
The stitch script (``flow/wge_top/stitch.tcl``) therefore adds a stage flop
of the top beside each pin of chains 0 to 11, 24 flops in all, with D and SI
both on the chain. Each tile-row chain is then 3,486 flops long (2 + 4 x 871)
in either mode, and the chain listing ``build/wge_top/scan_chains.txt``
names the two stage flops at positions 0 and 3,485. The functional ports of
these chains now see a flop of the top, and the extracted design reads
+27.3 ps of setup slack at SS.

Note that ``scripts/scan_shift.py`` takes a tile-row chain as four tile
chains. It must add the stage flops that the listing names, or its top run
will expect chains 0 to 11 to be two flops shorter than they are.

4 Routing
=========

Global routing used the kit's adjustment of 0.25 on M2 to M7 and ended
without overflow after eight extra iterations. Its final congestion report is
given in the next table.

======  ==========  ========  ======
Layer   Resource    Demand    Usage
======  ==========  ========  ======
M2      1,399,862   106,164   7.6%
M3      1,757,947   118,673   6.8%
M4      1,339,780   50,640    3.8%
M5      1,321,933   20,269    1.5%
M6      862,855     5,265     0.6%
M7      869,629     129       0.0%
======  ==========  ========  ======

With global-route parasitics the top read -68.0 ps of setup slack at SS
before repair. Repair on the global routes inserted 24 buffers for slew,
resized 26 cells and inserted 7 buffers for setup, and added 330 hold
buffers, which left -0.2 ps of setup slack on one endpoint and +10.0 ps of
hold slack at FF. The top then held 34,147 instances with taps.

The detailed router went from 6,310 violations after its first iteration to
703, 362 and 11, and then held one violation through its last 41 iterations,
a spacing fault on M5 between a VSS strap and ``net188`` at (151.500, 6.350)
um. That net carries ``scan_en`` to ``u_tile_r2_c0``, whose pin lies under
the tile's south edge beside the strap. The first pass routed clean. The
routed top has 171,316 um of signal wire and 224,690 vias, peak memory was
14.7 GB, and the kit has no antenna rules.

5 Timing
========

Fill takes the kit's DECAP and FILLER masters, and the final database, DEF,
GDS (with the tile's GDS merged, the SRAM cells empty) and netlist are in
``build/wge_top`` as ``6_final.*``. The stage figures of both passes are
listed below, setup at SS and hold at FF, with placement parasitics up to
``4_eco``, global-route parasitics at ``5_1_grt`` and parasitics extracted by
OpenRCX at ``6_final``.

=========================  ==============  ==============  =============
Stage                      Setup WNS (ps)  Setup TNS (ps)  Hold WNS (ps)
=========================  ==============  ==============  =============
first pass, 4_cts          -62.0           -133.5          +9.7
first pass, 5_1_grt        -18.0           -18.0           +9.7
first pass, 6_final        -10.4           -22.9           -26.2
3_place                    +15.4           0.0             -50.8
4_cts                      -17.6           -31.9           +9.4
5_1_grt before repair      -68.0           -679.2          -3.2
5_1_grt                    -0.2            -0.2            +10.0
6_final                    +27.3           0.0             -16.6
=========================  ==============  ==============  =============

The hold misses after extraction lie on input ports. In the second pass they
run from ``scan_in[k]`` into the stage flops, which stand a few um from their
pins. Such a path needs about 80 ps at FF, because the input delay counts
from the mean register arrival and the capture flop's clock is derated late.
Repair on global routes gave each +10 ps, and extraction took 22 to 26 ps
of it.

The flow's own IR analysis, with the timer's default activity, read a worst
drop of 2.27% on VDD at SS and 0.95% on VSS.

6 Sign-off
==========

Sign-off was run on the timing and layout groups of the second pass with::

    signoff run signoff/wge_top.toml --only timing,layout \
        --out build/signoff/wge_top_layout -j 4

Its verdict was FAIL. The items that failed are listed below, in ps unless
stated.

==========================  =====================================================
Item                        Figure
==========================  =====================================================
slack hold, both modes      -15.2 (SS), -16.2 (TT), -12.3 (FF), ``scan_in[k]``
                            into ``scan_in_stage_k``, 17 to 23 endpoints
clocks port_skew func SS    58.0 against 55.6 (5% of 1,111), ``scan_out_stage_8``
                            at 613.7 with a mean of 555.8, 24 of 310 port
                            registers over
clocks slew TT              86.1 against 60, ``u_seq.grad_started_reg/CLK``,
                            1 of 5,801 pins
electrical slew             436.6 against 320 at ``wire325/A``, 378.3 at
                            ``scan_in_stage_11/QN`` (SS), 343.7 at
                            ``u_seq.u_slot_gate.gate_part2/SE`` (TT)
routing rules M5            1 Metal Spacing marker, VSS and ``net188`` at
                            (151.500, 6.350) um
grid, ir (pending rows)     nothing fails under the rows ``wge_top:grid`` and
                            ``wge_top:ir``, which must be removed
==========================  =====================================================

Placement, macros, power, corners, parasitics, sdc, constrained and
exceptions passed, and antenna had nothing to judge. Sign-off read +27.3 ps of
setup slack, 94.1 ps of skew over the top's own registers, a mean clock
arrival of 555.8 ps at SS, 190.0 mW and an IR drop of 1.28% (8.9 mV). The
SRAM figures rest on typical-only views. The first pass had failed grid and
ir (VSS in two pieces), setup (-27.8 ps, ``scan_in[1]``), hold (-13.5 ps),
clock slew (74.0 ps) and two long-wire slews (441 ps), besides its stale
pending rows. It read 189.7 mW, 93.1 ps of skew over the top's registers and
52.3 ps of port skew. The function, logic, decks and project groups were not
run on either pass, nor flat timing with the top's extracted parasitics.

7 Open items
============

- Hold after extraction misses by up to 16 ps on 23 input paths. A repair
  round on the extracted database (hold buffers, incremental route) is needed,
  or a larger hold margin on the input ports at global route.
- The stage flops in the south margin come out 58 ps after the mean at SS
  once extracted, although they were balanced to it at placement. The clock
  estimate (M5 figures) reads their long tree wires as faster than they
  route.
- Three long nets exceed the 320 ps slew limit after extraction while the
  global-route estimate kept them within it. ``wire325`` and the stage flop
  outputs need a stronger driver or a repeater.
- One M5 spacing marker remains at the scan enable pin of ``u_tile_r2_c0``.
  Its net's wires can be destroyed and routed again, or the strap beside the
  pin cut back.
- ``scripts/scan_shift.py`` must count the two stage flops of each tile-row
  chain (section 3). The scan shift run was not repeated on this netlist.
- Hold repair still takes 4,755 buffers at the clock stage and 330 at global
  route. The worst path before repair (-93.9 ps) runs from an input port
  into its port register.
- The tiles, balanced at SS, sit up to 26 ps before their facing registers at
  FF, because their own trees scale more between the corners than the top's.
- Drc, lvs and the function and logic groups have not been run on this
  layout.
