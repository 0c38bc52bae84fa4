.. ===========================================================================
.. clock_trees.rst  Clock distribution of both levels for release 1.2
.. ===========================================================================

Clock distribution of both levels for release 1.2
=================================================

1 Runs
------

The RTL, the outlines and the floorplans are those of release 1.1. The
neighbour-skew figure of the tile's hop budgets was set first, at 40 ps at
every corner (specification, section 8.1), and the tile was then closed
once against it. All runs were made in one build folder at eight threads,
one stage after another, from the committed scripts of the commits named
below. Release 1.1's figures come from its clean build (third closure build
and the confirmation build, whose databases are equal).

================  ===========================================================
Run               What it is
================  ===========================================================
tile trials       13 clock tree stages of the tile on release 1.1's placement
                  (``4_cts`` only, wire estimates), section 2
tile build        the tile from floorplan to views with the chosen tree
                  (commit df0de68), then the command's whole run with
                  ``--record``
top attempt 1     the top from floorplan to views against the new tile,
                  tile drivers balanced at the mean of both corners (commit
                  59e664b), then the command's whole run with ``--record``
                  and ``make check-skew check-flat``
top attempt 2     the top's clock stage alone with a finer delay cell for
                  the tile drivers and every early register cluster padded
                  to the register mean (not committed)
top attempt 3     attempt 1's routed database through the routed repair
                  round, whose tile trim now also lengthens the chains of
                  early tiles and regions
tile build 2      the tile again from floorplan to views against the
                  neighbour skew derived from attempt 1 (80 ps at SS, 70 ps
                  at FF) with a hold margin of 15 ps (commit 35e0284), then
                  the command's whole run with ``--record``
top attempt 4     the top from floorplan to views against tile build 2 with
                  attempt 1's flow (commit 35e0284), then the command's
                  ``slack`` check and ``make check-skew``
top attempt 5     attempt 4's placement through a clock stage in which the
                  SRAM clocks lead the register mean by 50 ps, the same
                  routing and routed repair round, and the new
                  threshold-voltage swap stage (commit e36b426), in a build
                  folder of its own; then the command's whole run with
                  ``--record``, its ``power`` check again with ``--record``,
                  and every project check
================  ===========================================================

Top attempts 4 and 5 ran side by side from the same placement, each at
eight threads.

2 Tile tree
-----------

Release 1.1's tile tree was the tree builder's default: RVT buffers up to
x12, dummy loads, and the 29 clock gates where placement left them, by their
enable logic. Read at its clock stage, the registers of each gate lay within
a few ps of each other, but the gates' groups lay 340 to 399 ps apart at SS
(from the clock port, with the SDC's input driver), because the builder
clustered the gates four at a time within 50 um, so that a leaf buffer drove
gates across half the tile. The spread of 64.5 ps (61.6 ps routed) came
from there and from lone registers that the register tree reached one buffer
stage early.

``flow/wge_tile/clock.tcl`` now finds the clock port, the gates and the
ungated registers by query, moves each gate to the centre of its registers
(4 to 28 um), sets the cluster size from what one leaf buffer drives and
the cluster diameter from the placed register density (1.80 um2 a register:
24 registers within 9.9 um), and builds the tree with the gates as sinks of
their own within one cluster diameter. Groups that still come early are
delayed ahead of their pins by chains of BUFx2 until their mean reaches the
latest register less 25 ps.

The trials on release 1.1's placement are given in the following table
(arrivals in ps at the clock stage from the clock port, which reads about
80 ps above the view's insertion; clock group power from ``report_power``
at SS without activity, a relative figure only).

============================  =======  ==========  ==========  =====  =====  =====
Trial                         mean SS  spread SS   spread FF   mW     hold   delay
============================  =======  ==========  ==========  =====  =====  =====
release 1.1 (RVT, default)    364.6    64.5        32.8        2.33   1402   16
RVT, new structure            331.4    96.8        48.0        .      1035   .
LVT x4/x8/x12, leaf 16        270.6    71.8        40.2        .      828    .
same with dummy loads         272.0    73.1        41.1        .      783    .
same, balanced to 25 ps       273.6    29.7        16.4        1.93   731    16
balanced to 20 ps             274.6    31.2        19.2        .      733    33
leaf buffer x4                292.0    30.6        20.0        1.79   958    28
LVT x4/x6f/x8, x12 root       272.3    34.3        18.4        1.72   834    31
same, leaf 20                 269.3    30.3        17.3        1.64   772    11
same, leaf 24                 270.2    31.0        18.3        1.64   757    13
LVT x4/x6f, x8 root           301.6    27.2        15.7        1.43   918    33
same, leaf 24                 300.0    30.2        20.0        1.39   937    30
x4/x6f/x8, x8 root, leaf 24   286.1    30.5        19.2        1.57   734    19
============================  =======  ==========  ==========  =====  =====  =====

The last row was chosen: 22% less clock power than the x12 trees at about
the same spread, and the fewest hold buffers. The smaller trees save more
power but raise the insertion, and with it the 5% derate on unshared clock
paths, which cost 180 to 200 hold buffers.

3 Threshold voltage
-------------------

The same structure was built with RVT and with LVT buffers. From SS to FF
the RVT tree's mean scaled by 1.97 (331.4 to 167.8 ps), the LVT tree's by
1.82 (270.6 to 148.3 ps). The top's tree is LVT and its registers scaled by
1.57 in release 1.1 (580.3 to 370.0 ps, with wire that does not scale). LVT
was therefore taken for both trees' buffers and inverters. The clock gates
stay the RTL wrapper's ICGx1 (RVT). The routed tile's insertion scales by
1.71 (213.6 to 125.0 ps).

4 Tile result
-------------

The tile's whole run with ``--record`` gives ``SIGNOFF PASS wge_tile`` (27
checks, ``record`` not applicable under ``--record``). Tree cells are the
cells named ``clkbuf``, ``clkload``, ``delaybuf`` and ``clkdelay`` in the
command's power report at TT on the workload.

==============================  ================  ================  ============
Figure                          Release 1.1       Release 1.2       Target
==============================  ================  ================  ============
Register spread, SS             61.6 ps           32.9 ps           40 ps
Register spread, FF             31.9 ps           19.9 ps           .
Mean insertion, SS / FF         281.7 / 153.1 ps  213.6 / 125.0 ps  230 ps at SS
Tree cells, TT                  764, 2.73 mW      386, 1.77 mW      2.0 mW
Hold buffers                    1,427             763               700
Tile power, TT                  12.64 mW          11.62 mW          12.0 mW
Setup SS / hold FF (whole run)  +29.4 / +7.9 ps   +38.0 / +7.9 ps   .
==============================  ================  ================  ============

The hold buffers miss their target by 63. Their launch points on the
clock stage database were input ports (about 310, mostly ``grad_n_data``
and ``sum_w_data``), the port buffers behind them (217) and flip-flops
(221, mostly scan links).

5 Top tree
----------

Attempt 1 balances the tile drivers at the mean of both corners, since the
tile tree now scales nearly as the top's. At the clock stage the tile
registers came within -28.8 to +11.7 ps of the top registers' mean at SS
and -21.6 to +9.4 ps at FF. Routed, the inner tiles' long channel nets came
out 40 to 65 ps faster at SS than estimated, and the routed repair round
only shortens chains, so the column 2 tiles ended about 40 ps early at SS.

Attempt 2 padded every register cluster more than 6 ps before the mean,
after the groups, with a finer cell. 560 delay cells overshot, and at the
clock stage the top registers spread 68.9 ps at SS against 71.1 ps before.
It was not routed.

Attempt 3 lets the routed repair round (``flow/wge_top/tile_trim.tcl``) add
delay cells ahead of an early tile's or region's driver as well as remove
them, as many as bring the worse of both corners nearest to zero, with the
step of a BUFx4 read from the tree (24.6 ps at SS, 14.2 ps at FF). It added
14 cells (three each at ``u_tile_r0_c2`` and ``u_tile_r1_c2``).

The top's own tree was otherwise left as in release 1.1. Its clock power,
hold buffers and register spread were therefore not worked on, and their
targets are missed (section 6).

6 Figures against the targets
-----------------------------

The top's figures come from the command's whole run with ``--record`` on
each attempt's databases and from ``make check-skew check-flat``; power is
at TT on the workload and rests on the SRAMs' typical-only views, so it is
an estimate. Attempt 3's whole run was stopped once its ``slack`` check had
failed, and its flat timing at FF did not run.

======================================  ===============  ===============  ===============  =========
Figure                                  Release 1.1      Attempt 1        Attempt 3        Target
======================================  ===============  ===============  ===============  =========
Top whole run                           PASS, 30 checks  PASS, 29 checks  FAIL (slack)     PASS
Top setup SS (whole run)                +4.8 ps          +27.4 ps         -26.7 ps         +10 ps
Top hold (whole run)                    +8.9 ps          +10.1 ps         .                .
Flat setup SS / hold FF                 +4.8 / +4.0 ps   +34.0 / +6.0 ps  -40.2 / not run  +10 ps
Skew across both levels, SS / FF        95.7 / 89.5 ps   88.1 / 78.2 ps   95.6 / 74.6 ps   80 ps
Top registers, SS / FF                  52.2 / 55.9 ps   68.4 / 74.3 ps   68.7 / 74.6 ps   40 ps
Tile mean less top mean, SS / FF        +7.5 / -19.8 ps  -8.1 / -20.9 ps  +17.2 / -6.2 ps  10 ps
Edge pairs, SS / FF                     59.6 / 54.5 ps   69.2 / 57.8 ps   50.6 / 41.3 ps   30 ps
Tile-to-tile pairs, SS / FF             54.8 / 35.0 ps   54.2 / 27.2 ps   28.9 / 37.9 ps   30 ps
Top clock cells (``clk*``), TT          1,543, 5.39 mW   1,541, 5.35 mW   .                4.0 mW
Balancing delay cells (``clkdelay``)    280, 0.73 mW     287, 0.77 mW     301              .
Top hold buffers                        6,148, 1.14 mW   6,423, 1.06 mW   .                3,000
Top with its tiles, TT                  192.9 mW         180.5 mW         .                184 mW
Static IR drop, top                     1.48%            1.41%            .                2%
Port skew / clock slew, top             24.8 / 50.7 ps   43.9 / 38.6 ps   .                55.6 / 60
======================================  ===============  ===============  ===============  =========

The release 1.1 top register figure at FF (55.9 ps) and its tile-to-tile
pairs were measured on its databases in this work; the skew check had no
tile-to-tile pairs before.

Attempt 3's setup miss is the ``rd_tready`` input to the clock gate
``u_readout.u_out_gate``: the tiles' later clocks raised the top's mean
register arrival, which the port budgets count from, and the routed repair
round's hold buffers on that input (four BUFx2) then left -26.7 ps at SS.

7 Where attempts 1 to 3 stopped
-------------------------------

After attempts 1 to 3, the tile's targets were met except its hold buffers
(763 against 700). The top's targets were not met, and ``make check-skew``
failed at the 40 ps neighbour skew on every attempt, so release 1.2 was not
built then. Commit 181f92d kept attempt 1's flow (attempt 3's change to the
routed repair round was taken out again), so ``make signoff`` at it
reproduces attempt 1: ``SIGNOFF PASS`` at both levels and a failing skew
check, which ``signoff/pending`` listed. Section 8 gives what followed.

Three causes remain, read from the top's routed database of release 1.1
and of attempt 1:

* The north strip holds 45% of the top's registers behind 117 to 124 ps of
  wire and two to five delay cells, the other regions 55 to 77 ps of wire
  and 9 to 13 cells. Balanced at the mean of both corners, the north is
  late at FF and early at SS. Splitting the strip into bands fed from stops
  of their own removes about 27 ps of wire from its trunk.
* The inner tiles' channel nets (100 to 140 um, no rows beneath) are wire,
  the outer tiles' feeds are cells, and the estimates of those nets were 40
  to 65 ps slow at SS. Balancing them on routed wires, as attempt 3 did,
  brings the tile-to-tile pairs within 30 ps at SS but must move the port
  budgets' reference with them.
* Every region root carries its own delay chain, so paths between regions
  share only the trunk and pay the 5% derate on the rest. One shared chain
  ahead of the branches, and the SRAM clocks set early instead of at the
  register mean, are the expected cuts in the top's hold buffers.

Attempt 1 was made again at commit 181f92d (``make top-final
handoff`` after the routed repair round's script was restored): its routed
repair round and final reports equal the first run's. The project checks on
those databases (``make -k -j3`` of every project check) pass but
``check-skew``: scan shift of both levels, four-state, SLVT share, the top's
floorplan (79 checks), flat timing at SS and FF, view insertion, model
comparison, abstract and the hand-off SDC comparison (twelve files, every
interface within 1 ps).

``make -j2 power-corners`` on the same databases (exit status 0, every
run's two checks passed) gives the figures of the following table, in mW
and in % of the corner's supply, against release 1.1's power corners
record. The top's figures include its tiles and rest on the SRAMs'
typical-only views, so they are estimates.

=====================  ======================  ======================
Figure                 Release 1.1, SS / FF    Attempt 1, SS / FF
=====================  ======================  ======================
Tile power             9.995 / 16.53           9.24 / 15.22
Top with its tiles     158.5 / 243.8           149.3 / 227.9
Top drop on VDD        1.55% / 1.60%           1.55% / 1.52%
Tile drop              0.30% / 0.33%           0.30% / 0.33%
=====================  ======================  ======================

Not run: the project checks on attempt 3, and power and IR drop at SS and
FF on attempt 3.

8 Neighbour skew from the best attempt, and the release candidate
------------------------------------------------------------------

Three attempts on the top's tree did not bring the hop pairs within the
40 ps neighbour skew. As the plan of release 1.2 provides for that case, the figure was then derived from
the best valid attempt, attempt 1, as release 1.1's was: its worst hop
pairs (69.2 ps at SS, 57.8 ps at FF) and 10 ps for drift, rounded up to a
multiple of 10 ps, give 80 ps at SS and TT and 70 ps at FF (specification,
section 8.1). Only the tile's input ``-min`` follows it: -60 ps at SS and TT,
-50 ps at FF, and the flow's session takes FF. ``make check-skew`` holds
each corner's pairs to its figure. The tile was closed again against it
(tile build 2), this time with a hold margin of 15 ps in place of 10:
attempt 1's worst flat hold at FF (+6.0 ps) lay inside a tile, 1.9 ps
under the tile's own +7.9 ps.

The skew check compares pairs by magnitude. Hold at a tile input depends
only on how much later the capturing clock comes than the launching one,
and on attempt 1 that was at most 30.6 ps at FF (the other sign, a tile
register early against the top's grad_n register, gives the 57.8 ps). A
figure taken by sign would have cost fewer hold buffers; it was not used,
because the check and the budgets are specified by magnitude.

Top attempt 4 rebuilt the top against tile build 2 with attempt 1's flow.
Its pairs passed the new figure, but its ``slack`` check failed at SS:
-43.6 ps from ``rd_tready`` to the clock gate ``u_readout.u_out_gate``,
whose input carries four hold buffers (about 150 ps at SS) that the repair
put on the port's shared path. It holds 6,400 hold buffers.

Top attempt 5 is attempt 4 with two changes, both from the reports:

* The SRAM clocks are set 50 ps before the register mean, the SRAMs' hold
  constraint in their view. On attempt 1 their inputs' setup slack was
  345 ps or more at SS (a scratch timing of its routed database), and their
  218 ps clock-to-output keeps their outputs' hold. The top then holds
  5,666 hold buffers, 734 fewer than attempt 4. Only ``u_store1`` and
  ``u_store2`` took the lead, and once routed they come 57.5 and 17.1 ps
  before the top registers' mean at SS. For ``u_linebuf0``, ``u_linebuf1``
  and ``u_store0`` no tree net early enough lay within 80 um (FLW-0141), so
  each joined the nearest; routed, they come 6.0, 9.9 and 33.9 ps after the
  mean at SS (``make check-skew``). ``u_linebuf0``'s ``ce_in`` input keeps +2.9 ps
  of hold at FF (its clock comes 58 ps after ``linebuf0_ce_reg``'s), the
  worst hold of the top and of flat timing.
* A new stage on the routed database, ``flow/wge_top/vt_eco.tcl`` (5_vt),
  gives every RVT logic cell on a path with less than 12 ps of setup slack
  its LVT twin, which has the same outline and pins, so the routing stays.
  Before it the whole run's only miss was -2.2 ps at SS from
  ``u_fold.overwrite_reg`` to ``u_fold.lane[0].u_add.aligned_1[0]_reg``.
  It swapped seven cells, and the flow's timing read +27.8 ps after.

The whole run with ``--record`` on attempt 5 passed 28 checks and failed
``levels``, because the tile's whole run had not been copied into attempt
5's build folder; with it copied, ``--only levels`` passed. The same
absence left the tiles out of that run's power figure (41.0 mW, the top's
own cells), so the ``power`` check was run again with ``--record`` (181.5
mW with the tiles). Every project check passed on attempt 5 (``make -k -j3``
of all eleven, exit status 0).

The figures of attempt 5 and tile build 2 are given in the following table
against attempt 1. Power is at TT on the workload and rests on the SRAMs'
typical-only views, so the top's is an estimate.

======================================  ================  ================  =========
Figure                                  Attempt 1         Attempt 5         Target
======================================  ================  ================  =========
Tile whole run                          PASS, 27 checks   PASS, 27 checks   PASS
Tile setup SS / hold (whole run)        +38.0 / +7.9 ps   +28.3 / +10.5 ps  .
Tile power, TT                          11.62 mW          11.71 mW          12.0 mW
Tile tree cells, TT                     386, 1.77 mW      386, 1.77 mW      2.0 mW
Tile hold buffers                       763               1,346             700
Tile mean insertion, SS / FF (view)     213.6 / 125.0 ps  214.4 / 125.5 ps  230 at SS
Worst tile's spread, SS / FF            32.9 / 19.9 ps    34.2 / 19.0 ps    40 ps
Top setup SS / hold (whole run)         +27.4 / +10.1 ps  +14.3 / +2.9 ps   +10 ps
Flat setup SS / hold FF                 +34.0 / +6.0 ps   +26.3 / +2.9 ps   +10 ps
Skew across both levels, SS / FF        88.1 / 78.2 ps    89.0 / 77.1 ps    80 ps
Top registers, SS / FF                  68.4 / 74.3 ps    70.7 / 77.1 ps    40 ps
Tile mean less top mean, SS / FF        -8.1 / -20.9 ps   -11.6 / -23.1 ps  10 ps
Edge pairs, SS / FF                     69.2 / 57.8 ps    58.5 / 49.4 ps    30 ps
Tile-to-tile pairs, SS / FF             54.2 / 27.2 ps    57.2 / 28.5 ps    30 ps
Pairs beyond the budget, SS / FF        243 / 56 (40 ps)  0 / 0 (80 / 70)   .
Top clock cells (``clk*``), TT          1,541, 5.35 mW    1,504, 5.25 mW    4.0 mW
Balancing delay cells (``clkdelay``)    287, 0.77 mW      247, 0.66 mW      .
Top hold buffers                        6,423, 1.06 mW    5,666, 1.07 mW    3,000
Top with its tiles, TT                  180.5 mW          181.5 mW          184 mW
Port skew / clock slew, top             43.9 / 38.6 ps    46.5 / 38.4 ps    55.6 / 60
======================================  ================  ================  =========

Attempt 5 therefore trades margin for the pairs and hold buffers: its edge
pairs are 10.7 ps and its top hold buffers 757 lower than attempt 1's, but
the tile's hold buffers rose by 583 with the wider hold budget and the
larger margin (the tile's clock stage inserted 1,307), and the worst hold
at the top and in flat timing fell to +2.9 ps at ``u_linebuf0``. Its top
setup margin meets the +10 ps target, and flat setup meets it at SS.
The tile's hold buffers were not split between the two causes.

``make -j2 power-corners`` on the same databases (exit status 0, every
run's two checks passed) gives the following figures, in mW and in % of the
corner's supply. The top's figures include its tiles and rest on the SRAMs'
typical-only views, so they are estimates.

=====================  ======================  ======================
Figure                 Attempt 1, SS / FF      Attempt 5, SS / FF
=====================  ======================  ======================
Tile power             9.24 / 15.22            9.31 / 15.34
Top with its tiles     149.3 / 227.9           150.1 / 229.2
Top drop on VDD        1.55% / 1.52%           1.55% / 1.57%
Tile drop              0.30% / 0.33%           0.31% / 0.33%
=====================  ======================  ======================

The layout pictures ``runs/wge_tile_route.png`` and ``runs/wge_top_route.png``
are those of tile build 2 and top attempt 5, and
``runs/clock_trees_excerpts.txt`` holds the tools' own lines of attempts 1
to 3.

9 After release 1.2: where its clock and hold buffers came from
----------------------------------------------------------------

The routed top of release 1.2 (its build folder, equal to the release
build's) was read in scratch sessions before any change: the clock arrival
of every register group with the stage's own wire estimates and with the
extracted wires, the hold buffers by what they lead to, and the repair
logs. None of these sessions wrote to a database of the flow.

Wire estimates against extracted wires. Each figure is the mean clock
arrival of a group at the stage named, less the same at ``5_route`` with its
wires extracted, in ps. "Placement" is the estimate on which the clock stage
balanced (``4_eco``, M7 figures for clock wires); "global route" is
``estimate_parasitics -global_routing`` after a global route of ``4_eco``.

======================================  =======================  =========================
Group                                   Placement, SS / FF       Global route, SS / FF
======================================  =======================  =========================
west regions and their gate roots       +25 to +38 / +7 to +17   +104 to +113 / +74 to +82
feed region                             +30 / +9                 +108 / +78
north region and gate root              -25 to -17 / -32 to -28  +97 to +105 / +70 to +74
east regions and their gate roots       -10 to -1 / -16 to -12   +52 to +80 / +34 to +56
inner tiles' clk pins (r0, r1; c1, c2)  +35 to +45 / +20 to +32  +65 to +120 / +50 to +97
outer tiles' clk pins                   -17 to +29 / -19 to +14  +24 to +86 / +14 to +64
SRAM clk pins                           -8 to +26 / -14 to +7    +56 to +115 / +39 to +84
======================================  =======================  =========================

The clock stage balanced on estimates of the first kind, so the routed west and feed
regions and the inner tiles came early and the north late; the routed repair
round's trim only shortened chains. The second column, on which the
global-route repair round repaired hold, is further off still, and in the
direction that makes the clock look late everywhere.

Hold buffers. Each of the 5,666 hold buffers was followed forward through
other buffers and inverters to the pin that it serves:

===============================================================  =======
Served pin                                                       Buffers
===============================================================  =======
scan inputs (SI) of the top's registers                          2,166
data inputs (D) of the top's registers                           2,178
of these, the 192 port registers of ``grad_tdata`` (about nine)  1,730
SRAM inputs                                                      1,015
other logic                                                      307
===============================================================  =======

The repair logs report 3,476 inserted at the clock stage, 1,256 in the
global-route round and 892 in the routed repair round. The scan chains were
stitched at placement by location alone, so that neighbouring links joined
registers of different leaves, regions and gates (2,118 of 5,774 links
shared a leaf). The ``grad_tdata`` registers capture a port whose hold
budget counts from the register nearest the mean arrival; at FF the
derates on both clock paths and the north strip's lateness leave each of
them about 70 ps to cover. Three SRAMs had no early net within reach and
kept no lead (section 8).

The hold buffer was always BUFx2: the kit's list bars every ``*xp*`` cell,
and with it the kit's hold buffers HB1xp67 to HB4xp67. On the release's
clock stage with its 3,476 hold buffers taken out, a repair to the same
margin inserted 3,462 BUFx2 with the list as it is and 1,612 HB4xp67 with
the hold buffers free, to the same worst hold and setup.

10 Attempts 6 to 9
------------------

Each change below comes from the readings of section 9. The attempts ran
in build folders of their own, from release 1.2's placement (attempts 6 and
7) or from its tile placement (attempt 9), at eight threads.

================  ===========================================================
Run               What it is
================  ===========================================================
top attempt 6     release 1.2's top placement with the clock groups aligned
                  in the routed repair round (``clock_align.tcl``) and the
                  SRAMs free to join delay-chain nets
top attempt 7     attempt 6 with the scan chains ordered again by clock leaf
                  after the tree (``restitch.tcl``) and no hold repair in
                  the global-route round
tile build 3      release 1.2's tile placement with hold repaired first
                  with the kit's hold buffers (``repair_hold``)
top attempt 9     attempt 7 against tile build 3, its top placed again,
                  with the same hold repair, the alignment as a stage of its
                  own (``align.tcl``) ahead of the routed repair round, and
                  slew repaired there with 10% margin
================  ===========================================================

An eighth run, the tile with the kit's hold buffers alone, was stopped
after its tile stages: the coarse HB4xp67 left the tile's hold at +6.1 ps
against its 15 ps margin and its setup at +7.1 ps in the flow's own
reports (against +10.5 and +23.5 ps in release 1.2), which led to the
two-pass repair (``flow/lib/kit.tcl``).

Attempt 6 aligned the groups inside the routed repair round: on
``5_route`` it added 34 delay cells (to the west and feed regions, the
tiles and the north root) against targets of 553 / 359 ps, and every SRAM
took a lead of 20 to 117 ps at SS (none warned FLW-0141). Its ``vt_eco``
stage then stopped on hold that the repair round had left at -2.6 ps (an
input port into the scan stage ``scan_in_stage[4]_reg``, whose input wire
came out 14 ps faster after the full reroute). With that stage's check
changed to warn (section 11), attempt 6 was finished and measured.

Attempt 7 stopped in the same stage at -25 ps of hold on the
``grad_tdata`` port registers. Its alignment had put a cell ahead of the
north gate root on the root's 158 um input net. A scratch session on
attempt 7's ``5_route`` with the same insertion read that group's mean
22.6 ps earlier at SS and 27.8 ps at FF than before it, where it comes a
cell later once routed: the edited nets lose their extracted parasitics
until they are routed again, so the hold repair in the same session saw
the clock early. Attempt 7's alignment had also moved every group by at
least one cell (56 cells) for no gain in spread; the choice of targets now
prefers fewer cells among equal spreads, which gave 30 cells on the same
data. Attempt 9 therefore aligns in a stage of its own (``5_align``) and
repairs on the wires extracted after it.

Attempt 9's whole run with ``--record`` failed one check, ``clocks``: one
register clock pin at 63.7 ps at TT against 60 ps
(``u_grad_entry.skew[0].u_data.stage[0].value[30]_reg``). The tree builder
had left that register 95 um from its leaf buffer
(``clknet_leaf_28_clk_root_north4065``, 138 um across), and the clock
stage's leaf cutting (``eco.tcl``) skips a leaf that also drives one of the
builder's dummy loads. Attempt 10 is attempt 9 again from ``5_align``, in
which every register clock pin more than 40 um from its leaf buffer now
joins the nearest leaf buffer of the same tree (``align.tcl``; 12 pins on
attempt 9's data, the farthest 64 um from its new buffer).

The figures of the attempts are given in the following table, from ``make
check-skew check-flat``, the command's runs (the whole run with
``--record`` for attempts 9 and 10, ``--only timing`` for attempt 6, whose
failing check was its one pin over the slew limit) and
its power report at TT on the workload for attempts 9 and 10; hold buffers
and clock cells are counted by instance name in ``6_final``. Power rests on
the SRAMs' typical-only views and is an estimate.

======================================  ================  ================  ================  =========
Figure                                  Release 1.2       Attempt 6         Attempt 9         Target
======================================  ================  ================  ================  =========
Top whole run                           PASS, 30 checks   FAIL, electrical  FAIL, clocks      PASS
Top setup SS / hold (command)           +14.3 / +2.9 ps   +17.6 / +6.2 ps   +31.9 / +6.2 ps   +10 ps
Flat setup SS / hold FF                 +26.3 / +2.9 ps   +17.6 / +6.2 ps   +31.9 / +4.2 ps   +10 ps
Skew across both levels, SS / FF        89.0 / 77.1 ps    57.7 / 69.2 ps    73.9 / 59.2 ps    80 ps
Top registers, SS / FF                  70.7 / 77.1 ps    41.5 / 59.1 ps    47.8 / 54.3 ps    40 ps
Tile mean less top mean, SS / FF        -11.6 / -23.1 ps  +10.5 / -9.6 ps   +10.0 / -9.1 ps   10 ps
Edge pairs, SS / FF                     58.5 / 49.4 ps    28.5 / 44.4 ps    42.6 / 29.7 ps    30 ps
Tile-to-tile pairs, SS / FF             57.2 / 28.5 ps    19.3 / 28.6 ps    27.9 / 29.2 ps    30 ps
Top hold buffers                        5,666             4,850             2,059             3,000
Top clock cells (``clk*``), TT          1,504, 5.25 mW    1,540             1,550, 5.44 mW    4.0 mW
Balancing delay cells (``clkdelay``)    247               283               286               .
Top with its tiles, TT                  181.5 mW          .                 179.7 mW          184 mW
Port skew / clock slew, top             46.5 / 38.4 ps    .                 27.1 / 63.7 ps    55.6 / 60
======================================  ================  ================  ================  =========

Attempt 6 is release 1.2's tile; attempts 9 and 10 are tile build 3's.
Attempt 9's 2,059 hold buffers are 407 HB4xp67 and 1,652 BUFx2, at 0.38 mW
against release 1.2's 1.07 mW. Tile build 3 against release 1.2's tile
(tile whole runs with ``--record``):

==============================  ================  ================  ============
Figure                          Release 1.2       Tile build 3      Target
==============================  ================  ================  ============
Tile whole run                  PASS, 27 checks   PASS, 27 checks   PASS
Setup SS / hold (whole run)     +28.3 / +10.5 ps  +23.8 / +11.0 ps  .
Hold buffers                    1,346             808               700
Tile power, TT                  11.71 mW          11.59 mW          12.0 mW
Tree cells, TT                  386, 1.77 mW      377, 1.71 mW      2.0 mW
Worst tile's spread, SS / FF    34.2 / 19.0 ps    32.7 / 20.3 ps    40 ps
Mean insertion, SS / FF (view)  214.4 / 125.5 ps  214.0 / 125.2 ps  230 at SS
==============================  ================  ================  ============

Tile build 3's 808 hold buffers are 210 HB4xp67 and 598 BUFx2. The
worst tile's spread is ``make check-skew``'s on attempt 9.

11 Changes to the flow
----------------------

The flow as committed after this work differs from release 1.2's in these
points; each names its reading.

* ``flow/wge_top/clock.tcl``: an SRAM may join a net of the delay chain
  ahead of a region or gate root, which arrives earlier than the register
  trees below (section 9: three SRAMs found no early net). After the tree is
  built, ``flow/wge_top/restitch.tcl`` orders chains 12 to 15 again, a leaf
  at a time, keeping each chain's registers and ends (links on one leaf
  2,028 to 5,095 of 5,774 on attempt 9). Hold is repaired with
  ``repair_hold``.
* ``flow/lib/kit.tcl``: ``repair_hold`` repairs hold first with the kit's
  RVT hold buffers free, to -10 ps, then with BUFx2 to the margin (trial
  figures in its comment). Both levels use it.
* ``flow/lib/route.tcl`` with ``route_hold_repair 0`` in the top's setup: no
  hold repair on global routes at the top (section 9, second column).
* ``flow/wge_top/align.tcl`` (new stage ``5_align``): register clock pins
  far from their leaf move to a nearer leaf of the same tree, and
  ``flow/wge_top/clock_align.tcl`` aligns the tiles, region roots, gate roots
  and SRAMs on ``5_route``'s extracted wires; every net is routed again.
  It replaces ``tile_trim.tcl``, which only shortened chains.
* ``flow/wge_top/route_eco.tcl``: the repair round reads ``5_align``,
  reads the port budgets again on the extracted wires, and repairs slew and
  load with 10% margin. Its shared steps are in ``flow/wge_top/routed.tcl``.
* ``flow/wge_top/vt_eco.tcl``: the stage stops only if its swap costs setup
  or takes hold below zero; hold already short before it is reported with
  FLW-0256 and left to the command's checks.
* ``flow/wge_top/eco.tcl`` and ``clock_report.tcl``: shared clock helpers
  moved into ``clock_report.tcl``; the refactored ``eco.tcl`` gave a
  ``4_eco`` database equal byte for byte to release 1.2's from the same
  ``4_cts``.

12 Attempt 10, the release 1.3 candidate
-----------------------------------------

Attempt 10 is the head's flow (commit 3e9d544; every build input equals
the build folder's, and ``make -n`` there redoes no stage). Its tile is tile
build 3, whose floorplan and placement were taken from release 1.2's build
folder: their inputs differ only by the hold repair procedure added to
``flow/lib/kit.tcl``, which those stages do not call. The top was placed
again against tile build 3's views.

* The command's whole run with ``--record`` on the top: ``SIGNOFF PASS
  wge_top``, 29 checks (``record`` not applicable under ``--record``);
  setup +32.9 ps, hold +5.1 ps, 179.7 mW with its tiles (an estimate), IR
  drop 1.53%, port skew 27.1 ps, clock slew 42.7 ps. The tile's whole run
  (tile build 3) passed 27 checks. Excerpts: ``runs/wge_tile_candidate13.txt``
  and ``runs/wge_top_candidate13.txt``; ``runs/signoff.csv`` holds both
  runs' figures.
* Every project check passed (``make -k -j2`` of all eleven, exit status
  0): scan shift of both levels (16 chains, 3,558 cycles at the top), the
  four-state check, the SLVT share, the top's floorplan (79 checks), flat
  timing and skew at SS and FF, view insertion, model comparison, the
  abstract and the twelve hand-off SDCs.

======================================  ================  ================  =========
Figure                                  Release 1.2       Attempt 10        Target
======================================  ================  ================  =========
Top setup SS / hold (whole run)         +14.3 / +2.9 ps   +32.9 / +5.1 ps   +10 ps
Flat setup SS / hold FF                 +26.3 / +2.9 ps   +32.9 / +4.4 ps   +10 ps
Flat hold SS                            +36.4 ps          +14.0 ps          .
Skew across both levels, SS / FF        89.0 / 77.1 ps    73.3 / 60.8 ps    80 ps
Top registers, SS / FF                  70.7 / 77.1 ps    42.5 / 55.8 ps    40 ps
Tile mean less top mean, SS / FF        -11.6 / -23.1 ps  +9.9 / -9.2 ps    10 ps
Edge pairs, SS / FF                     58.5 / 49.4 ps    42.7 / 25.0 ps    30 ps
Tile-to-tile pairs, SS / FF             57.2 / 28.5 ps    27.9 / 29.2 ps    30 ps
Top hold buffers                        5,666, 1.07 mW    2,067, 0.39 mW    3,000
Tile hold buffers                       1,346             808               700
Top clock cells (``clk*``), TT          1,504, 5.25 mW    1,550, 5.42 mW    4.0 mW
Top with its tiles, TT                  181.5 mW          179.7 mW          184 mW
Port skew / clock slew, top             46.5 / 38.4 ps    27.1 / 42.7 ps    55.6 / 60
======================================  ================  ================  =========

Met on the candidate and missed on release 1.2: skew across both levels,
the tile registers' mean against the top's, and the top's hold buffers.
Still missed: the top registers' spread (42.5 / 55.8 ps), the edge pairs
at SS against the plan's 30 ps (35 of 403 pairs; the tile-to-tile pairs
are within it), the tile's hold buffers (808), the top's clock cells
(5.42 mW) and flat hold at FF (+4.4 ps). Attempt 10's hold buffers are
412 HB4xp67 and 1,655 BUFx2 at the top.

Not run on the candidate: a build in a clean clone (one was started at
commit 3e9d544 and stopped to leave the cores to the candidate's runs),
power and IR drop at SS and FF, and CI on the head. The first two were run
afterwards: the clean build of commit 6d07cc8 reproduced the candidate as
release 1.3, and the power corners ran on the candidate's databases (record
"Release 1.3 build: make signoff", sections 2 and 5).

The "Top registers" rows of this section and of section 10 give the spread
of the top's registers alone, the ``top`` line of ``make check-skew``. The
target counts the top's registers together with each tile's mean, the
check's "top registers with the tile means" line, which reads 54.0 ps at SS
and 55.8 ps at FF on attempt 10 and 54.6 / 54.3 ps on attempt 9. The two
lines agree at FF, where no tile mean lies outside the top's registers, and
agreed at both corners on release 1.2.

13 Attempt 11: leaves for the top's clock power
-----------------------------------------------

On release 1.3 (attempt 10) the top's clock cells took 5.42 mW at TT
against 4.0 mW. The command's ``power/instances.tsv`` splits them as
follows: 757 tree buffers (298 BUFx8 and 459 BUFx12) 3.81 mW, 286
balancing delay cells 0.77 mW, 469 dummy loads (``clkload``) 0.47 mW, and
the trunk, tile drivers, region and gate roots 0.37 mW. Internal power was
3.12 mW of the 5.42. The tree builder clustered the registers by the leaf buffer's
maximum load, 9.4 registers a leaf, and then padded light leaves with dummy
loads that drive nothing. The dummy loads also kept the clock stage's leaf
cutting (``eco.tcl``) off every leaf that drove one, which is how a
register 95 um from its leaf came about on attempt 9 (section 10).

Six settings of the builder were tried from release 1.3's placement, each
through the clock stage and its ECO (``4_eco``), and judged on the clock
cells' power at SS and the register arrivals by group, both on estimated
wires (scratch scripts, not committed). The tile's tree already leaves the
dummy loads out. The results are listed in the following table.

=========================================  =======  ========  ============  ==============
Setting                                    Tree     Clock     Top regs      Worst region,
                                           buffers  cells SS  SS / FF (ps)  SS (ps)
=========================================  =======  ========  ============  ==============
release 1.3: by maximum load, dummy loads  757      4.93 mW   52.3 / 48.7   36.1 north
no dummy loads                             777      4.38 mW   48.6 / 36.7   33.5 west 1
16 registers within 40 um                  670      4.03 mW   60.3 / 38.7   24.1 north
24 registers within 40 um                  606      3.72 mW   68.6 / 32.8   35.6 north
16 within 40 um, BUFx4 leaves (chosen)     670      3.69 mW   55.6 / 31.5   30.3 west 1
24 within 40 um, BUFx4 leaves              606      3.48 mW   66.2 / 34.1   42.8 north
=========================================  =======  ========  ============  ==============

The spread over all top registers at this stage holds the offsets between
groups, which the alignment stage removes on the routed wires, while the
spread within a region stays. Leaves of 16 registers on BUFx4 kept every
region within 31 ps and took a quarter off the clock cells. Leaves of 24
spread the north strip by 36 to 43 ps. At global route the chosen setting
read region spreads close to release 1.3's (north 35.1 against 37.5 ps,
west 1 35.5 against 47.9 ps, east 1 30.4 against 9.2 ps), and on the
extracted wires of ``5_route`` at most 31.2 ps against 37.7 ps. A leaf with
few registers and no dummy load arrives early, by up to 10 ps on estimated
wires (``clknet_leaf_31_clk_root_east1``, four registers).

Attempt 11 is release 1.3's flow with this setting and two fixes of stage
reports. The swap
stage (``vt_eco.tcl``) read its constraints before the SPEF, so the port
budgets counted from the clock arrival of the placement estimate, and it
reported -10.3 ps of hold on attempt 11 where the repair round had left
+7.0 ps. It now reads the SPEF first and reads +7.0 ps, and it swapped no
cell either way. The final stage (``flow/lib/finish.tcl``) had the same
order, so its ``6_final`` report read -2.5 ps at ``grad_tdata`` where a
session that reads the SPEF first reads +7.0 ps. It now reads the constraints again
after the SPEF. The stage writes its databases before it extracts, so the
change reaches only its reports: run again in scratch folders on attempt
11's swap stage and on release 1.3's routed tile, it wrote the same
``6_final`` database, DEF and netlist byte for byte and the same SPEF but
for its date line, and its report read +7.0 ps of hold at the top (was
-2.5) and +24.2 ps of setup in the tile (was +20.2, sign-off +23.8).
Sign-off and the project checks read the constraints after the parasitics
and were not affected.

The top was built again from release 1.3's placement in a folder of its
own, with the tile of release 1.3. The command's whole run with
``--record``: ``SIGNOFF PASS wge_top: 29 passed`` (``record`` not
applicable under ``--record``, ``runs/wge_top_candidate14.txt``). The
project checks passed, after a first run of four of them
(``check-view-insertion``, ``check-model-compare``, ``check-abstract``,
``check-handoff-sdc``) had read the top's views and hand-off SDCs of
release 1.3, left in the copied folder because the checks were started
without ``make handoff``; they were run again on the new views.

======================================  ================  ================  =========
Figure                                  Release 1.3       Attempt 11        Target
======================================  ================  ================  =========
Top setup SS / hold (whole run)         +32.9 / +5.1 ps   +32.1 / +7.0 ps   +10 ps
Flat setup SS / hold FF                 +32.9 / +4.4 ps   +32.1 / +6.6 ps   +10 ps
Flat hold SS                            +14.0 ps          +20.1 ps          .
Skew across both levels, SS / FF        73.3 / 60.8 ps    73.5 / 61.8 ps    80 ps
Top registers with the tile means,      54.0 / 55.8 ps    54.1 / 56.8 ps    40 ps
SS / FF
Top registers alone, SS / FF            42.5 / 55.8 ps    49.3 / 56.8 ps    .
Tile mean less top mean, SS / FF        +9.9 / -9.2 ps    +8.9 / -9.6 ps    10 ps
Edge pairs, SS / FF                     42.7 / 25.0 ps    42.7 / 35.1 ps    30 ps
Edge pairs beyond 30 ps, SS / FF        35 / 0            47 / 2            0
Tile-to-tile pairs, SS / FF             27.9 / 29.2 ps    20.4 / 23.0 ps    30 ps
Top hold buffers                        2,067, 0.39 mW    1,978, 0.35 mW    3,000
Top clock cells (``clk*``), TT          1,550, 5.42 mW    994, 3.98 mW      4.0 mW
Balancing delay cells (``clkdelay``)    286, 0.77 mW      286, 0.77 mW      .
Top with its tiles, TT (estimate)       179.7 mW          178.2 mW          184 mW
Port skew / clock slew, top             27.1 / 42.7 ps    28.8 / 36.6 ps    55.6 / 60
IR drop, top, TT                        1.53%             1.51%             2%
======================================  ================  ================  =========

The clock cells meet 4.0 mW, by 0.02 mW. Hold in the top and in flat
timing gained 2 ps, the tile-to-tile pairs lie within 24 ps, and the clock
slew fell by 6 ps. The edge pairs at FF rose to 35.1 ps, with two pairs
beyond the plan's 30 ps at FF and 47 at SS, all within the hop budgets'
80 / 70 ps. The two at FF are reset hops: a regional copy of ``rst_n`` in
the top (``u_core_reset.regional.copy[3].region_reg``) against a tile's
``local_reset_reg`` (``u_tile_r0_c1``), where release 1.3's worst reset
pair was -20.1 ps. The command's power and IR checks alone at SS and FF (the
commands of ``make power-corners``) passed on attempt 11: the top with its
tiles takes 147.4 mW at SS and 224.8 mW at FF (estimates; release 1.3
148.7 and 226.9 mW), and the top's drop on the worse rail is 1.55% at SS
and 1.62% at FF. Attempt 11 is a candidate for a release after 1.3. It has
not been built in a clean clone.

A further trial aimed at the slew of the six inner tiles' ``clk`` pins
(section 4.1 of Tuna-WGE integration). Their drivers stand at the ends of
the row channels, where the pins lie 63 to 140 um away, because no cell can
stand in a channel. The trial placed the drivers of the four innermost
tiles (rows 0 and 1, columns 1 and 2) in the north strip or the south
margin straight across the tile from the pin, 92 to 94 um away, so that the
wire could cross the tile on M7. Judged at global route from attempt 11's
placement (scratch run, not committed), it made things worse. Those pins'
slew rose from 153 to 191 ps to 216 to 224 ps, and their arrival at SS from
351 to 399 ps to 414 to 496 ps, because each driver now hangs on a trunk
stop at the end of its strip, 100 to 180 um away. The register target of
the clock stage rose from 441.9 to 474.7 ps. The change was not taken. A
fix needs a trunk stop in the strip above each column, not only a moved
driver.

14 Attempt 12: hold at the tile outputs, not taken
--------------------------------------------------

Attempt 11's worst flat hold at FF (+6.6 ps) was a path from a tile output
to a top register (``u_tile_r2_c3/sum_e_data[8]_reg`` to
``u_fold.lane[2].capture_data[8]_reg``). The tile's views hold one
clock-to-output table, from the late clock arrival, so the top's own
timing, and its hold repair, read such a path better than flat timing does.
Attempt 12 repeated attempt 11's routed repair round (``5_eco``) with an
early derate of 0.90 on the tiles' arcs, in place of the constraints'
0.95, during the hold repair alone, and with the 911 nets from tile to
tile kept out of the repair, since the receiving tile's input budgets
cover them. The repair inserted 769 hold buffers where attempt 11's had
inserted 684, and the round's own timing read +11.3 ps of hold at FF.

After the round's reroute, flat timing (``make check-flat``) read +37.9 ps
of setup and +20.1 ps of hold at SS, and +6.3 ps of hold at FF. The tile
output paths now lie above it, and the five worst paths are ``grad_tdata``
inputs to their entry registers (+6.3 to +8.2 ps), which the repair had
taken to its 12 ps margin before the reroute. The edge pairs read 43.4 ps
at SS (48 beyond 30 ps) and 35.1 ps at FF. Flat hold at FF did not improve,
so the change was not taken. What limits it is the reroute after the hold
repair, which moves the ``grad_tdata`` paths by up to 6 ps, not the tile's
views. The top's whole run with ``--record`` on attempt 12 gave ``SIGNOFF
PASS wge_top: 29 passed`` (setup +37.9 ps, hold +11.3 ps in the top's own
timing, 178.2 mW with the tiles), and every project check passed. Its
figures were not taken into ``runs/signoff.csv``, which keeps attempt
11's.
