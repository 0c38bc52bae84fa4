.. ===========================================================================
.. make_signoff.rst  Clean build of both levels with make signoff
.. ===========================================================================

Clean build: make signoff
=========================

1 Run
-----

``make -j2 signoff`` was started in a fresh clone of commit 6f195ae, with
``build/`` an empty folder, at the start of a session (03:37 UTC). The
target builds every level from the committed files: tile synthesis, the
tile to GDS and its three timing views, top synthesis, the top to GDS, the
hand-off views, the whole ``signoff run`` of each level with ``--record``,
and then the project checks. Each physical stage runs at eight threads, the
tile's sign-off run at four cores beside the top's stages, and the top's at
eight. Each stage is redone only when the content of its inputs changes
(content stamps), so the target is restartable by stage.

The clone lies outside the project's working checkout, so the ``lock``
check of both runs had no locked limits to compare and reads N/A. The
locked limits were compared by ``signoff lock`` from the working checkout
at the same commit: ``LOCK PASS``, 0 of 2 locked files missing or changed.

2 First attempt: the tile, and a stalled top route
--------------------------------------------------

================  ===========  =============================================
Step              Time (UTC)   Result
================  ===========  =============================================
tile synthesis    03:37        as at the RTL freeze
tile to 6_final   03:38-04:25  setup +27.4 ps, hold +7.9 ps (flow's report)
tile views        04:24-04:25  SS, FF, TT, each in a session of its own
tile sign-off     04:25-04:58  ``SIGNOFF PASS wge_tile``, 26 checks passed
top to 4_eco      04:25-04:43  4_eco: setup -62.7 ps, hold -10.0 ps
top 5_route       04:43-06:08  stopped in detailed routing
================  ===========  =============================================

The tile's whole run gave the same figures as its recorded run
(``runs/signoff.csv`` unchanged): setup +29.4 ps at SS, hold +7.9 ps, 12.64
mW at TT, die 6,307.9 um2. Its verdict lines are in
``runs/wge_tile_signoff.txt``.

The top's detailed route fell from 3,627 violations to 49 in four
iterations, and then stood at 36 to 38 for the next 29 iterations, all of
them ``Rect Only`` on M5 (DRT-0199 tables of ``5_route.log``). The run was
stopped at 06:08.

Diagnosis: the flow of commit 084ee3a gave the twelve tile clock nets a
non-default rule of double width and double spacing. The wide M5 wire meets
the tile's ``clk`` pin and the vias at default width, and the joint is not a
rectangle, which the M5 rule forbids. The fourth pass, without that rule,
routed with no violation, and the tree builder's own root nets, which carry
double spacing only, route clean.

Fix (commit 5a36da0): the tile clock nets keep double spacing and take the
default width. Only the top's clock tree stage and the stages after it
changed, so ``make -j2 signoff`` was started again at 06:09 in the same
clone, updated to that commit: the tile's stages stood (content stamps), the
tile's sign-off run was made again, and the top restarted from 4_cts.

3 Second attempt: the top to GDS
--------------------------------

The top's stages from the clock tree on, in ps (setup at the slow corner,
hold at the fast one; placement estimates up to ``4_eco``, global-route
estimates at ``5_1_grt``, the routed wires extracted from ``5_route`` on).
Cells exclude fill and include the 7,357 taps.

================  ===========  ======  ======  ===========  =====================
Stage             Time (UTC)   Setup   Hold    Cells        Router
================  ===========  ======  ======  ===========  =====================
3_place           (kept)       -33.5   -48.6   26,777
4_cts             06:09-06:17  -68.2   +9.4    33,440
4_eco             06:17-06:19  -62.7   -10.0   33,442
5_1_grt           06:19-06:24  -92.9   +9.8    33,804       3 extra GRT rounds
5_route           06:24-07:36  +10.9   -33.1   33,804       0 violations, 11 its
5_eco             07:36-08:36  +15.6   +6.1    34,715       0 violations, 11 its
6_final           08:36-08:40  +15.6   +6.1    34,698 own
================  ===========  ======  ======  ===========  =====================

The 5_route line is read with the extracted wires at the start of the repair
round. The round found 1,134 hold endpoints below its 12 ps margin and
inserted 453 hold buffers, and the full reroute then left +6.1 ps at FF and
+11.8 ps at SS. The trim of the round removed 12 delay cells from tile and
region chains (FLW-0224). The worst setup path at 5_1_grt, -92.9 ps, was the
first link of scan chain 13 (``scan_in[13]`` to ``grad_last_c3[0]_reg/SI``),
which crosses the tile array; with extracted wires it met.

4 Project checks on the clean build
-----------------------------------

Run from the working checkout on the same build folder, beside the top's
whole run:

=============================  =======  ==============================================
Check                          Verdict  Figures
=============================  =======  ==============================================
``make check-scan-tile``       pass     4 chains of 871, 943 shift cycles
``make check-four-state``      pass     no unknown control output in 980 ``clk`` and
                                        107 ``ring_clk`` cycles
``make check-slvt``            pass     every level at most 25% (0% SLVT)
``make top-check``             pass     79 checks, 0 failed
``make check-flat``            fail     setup -20.0 ps at SS; hold +4.0 ps at FF
``make check-skew``            fail     SS: 110.4 ps over every ``clk`` register,
                                        edge pairs worst 78.2 ps (266 of 403 over
                                        30 ps); FF: 63.4 ps, pairs worst 29.9 ps,
                                        pass
``make check-view-insertion``  pass     every view of both levels at SS, FF and TT
                                        within 2.0 ps of its database
``make check-abstract``        pass     the top's LEF cut to the L on M1 to M9, 412
                                        pins compared
``make check-model-compare``   fail     table below
``make check-scan-top``        pass     16 chains (12 of 3,486, 3 of 1,882, one of
                                        132), 3,558 shift cycles
=============================  =======  ==============================================

The flat setup miss is the first link of chain 13 in mode ``func``: from
``scan_in[13]`` at the south edge through eight buffers (386 ps, two runs over
the tiles of 94 and 73 ps) to ``grad_last_c3[0]_reg/SI`` in the north strip,
whose clock arrives 495 ps after the pin against the reference register's 631
ps. Flat timing counts the port budgets from the mean over every register,
the tiles' included, which lies later than the top's own mean.

Skew, SS, by its parts (``make check-skew``):

- the top's registers spread 82.3 ps: the north strip (1,067 registers on the
  port clock, 528.3 to 559.1 ps) against the fold and readout of the east
  strip (up to 610.6 ps);
- each tile spreads 61.6 ps, and the tiles' means lie 14.4 to 42.7 ps after
  the top's mean;
- the inner tiles' clk pins (``u_tile_r0_c1``, ``r0_c2``, ``r1_c1``,
  ``r1_c2``) lie 104 to 141 um along their channel from the driver and see
  edges of 90 to 110 ps, which makes their trees 22 to 29 ps slower than the
  view's mean insertion (281.7 ps). The trim in the repair round judges the
  tiles by the view's insertion, so it read those four within 12 ps of the
  top's mean, where flat timing puts them 22 to 42 ps after it.

The model comparison times the top's SS and FF models in a wrapper, under
the functional SDC with each port budget moved by the reference register's
arrival of the top's own timing, and sets each interface's worst slack
beside the top's own, with the derates of the SDC and without them. Without
derates, at FF (ps):

==========  ===  =====  ========  ========  ========
Interface   Dir  Check  Own       Model     Diff
==========  ===  =====  ========  ========  ========
activation  in   setup  502.5     503.0     +0.5
activation  in   hold   75.8      76.0      +0.2
activation  out  setup  521.3     524.0     +2.7
activation  out  hold   93.2      109.9     +16.7
gradient    in   setup  425.8     426.6     +0.8
gradient    in   hold   75.9      76.0      +0.2
gradient    out  setup  351.6     354.4     +2.8
gradient    out  hold   200.3     219.5     +19.2
readout     in   setup  308.8     309.3     +0.5
readout     in   hold   85.0      85.5      +0.4
readout     out  setup  394.3     397.0     +2.7
readout     out  hold   82.0      93.4      +11.4
ring        in   setup  5,656.4   5,657.0   +0.6
ring        in   hold   25.4      25.7      +0.3
ring        out  setup  5,858.5   5,861.1   +2.6
ring        out  hold   60.9      64.6      +3.6
scan        in   setup  216.2     217.0     +0.9
scan        in   hold   25.7      26.0      +0.3
scan        out  setup  290.4     293.3     +2.8
scan        out  hold   63.1      68.5      +5.3
reset       in   setup  938.4     1,025.8   +87.4
==========  ===  =====  ========  ========  ========

Without derates the inputs agree within 2.6 ps at SS and FF. The outputs'
setup reads 2.6 to 6.3 ps better in the model, and their hold 3.6 to 34.2 ps
better: the model gives each output arc one clock-to-output table for early
and late alike. The reset's setup reads 87 to 150 ps better, because the
model does not carry the SDC's 1000 ps bound from the reset pins to their
synchronizers. With the derates of the SDC, the inputs read 37 to 46 ps
better in the model at SS, because ``write_timing_model`` drops derates. At
SS without derates, 11 of the 21 checks with a path lie outside the 5 ps
tolerance, and at FF 5; with derates, 21 and 15.
No port path meets an SRAM: the searches from the input ports to the 5
SRAMs' inputs and from their clocks to the output ports find none, where the
same searches without the ports find 306 and 256 paths.

5 Whole runs
------------

The tile's whole run (04:25 to 04:58, four cores) gave ``SIGNOFF PASS
wge_tile: 26 passed``, and a run of ``signoff run signoff/wge_tile.toml
--release`` on the same tile, made beside the top's stages, gave ``SIGNOFF
PASS wge_tile: 27 passed``. Verdict lines: ``runs/wge_tile_signoff.txt`` and
``runs/wge_tile_release.txt``. The restarted target ran the tile's whole run
again (06:09 to about 06:45) with the same verdict.

The top's whole run started at 08:42, eight cores. Its check lines, in the
order they ended, are in ``runs/wge_top_clean_signoff.txt``. Its verdict is
``SIGNOFF FAIL``: grid fails and ir stops with an error on the same cause
(the current of the 18 buffers cannot be counted), and four pending rows are
reported as stale:

- grid: 36 supply pins of the 18 ``scan_en`` buffers on no net. The buffers
  are marked do-not-touch at placement, so that repair leaves the ``scan_en``
  tree as built, and ``global_connect`` skips such cells (ODB-0383). A test
  on the routed database found the 36 pins on no net, and none once the
  marks were lifted around ``global_connect``. Fix (commit 393d3ca): the
  finish stage lifts the marks while it connects the supplies, sets them
  again, and stops if any supply pin is on no net.
- slack, clocks, electrical and routing pass, and their rows of the earlier
  passes (hold -4.8 ps, clock slew 61.5 ps, the ``scan_en`` slew of 526.6 ps
  and the M5 spacing marker at a tile pin) are stale: the rows left
  ``signoff/pending``.

6 The make target itself
------------------------

At 08:58 the clean clone's ``make`` was stopped by mistake while the top's
whole run went on; the run finished on its own, but the target did not write
its status files or start its project checks, which were run from the
working checkout instead (section 4). ``make signoff`` has therefore not run
to its end in one piece.

A weakness of the restart by stage showed as well: the top's stages name the
tile's views as prerequisites by date, not by content. Finishing the tile
again with the new finish stage rewrote its views with equal content (the
netlist, DEF, SPEF, views and LEF compared equal; the GDS differs in its
header date), and make then wanted to build the top again from the
floorplan.

7 Finish again: the supply connection
-------------------------------------

The finish stage of commit 393d3ca was run on a copy of the clean build, in
a fresh clone of commit 06d3503, at 08:57. The tile's finish gave a netlist,
DEF, SPEF, LEF and views equal to the clean build's (FLW-0058: no
do-not-touch cell). Its views then carried new dates, and a plain ``make
signoff`` began the top again from the floorplan; that was stopped after
four minutes, and the target was run as ``make -j2 signoff-tile signoff-top``
with ``-o`` on the top's stages up to ``5_eco``, followed by the project
checks. Since then the top's stages follow a checksum of the tile's views
(commit ab9f044), so a tile finished again with equal results leaves the
top standing.

The top's finish connected the 18 kept ``scan_en`` buffers (FLW-0058: 18
do-not-touch cells held their mark). Its netlist and SPEF equal the clean
build's, and the DEF differs only in its supply nets, whose connection list
becomes ``( * VDD )`` and ``( * VSS )``; setup +15.6 ps and hold +6.1 ps as
before. In the whole run on that copy (commit 06d3503, whose pending list
still held the four stale rows) grid passes 7 of 7 and ir 2 of 2, and the
tile's run gives ``SIGNOFF PASS`` again.

8 Whole run of the top after the supply connection
--------------------------------------------------

From the working checkout at commit 9eadecf (pending list without the
grid row and the four stale rows), on the copy of section 7:
``signoff run signoff/wge_top.toml -j 8 --record``, 09:45 to 10:41 UTC, gave
``SIGNOFF PASS wge_top: 29 passed``, lock included. Figures: setup +11.2 ps
at SS, hold +6.1 ps at FF, port skew 47.8 ps (55.6 ps allowed), clock slew
41.1 ps, 192.9 mW at TT on the workload (an estimate: the SRAMs' views are
typical only), die 139,923 um2, no router violation, DRC clean on the drawn
windows. Check lines: ``runs/wge_top_signoff.txt``; those of the clean build's
first run: ``runs/wge_top_clean_signoff.txt``. The project checks of section 4
were run on the clean build, whose netlist and SPEF the finish leaves equal,
and were not run again on the copy.

9 Later: the release build
--------------------------

``make signoff`` was run again from a clean checkout of commit 21e935e, and
ran to its end (record "Release build: make signoff"). Its databases equal
those of section 7 byte for byte but for the SPEF date line, and its whole
runs with ``--release`` give ``SIGNOFF PASS`` at both levels.
